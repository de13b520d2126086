// ----------------------------------------------------------------------------
// eq_tap_update.sv
// Tap write pipeline and swap requester
// ----------------------------------------------------------------------------

module eq_tap_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,

  input  logic        tap_wr_valid,
  input  logic [5:0]  tap_wr_index,
  input  logic [2:0]  tap_wr_row,
  input  logic [63:0] tap_wr_data,
  output logic        tap_wr_ready,
  input  logic        tap_swap_valid,
  input  logic [5:0]  tap_swap_index,
  output logic        tap_swap_ready,

  input  logic [63:0] active_bank,
  input  logic        swap_acknowledge,
  output logic        swap_request,
  output logic [5:0]  swap_index,

  output logic [15:0] write_enable,
  output logic [5:0]  write_address,
  output logic [63:0] write_data
);

  // --------------------------------------------------------------------------
  // Crossings from dsp_clk
  // --------------------------------------------------------------------------

  logic [63:0] bank_sync;
  logic        acknowledge_sync;

  for (genvar subcarrier = 0; subcarrier < 64; subcarrier++) begin : g_bank_sync
    eq_sync u_bank_sync (
      .clk      (clk),
      .data_in  (active_bank[subcarrier]),
      .data_out (bank_sync[subcarrier])
    );
  end

  eq_sync u_acknowledge_sync (
    .clk      (clk),
    .data_in  (swap_acknowledge),
    .data_out (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Port stage
  // --------------------------------------------------------------------------

  logic        ready;
  logic        port_ready;
  logic        write_accept;
  logic        swap_accept;
  logic        port_write_valid;
  logic        port_swap_valid;
  logic [5:0]  port_index;
  logic [2:0]  port_row;
  logic [63:0] port_data;
  logic [5:0]  port_swap_index;
  logic        port_clk;

  // The synchronized reset masks the ready register, so that no transfer
  // completes at the edge where the reset first clears the pipeline
  assign port_ready     = ready & rst_n;
  assign tap_wr_ready   = port_ready;
  assign tap_swap_ready = port_ready;

  assign write_accept = tap_wr_valid & port_ready;
  assign swap_accept  = tap_swap_valid & port_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_write_valid <= 1'b0;
      port_swap_valid  <= 1'b0;
    end else begin
      port_write_valid <= write_accept;
      port_swap_valid  <= swap_accept;
    end
  end

  eq_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (write_accept),
    .test_enable (clock_gate_test),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_index <= tap_wr_index;
    port_row   <= tap_wr_row;
    port_data  <= tap_wr_data;
  end

  // Held until the next swap is accepted
  always_ff @(posedge clk) begin
    if (swap_accept) begin
      port_swap_index <= tap_swap_index;
    end
  end

  // --------------------------------------------------------------------------
  // Write stage
  // --------------------------------------------------------------------------

  logic [3:0] write_macro;
  logic       write_swap_valid;
  logic       write_clk;

  assign write_macro = {port_index[0], port_row};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable     <= '0;
      write_swap_valid <= 1'b0;
    end else begin
      write_enable     <= port_write_valid ? (16'd1 << write_macro) : 16'd0;
      write_swap_valid <= port_swap_valid;
    end
  end

  eq_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (port_write_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (write_clk)
  );

  // Shadow bank from the synchronized active bit
  always_ff @(posedge write_clk) begin
    write_address <= {~bank_sync[port_index], port_index[5:1]};
    write_data    <= port_data;
  end

  // --------------------------------------------------------------------------
  // Swap request
  // --------------------------------------------------------------------------

  // The macro takes the last write at the edge that loads memory_swap_valid,
  // so the request leaves one tap_clk cycle after the store holds every row
  logic memory_swap_valid;
  logic swap_bank;
  logic releasing;
  logic bank_flipped;
  logic release_done;
  logic pipeline_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_swap_valid <= 1'b0;
    end else begin
      memory_swap_valid <= write_swap_valid;
    end
  end

  // Index and expected bank load only at launch and have no reset, so a tap
  // reset in mid-handshake cannot redirect a flip to another subcarrier
  always_ff @(posedge clk) begin
    if (memory_swap_valid && rst_n) begin
      swap_index <= port_swap_index;
      swap_bank  <= ~bank_sync[port_swap_index];
    end
  end

  assign bank_flipped  = bank_sync[port_swap_index] == swap_bank;
  assign release_done  = releasing & ~acknowledge_sync & bank_flipped;
  assign pipeline_busy = port_swap_valid | write_swap_valid | memory_swap_valid | swap_request;

  // Four-phase handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_request <= 1'b0;
      releasing    <= 1'b0;
    end else begin
      swap_request <= memory_swap_valid | (swap_request & ~acknowledge_sync);
      releasing    <= (swap_request & acknowledge_sync) | (releasing & ~release_done);
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // After a tap reset the ready waits for the acknowledge to be low, because
  // the receiver may still be finishing a swap launched before the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (ready) begin
      ready <= ~swap_accept;
    end else if (releasing) begin
      ready <= release_done;
    end else begin
      ready <= ~pipeline_busy & ~acknowledge_sync;
    end
  end

endmodule
