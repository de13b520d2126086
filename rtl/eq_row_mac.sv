// ----------------------------------------------------------------------------
// eq_row_mac.sv
// One output sample: eight products, adder tree, saturation
// ----------------------------------------------------------------------------

module eq_row_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,
  input  logic        valid_in,
  input  logic [5:0]  index_in,
  input  logic [47:0] data_in,
  output logic        odd,
  input  logic [63:0] coefficients,
  output logic        valid_out,
  output logic [5:0]  index_out,
  output logic [7:0]  sample_out,
  output logic        saturated
);

  localparam int PRODUCTS = 8;
  localparam int WIDTH    = 17;

  // Sign extension of all 24 partial products plus the rounding term, modulo 2^17
  localparam logic [WIDTH-1:0] SUM_CONSTANT = 17'h15808;

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  logic valid_e2;
  logic valid_e3;
  logic valid_e4;
  logic valid_e5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_e2  <= 1'b0;
      valid_e3  <= 1'b0;
      valid_e4  <= 1'b0;
      valid_e5  <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      valid_e2  <= valid_in;
      valid_e3  <= valid_e2;
      valid_e4  <= valid_e3;
      valid_e5  <= valid_e4;
      valid_out <= valid_e5;
    end
  end

  // --------------------------------------------------------------------------
  // Stage clock gates
  // --------------------------------------------------------------------------

  logic clock_e2;
  logic clock_e3;
  logic clock_e4;
  logic clock_e5;
  logic clock_e6;
  logic load_e6;

  eq_clock_gate u_gate_e2 (
    .clk         (clk),
    .enable      (valid_in),
    .test_enable (clock_gate_test),
    .gated_clk   (clock_e2)
  );

  eq_clock_gate u_gate_e3 (
    .clk         (clk),
    .enable      (valid_e2),
    .test_enable (clock_gate_test),
    .gated_clk   (clock_e3)
  );

  eq_clock_gate u_gate_e4 (
    .clk         (clk),
    .enable      (valid_e3),
    .test_enable (clock_gate_test),
    .gated_clk   (clock_e4)
  );

  eq_clock_gate u_gate_e5 (
    .clk         (clk),
    .enable      (valid_e4),
    .test_enable (clock_gate_test),
    .gated_clk   (clock_e5)
  );

  // The output register loads exactly when valid_out is set, so the outputs hold
  // through a reset that flushes a vector from E5
  assign load_e6 = valid_e5 & rst_n;

  eq_clock_gate u_gate_e6 (
    .clk         (clk),
    .enable      (load_e6),
    .test_enable (clock_gate_test),
    .gated_clk   (clock_e6)
  );

  // --------------------------------------------------------------------------
  // E2 and E3: slice copy of the vector, coefficient register
  // --------------------------------------------------------------------------

  logic [5:0]  index_e2;
  logic [47:0] sample_e2;

  always_ff @(posedge clock_e2) begin
    index_e2  <= index_in;
    sample_e2 <= data_in;
  end

  assign odd = index_e2[0];

  // Radix-4 Booth digits of each sample, recoded ahead of E3 to shorten E4
  logic [PRODUCTS-1:0][2:0] select_one;
  logic [PRODUCTS-1:0][2:0] select_two;
  logic [PRODUCTS-1:0][2:0] negate;

  for (genvar product = 0; product < PRODUCTS; product++) begin : g_recode
    logic [5:0] sample;

    assign sample = sample_e2[6*product +: 6];

    assign select_one[product][0] = sample[0];
    assign select_one[product][1] = sample[2] ^ sample[1];
    assign select_one[product][2] = sample[4] ^ sample[3];
    assign select_two[product][0] = (sample[1] ^ sample[0]) & ~select_one[product][0];
    assign select_two[product][1] = (sample[3] ^ sample[2]) & ~select_one[product][1];
    assign select_two[product][2] = (sample[5] ^ sample[4]) & ~select_one[product][2];
    assign negate[product]        = {sample[5], sample[3], sample[1]};
  end

  logic [5:0]               index_e3;
  logic [PRODUCTS-1:0][2:0] select_one_e3;
  logic [PRODUCTS-1:0][2:0] select_two_e3;
  logic [PRODUCTS-1:0][2:0] negate_e3;
  logic [63:0]              coefficient_e3;

  // Samples are registered again, as Booth digits, so that they meet the
  // coefficients of their own vector
  always_ff @(posedge clock_e3) begin
    index_e3       <= index_e2;
    select_one_e3  <= select_one;
    select_two_e3  <= select_two;
    negate_e3      <= negate;
    coefficient_e3 <= coefficients;
  end

  // --------------------------------------------------------------------------
  // E4: Booth partial products and first compressor levels
  // --------------------------------------------------------------------------

  // Level 1 output of each product, sum and carry rows
  logic [PRODUCTS-1:0][WIDTH-1:0] product_sum;
  logic [PRODUCTS-1:0][WIDTH-1:0] product_carry;
  logic [PRODUCTS-1:0]            sample_sign;

  for (genvar product = 0; product < PRODUCTS; product++) begin : g_product
    logic [7:0] coefficient;
    logic [2:0] digit_one;
    logic [2:0] digit_two;
    logic [2:0] digit_negate;

    assign coefficient  = coefficient_e3[8*product +: 8];
    assign digit_one    = select_one_e3[product];
    assign digit_two    = select_two_e3[product];
    assign digit_negate = negate_e3[product];

    // Digit times coefficient, in ones' complement when negative
    logic [2:0][8:0] magnitude;
    logic [2:0][8:0] partial;

    for (genvar digit = 0; digit < 3; digit++) begin : g_digit
      assign magnitude[digit] = ({9{digit_one[digit]}} & {coefficient[7], coefficient})
                              | ({9{digit_two[digit]}} & {coefficient, 1'b0});
      assign partial[digit]   = magnitude[digit] ^ {9{digit_negate[digit]}};
    end

    // The negation bits of digits 0 and 1 are folded into their least significant
    // bits (p + n = m + 2 * (n & ~m)), which moves them into free row positions.
    // The negation bit of digit 2 is counted over all products instead.
    logic low_bit_0;
    logic low_bit_1;
    logic fold_bit_0;
    logic fold_bit_1;

    assign low_bit_0  = magnitude[0][0];
    assign low_bit_1  = magnitude[1][0];
    assign fold_bit_0 = digit_negate[0] & ~low_bit_0;
    assign fold_bit_1 = digit_negate[1] & ~low_bit_1;

    // Partial product rows at their weights, sign bits inverted
    logic [8:0]  row_0;
    logic [10:1] row_1;
    logic [12:3] row_2;

    assign row_0 = {~partial[0][8], partial[0][7:1], low_bit_0};
    assign row_1 = {~partial[1][8], partial[1][7:1], low_bit_1, fold_bit_0};
    assign row_2 = {~partial[2][8], partial[2][7:0], fold_bit_1};

    // Level 1: full adders on bits 3 to 8, half adders on 9 and 10, the rest passes
    assign product_sum[product] = {
      4'b0,
      row_2[12:11],
      row_1[10:9] ^ row_2[10:9],
      row_0[8:3] ^ row_1[8:3] ^ row_2[8:3],
      row_0[2:0]
    };

    assign product_carry[product] = {
      5'b0,
      row_1[10:9] & row_2[10:9],
      (row_0[8:3] & row_1[8:3]) | (row_0[8:3] & row_2[8:3]) | (row_1[8:3] & row_2[8:3]),
      1'b0,
      row_1[2:1],
      1'b0
    };

    assign sample_sign[product] = digit_negate[2];
  end

  // Level 2: 4:2 compressors over pairs of products
  logic [3:0][WIDTH-1:0] level_2_first;
  logic [3:0][WIDTH-1:0] level_2_cross;
  logic [3:0][WIDTH-1:0] level_2_sum;
  logic [3:0][WIDTH-1:0] level_2_carry;

  for (genvar group = 0; group < 4; group++) begin : g_level_2
    logic [WIDTH-1:0] in_a;
    logic [WIDTH-1:0] in_b;
    logic [WIDTH-1:0] in_c;
    logic [WIDTH-1:0] in_d;

    assign in_a = product_sum[2*group];
    assign in_b = product_sum[2*group+1];
    assign in_c = product_carry[2*group];
    assign in_d = product_carry[2*group+1];

    assign level_2_first[group] = in_a ^ in_b ^ in_c;
    assign level_2_cross[group] = ((in_a & in_b) | (in_a & in_c) | (in_b & in_c)) << 1;
    assign level_2_sum[group]   = level_2_first[group] ^ in_d ^ level_2_cross[group];
    assign level_2_carry[group] = ((level_2_first[group] & in_d)
                                 | (level_2_first[group] & level_2_cross[group])
                                 | (in_d & level_2_cross[group])) << 1;
  end

  // Level 3: 4:2 compressors over pairs of level 2 groups
  logic [1:0][WIDTH-1:0] level_3_first;
  logic [1:0][WIDTH-1:0] level_3_cross;
  logic [1:0][WIDTH-1:0] level_3_sum;
  logic [1:0][WIDTH-1:0] level_3_carry;

  for (genvar group = 0; group < 2; group++) begin : g_level_3
    logic [WIDTH-1:0] in_a;
    logic [WIDTH-1:0] in_b;
    logic [WIDTH-1:0] in_c;
    logic [WIDTH-1:0] in_d;

    assign in_a = level_2_sum[2*group];
    assign in_b = level_2_sum[2*group+1];
    assign in_c = level_2_carry[2*group];
    assign in_d = level_2_carry[2*group+1];

    assign level_3_first[group] = in_a ^ in_b ^ in_c;
    assign level_3_cross[group] = ((in_a & in_b) | (in_a & in_c) | (in_b & in_c)) << 1;
    assign level_3_sum[group]   = level_3_first[group] ^ in_d ^ level_3_cross[group];
    assign level_3_carry[group] = ((level_3_first[group] & in_d)
                                 | (level_3_first[group] & level_3_cross[group])
                                 | (in_d & level_3_cross[group])) << 1;
  end

  // Count of negative top digits, weight 16
  logic       count_sum_a;
  logic       count_carry_a;
  logic       count_sum_b;
  logic       count_carry_b;
  logic       count_sum_c;
  logic       count_carry_c;
  logic       count_carry_d;
  logic       count_sum_e;
  logic       count_carry_e;
  logic       count_carry_f;
  logic [3:0] sign_count;

  assign count_sum_a   = sample_sign[0] ^ sample_sign[1] ^ sample_sign[2];
  assign count_carry_a = (sample_sign[0] & sample_sign[1])
                       | (sample_sign[0] & sample_sign[2])
                       | (sample_sign[1] & sample_sign[2]);
  assign count_sum_b   = sample_sign[3] ^ sample_sign[4] ^ sample_sign[5];
  assign count_carry_b = (sample_sign[3] & sample_sign[4])
                       | (sample_sign[3] & sample_sign[5])
                       | (sample_sign[4] & sample_sign[5]);
  assign count_sum_c   = sample_sign[6] ^ sample_sign[7];
  assign count_carry_c = sample_sign[6] & sample_sign[7];

  assign sign_count[0] = count_sum_a ^ count_sum_b ^ count_sum_c;
  assign count_carry_d = (count_sum_a & count_sum_b)
                       | (count_sum_a & count_sum_c)
                       | (count_sum_b & count_sum_c);

  assign count_sum_e   = count_carry_a ^ count_carry_b ^ count_carry_c;
  assign count_carry_e = (count_carry_a & count_carry_b)
                       | (count_carry_a & count_carry_c)
                       | (count_carry_b & count_carry_c);
  assign sign_count[1] = count_sum_e ^ count_carry_d;
  assign count_carry_f = count_sum_e & count_carry_d;

  assign sign_count[2] = count_carry_e ^ count_carry_f;
  assign sign_count[3] = count_carry_e & count_carry_f;

  logic [3:0][WIDTH-1:0] tree_e4;
  logic [3:0]            sign_count_e4;
  logic [5:0]            index_e4;

  always_ff @(posedge clock_e4) begin
    tree_e4[0]    <= level_3_sum[0];
    tree_e4[1]    <= level_3_carry[0];
    tree_e4[2]    <= level_3_sum[1];
    tree_e4[3]    <= level_3_carry[1];
    sign_count_e4 <= sign_count;
    index_e4      <= index_e3;
  end

  // --------------------------------------------------------------------------
  // E5: last compressor levels with the constant row
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0] constant_row;
  logic [WIDTH-1:0] level_4_sum;
  logic [WIDTH-1:0] level_4_carry;
  logic [WIDTH-1:0] level_5_first;
  logic [WIDTH-1:0] level_5_cross;
  logic [WIDTH-1:0] level_5_sum;
  logic [WIDTH-1:0] level_5_carry;

  // SUM_CONSTANT has bits 7 to 4 clear, so the count drops in without an adder
  assign constant_row = SUM_CONSTANT | {9'b0, sign_count_e4, 4'b0};

  // Level 4: full adders with the constant row
  assign level_4_sum   = tree_e4[0] ^ tree_e4[1] ^ constant_row;
  assign level_4_carry = ((tree_e4[0] & tree_e4[1])
                        | (tree_e4[0] & constant_row)
                        | (tree_e4[1] & constant_row)) << 1;

  // Level 5: 4:2 compressor down to two rows
  assign level_5_first = tree_e4[2] ^ tree_e4[3] ^ level_4_sum;
  assign level_5_cross = ((tree_e4[2] & tree_e4[3])
                        | (tree_e4[2] & level_4_sum)
                        | (tree_e4[3] & level_4_sum)) << 1;
  assign level_5_sum   = level_5_first ^ level_4_carry ^ level_5_cross;
  assign level_5_carry = ((level_5_first & level_4_carry)
                        | (level_5_first & level_5_cross)
                        | (level_4_carry & level_5_cross)) << 1;

  // Only the carry out of bits 3 to 0 survives the shift, so it is resolved here
  logic [3:0] low_generate;
  logic [3:1] low_propagate;
  logic       low_carry;

  assign low_generate  = level_5_sum[3:0] & level_5_carry[3:0];
  assign low_propagate = level_5_sum[3:1] | level_5_carry[3:1];
  assign low_carry     = low_generate[3]
                       | (low_propagate[3] & low_generate[2])
                       | (low_propagate[3] & low_propagate[2] & low_generate[1])
                       | (low_propagate[3] & low_propagate[2] & low_propagate[1] & low_generate[0]);

  // Half adders on bits 16 to 4, whose propagate and generate rows are the two
  // carry-save rows. Bit 16 needs no generate.
  localparam int HIGH = WIDTH - 4;

  logic [HIGH-1:0] propagate_e5;
  logic [HIGH-2:0] generate_e5;
  logic            low_carry_e5;
  logic [5:0]      index_e5;

  always_ff @(posedge clock_e5) begin
    propagate_e5 <= level_5_sum[WIDTH-1:4] ^ level_5_carry[WIDTH-1:4];
    generate_e5  <= level_5_sum[WIDTH-2:4] & level_5_carry[WIDTH-2:4];
    low_carry_e5 <= low_carry;
    index_e5     <= index_e4;
  end

  // --------------------------------------------------------------------------
  // E6: carry-propagate adder, shift, saturation
  // --------------------------------------------------------------------------

  // Bits 10 to 4 are added with a prefix carry. Bits 16 to 11, which alone decide
  // the clip, are added and clipped for both carries in, so the clip test does
  // not wait for the low carry chain.
  localparam int LOW = 7;

  logic [LOW-1:0]  low_group_generate;
  logic [LOW-1:0]  low_group_propagate;
  logic [LOW-1:0]  low_carries;
  logic [LOW-1:0]  low_total;
  logic            middle_carry;

  eq_prefix_carry #(
    .WIDTH (LOW)
  ) u_low_carry (
    .bit_generate    (generate_e5[LOW-1:0]),
    .bit_propagate   (propagate_e5[LOW-1:0]),
    .group_generate  (low_group_generate),
    .group_propagate (low_group_propagate)
  );

  assign low_carries  = low_group_generate | (low_group_propagate & {LOW{low_carry_e5}});
  assign low_total    = propagate_e5[LOW-1:0] ^ {low_carries[LOW-2:0], low_carry_e5};
  assign middle_carry = low_carries[LOW-1];

  localparam int TOP = HIGH - LOW;

  logic [TOP-2:0] top_group_generate;
  logic [TOP-2:0] top_group_propagate;
  logic [TOP-1:0] top_total_0;
  logic [TOP-1:0] top_total_1;

  eq_prefix_carry #(
    .WIDTH (TOP - 1)
  ) u_top_carry (
    .bit_generate    (generate_e5[HIGH-2:LOW]),
    .bit_propagate   (propagate_e5[HIGH-2:LOW]),
    .group_generate  (top_group_generate),
    .group_propagate (top_group_propagate)
  );

  assign top_total_0 = propagate_e5[HIGH-1:LOW] ^ {top_group_generate, 1'b0};
  assign top_total_1 = propagate_e5[HIGH-1:LOW] ^ {top_group_generate | top_group_propagate, 1'b1};

  // Clip to the 8-bit range for each carry in, then select
  logic       clip_0;
  logic       clip_1;
  logic [7:0] clipped_0;
  logic [7:0] clipped_1;
  logic       clip;
  logic [7:0] clipped;

  assign clip_0    = (top_total_0 != 6'b000000) & (top_total_0 != 6'b111111);
  assign clip_1    = (top_total_1 != 6'b000000) & (top_total_1 != 6'b111111);
  assign clipped_0 = clip_0 ? {top_total_0[TOP-1], {7{~top_total_0[TOP-1]}}} : {top_total_0[0], low_total};
  assign clipped_1 = clip_1 ? {top_total_1[TOP-1], {7{~top_total_1[TOP-1]}}} : {top_total_1[0], low_total};
  assign clip      = middle_carry ? clip_1 : clip_0;
  assign clipped   = middle_carry ? clipped_1 : clipped_0;

  always_ff @(posedge clock_e6) begin
    sample_out <= clipped;
    index_out  <= index_e5;
  end

  // Flag is cleared with the valid so that it is never seen without it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= load_e6 & clip;
    end
  end

endmodule
