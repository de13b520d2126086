#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_reset_unknown.py
# Four-state reset simulation of the RTL in Icarus
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BENCH = REPOSITORY / "tb" / "reset_unknown_tb.sv"
MACRO_MODEL = REPOSITORY / "rtl" / "macro" / "fakeregfile_64x64.sv"
CLOCK_GATE_MODEL = REPOSITORY / "tb" / "cells" / "ICGx1_ASAP7_75t_L.sv"
OUTPUTS = ["out_valid", "tap_wr_ready", "tap_swap_ready", "reg_ack", "reg_rdata"]


class CheckError(Exception):
    pass


def run(command, log, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


def main():
    parser = argparse.ArgumentParser(description="No control output is unknown after reset")
    parser.add_argument("--rtl", type=Path, default=REPOSITORY / "rtl", help="folder of the RTL files")
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "reset_unknown")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each tool")
    arguments = parser.parse_args()

    try:
        design = sorted(arguments.rtl.glob("*.sv"))
        if not design:
            raise CheckError(f"no RTL files in {arguments.rtl}")
        sources = design + [MACRO_MODEL, CLOCK_GATE_MODEL, BENCH]
        for source in sources:
            if not source.is_file():
                raise CheckError(f"{source} not found")

        work = arguments.work
        work.mkdir(parents=True, exist_ok=True)
        image = work / "reset_unknown_tb.vvp"
        image.unlink(missing_ok=True)

        # Compile
        compile_command = ["iverilog", "-g2012", "-o", str(image), "-s", "reset_unknown_tb",
                           f"-Preset_unknown_tb.LANES={arguments.lanes}"] + [str(source) for source in sources]
        result = run(compile_command, work / "compile.log", arguments.timeout)
        messages = (result.stdout + result.stderr).splitlines()

        # Icarus makes a process that reads part of a vector sensitive to the
        # whole vector. That only adds evaluations, so those notes are counted.
        sensitivity = [line for line in messages if "constant selects in always_* processes" in line]
        others = [line for line in messages if line not in sensitivity]
        if sensitivity:
            print(f"note: {len(sensitivity)} processes sensitive to whole vectors (Icarus limitation)")
        if result.returncode != 0 or not image.is_file():
            print("\n".join(others[:40]))
            raise CheckError(f"iverilog failed with code {result.returncode}")
        for line in others:
            print(f"compile: {line}")

        # Simulate
        result = run(["vvp", "-n", str(image)], work / "simulation.log", arguments.timeout)
        lines = result.stdout.splitlines()
        for line in lines:
            if re.match(r"^(START|PHASE|UNKNOWN|SAMPLES|OUTPUT|RESET UNKNOWN)", line):
                print(line)
        if result.returncode != 0:
            raise CheckError(f"vvp failed with code {result.returncode}")

        # Every part of the report must be there
        start = next((line for line in lines if line.startswith("START")), "")
        match = re.match(r"^START (\d+) of", start)
        if not match:
            raise CheckError("the bench did not report its start state")
        if int(match.group(1)) == 0:
            raise CheckError("no output was unknown at the start, so the simulation is not four-state")
        samples = next((line for line in lines if line.startswith("SAMPLES")), "")
        counts = [int(value) for value in re.findall(r"\d+", samples)]
        if len(counts) != 3 or min(counts) < 100:
            raise CheckError(f"too few samples: '{samples}'")
        for name in OUTPUTS:
            if not any(re.match(rf"^OUTPUT {name}\s", line) for line in lines):
                raise CheckError(f"no result for {name}")
        if "RESET UNKNOWN PASS" not in lines:
            raise CheckError("a control output was unknown after reset")
    except (CheckError, OSError) as error:
        print(f"RESET UNKNOWN CHECK FAIL: {error}")
        return 1
    print("RESET UNKNOWN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
