#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_sim.py
# Scan shift simulation through every chain
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
MACRO_MODEL = REPOSITORY / "rtl" / "macro" / "fakeregfile_64x64.sv"
BENCH_TEMPLATE = REPOSITORY / "scripts" / "scan_shift_bench.sv.in"
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_SUFFIXES = ["R", "L", "SL"]
EXTRA_CYCLES = 100


class ScanError(Exception):
    pass


# ============================================================================
# Chain file
# ============================================================================

def read_chains(path):
    if not path.is_file():
        raise ScanError(f"chain file {path} not found")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if fields[0] == "chain":
            if len(fields) != 7:
                raise ScanError(f"{path}:{number}: chain line needs 7 fields")
            chains.append({
                "index": int(fields[1]),
                "clock": fields[2],
                "length": int(fields[3]),
                "inversion": int(fields[4]),
                "scan_in": fields[5],
                "scan_out": fields[6],
                "flops": [],
            })
        elif chains and len(fields) == 1:
            chains[-1]["flops"].append(fields[0])
        else:
            raise ScanError(f"{path}:{number}: unexpected line")
    if not chains:
        raise ScanError(f"{path} holds no chain")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise ScanError(f"chain {chain['index']} lists {len(chain['flops'])} flops "
                            f"but records length {chain['length']}")
    return chains


# ============================================================================
# Netlist
# ============================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;\s]+)\s*;", re.M)


def read_netlist(path, top):
    if not path.is_file():
        raise ScanError(f"netlist {path} not found")
    text = path.read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise ScanError(f"module {top} not found in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]

    ports = []
    for direction, high, low, name in PORT.findall(body):
        width = abs(int(high) - int(low)) + 1 if high else 1
        ports.append((direction, name.lstrip("\\"), width, high, low))

    cells = {}
    for cell, name in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cells[name.lstrip("\\")] = cell
    return ports, cells


# ============================================================================
# Cell models
# ============================================================================

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule", re.M | re.S)
PRIMITIVE = re.compile(r"^`ifdef _udp_def_\w+.*?^endprimitive\s*^`endif", re.M | re.S)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\s*$", re.M | re.S)
DELAYED = re.compile(r"\bdelayed_(\w+)\b")


def build_models(cell_types, work):
    primitives = []
    modules = {}
    for name in MODEL_FILES:
        text = (KIT_MODELS / name).read_text()
        primitives += PRIMITIVE.findall(text)
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)

    output = ["`timescale 1ns/10ps"]
    output += primitives
    missing = []
    for cell in sorted(cell_types):
        match = re.match(r"^(\w+)_ASAP7_75t_(R|L|SL)$", cell)
        source = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if source not in modules:
            missing.append(cell)
            continue
        text = modules[source].replace(source, cell, 1)

        # Timing checks are dropped, and their delayed inputs become plain
        # copies of the pins
        text = SPECIFY.sub("", text)
        delayed = sorted(set(DELAYED.findall(text)))
        copies = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        text = text[:-len("endmodule")] + copies + "endmodule"

        # Registers get 10 ps from clock to output, so that clock buffers,
        # which have no delay here, cannot race the shifted data
        if re.match(r"^(SDF|DFF)", cell):
            text = re.sub(r"\bbuf \((QN?),", r"buf #(0.01) (\1,", text)
        output.append(text)
    if missing:
        raise ScanError(f"no kit model for cells: {' '.join(missing)}")

    path = work / "cell_models.v"
    path.write_text("\n\n".join(output) + "\n")
    return path


# ============================================================================
# Testbench
# ============================================================================

def escaped(name):
    return "\\" + name + " "


def write_bench(chains, ports, top, cycles, seed, work):
    clocks = sorted({chain["clock"] for chain in chains})
    declarations = []
    connections = []
    for direction, name, width, high, low in ports:
        vector = f"[{high}:{low}] " if high else ""
        if direction == "input":
            if name in clocks:
                value = "clock"
                declarations.append(f"  wire {vector}{name} = clock;")
            else:
                value = "1'b1" if name in ("scan_en", "test_mode") or name.endswith("rst_n") else "1'b0"
                declarations.append(f"  reg  {vector}{name} = {{{width}{{{value}}}}};")
        else:
            declarations.append(f"  wire {vector}{name};")
        connections.append(f"    .{name} ({name})")

    generator = random.Random(seed)
    checks = []
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        scan_in = chain["scan_in"]
        scan_out = chain["scan_out"]
        expected_out = f"(pattern_{index}[cycle - {length}] ^ 1'b{chain['inversion']})"
        pattern = "".join(str(generator.getrandbits(1)) for _ in range(cycles))
        state = ",\n      ".join(f"dut.{escaped(flop)}.QN" for flop in reversed(chain["flops"]))
        if length > 1:
            shifted = f"{{model_{index}[{length - 2}:0], {scan_in}}}"
            filled = f"{{filled_{index}[{length - 2}:0], 1'b1}}"
        else:
            shifted = scan_in
            filled = "1'b1"
        checks.append(f"""
  // Chain {index}, {chain['clock']}, {length} flops
  localparam [{cycles - 1}:0] pattern_{index} = {cycles}'b{pattern[::-1]};
  wire [{length - 1}:0] state_{index} = {{
      {state}}};
  reg  [{length - 1}:0] model_{index};
  reg  [{length - 1}:0] filled_{index} = '0;
  integer port_checks_{index} = 0;
  integer port_errors_{index} = 0;
  integer flop_errors_{index} = 0;
  integer position_{index};

  initial {scan_in} = pattern_{index}[0];

  always @(posedge clock) begin
    model_{index} <= ~{shifted};
    filled_{index} <= {filled};
  end

  always @(negedge clock) begin
    if (cycle >= {length}) begin
      port_checks_{index} = port_checks_{index} + 1;
      if ({scan_out} !== {expected_out}) begin
        if (port_errors_{index} < 5)
          $display("PORT chain {index} cycle %0d {chain['scan_out']} %b expected %b", cycle, {scan_out}, {expected_out});
        port_errors_{index} = port_errors_{index} + 1;
      end
    end
    if (((state_{index} ^ model_{index}) & filled_{index}) !== '0) begin
      if (flop_errors_{index} < 5)
        for (position_{index} = 0; position_{index} < {length}; position_{index} = position_{index} + 1)
          if (filled_{index}[position_{index}] && state_{index}[position_{index}] !== model_{index}[position_{index}])
            $display("FLOP chain {index} position %0d cycle %0d value %b expected %b", position_{index}, cycle,
                     state_{index}[position_{index}], model_{index}[position_{index}]);
      flop_errors_{index} = flop_errors_{index} + 1;
    end
    if (cycle < {cycles})
      {scan_in} = pattern_{index}[cycle];
  end
""")

    summary = "\n".join(
        f"    $display(\"CHAIN %0d %s length %0d port_checks %0d port_errors %0d flop_error_cycles %0d\", "
        f"{chain['index']}, \"{chain['clock']}\", {chain['length']}, port_checks_{chain['index']}, "
        f"port_errors_{chain['index']}, flop_errors_{chain['index']});\n"
        f"    if (port_errors_{chain['index']} != 0 || flop_errors_{chain['index']} != 0 "
        f"|| port_checks_{chain['index']} == 0)\n"
        f"      failed = failed + 1;"
        for chain in chains)

    template = BENCH_TEMPLATE.read_text()
    text = (template
            .replace("@TOP@", top)
            .replace("@DECLARATIONS@", "\n".join(declarations))
            .replace("@CONNECTIONS@", ",\n".join(connections))
            .replace("@CHECKS@", "".join(checks))
            .replace("@CYCLES@", str(cycles))
            .replace("@SUMMARY@", summary))
    path = work / "scan_shift_bench.sv"
    path.write_text(text)
    return path


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain")
    parser.add_argument("netlist", type=Path, help="final netlist of kit cells")
    parser.add_argument("chains", type=Path, help="scan_chains.txt written by the scan stitch stage")
    parser.add_argument("--top", default="stallion_eq")
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        ports, cells = read_netlist(arguments.netlist, arguments.top)

        problems = []
        for chain in chains:
            for flop in chain["flops"]:
                cell = cells.get(flop)
                if cell is None:
                    problems.append(f"chain {chain['index']}: {flop} is not in the netlist")
                elif not cell.startswith("SDFH"):
                    problems.append(f"chain {chain['index']}: {flop} is a {cell}, not a scan flop")
        if problems:
            raise ScanError("\n".join(problems[:20]))

        work = arguments.work
        work.mkdir(parents=True, exist_ok=True)
        cell_types = {cell for cell in cells.values() if cell != "fakeregfile_64x64"}
        models = build_models(cell_types, work)
        cycles = max(chain["length"] for chain in chains) + EXTRA_CYCLES
        bench = write_bench(chains, ports, arguments.top, cycles, arguments.seed, work)

        image = work / "scan_shift_bench.vvp"
        compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_bench",
                           str(bench), str(arguments.netlist), str(models), str(MACRO_MODEL)]
        result = subprocess.run(compile_command, capture_output=True, text=True)
        (work / "compile.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            raise ScanError(f"iverilog failed with code {result.returncode}")

        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True)
        (work / "simulation.log").write_text(result.stdout + result.stderr)
        by_index = {chain["index"]: chain for chain in chains}
        for line in result.stdout.splitlines():
            match = re.match(r"^FLOP chain (\d+) position (\d+) (.*)$", line)
            if match:
                flop = by_index[int(match.group(1))]["flops"][int(match.group(2))]
                line = f"FLOP chain {match.group(1)} position {match.group(2)} ({flop}) {match.group(3)}"
            print(line)
        if result.returncode != 0:
            raise ScanError(f"vvp failed with code {result.returncode}")
        if "SCAN PASS" not in result.stdout:
            raise ScanError("scan shift simulation failed")
    except (ScanError, OSError) as error:
        print(f"SCAN FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
