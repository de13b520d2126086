#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_bad_inputs.py
# Scan shift simulation must fail on damaged inputs
# ----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[3]
SIMULATION = REPOSITORY / "scripts" / "scan_shift_sim.py"


def chain_flops(chain_text, index):
    flops = []
    inside = False
    for line in chain_text.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            inside = int(fields[1]) == index
        elif inside:
            flops.append(fields[0])
    return flops


# Two neighbours in the middle of chain 0 change places in the file only
def swap_neighbours(chain_text):
    flops = chain_flops(chain_text, 0)
    middle = len(flops) // 2
    first, second = flops[middle], flops[middle + 1]
    lines = chain_text.splitlines()
    for number, line in enumerate(lines):
        if line.strip() == first:
            lines[number] = line.replace(first, second)
        elif line.strip() == second:
            lines[number] = line.replace(second, first)
    return "\n".join(lines) + "\n", f"{first} and {second} swapped"


# The scan input of one flop in the middle of chain 1 is tied low
def break_link(netlist_text, chain_text):
    flops = chain_flops(chain_text, 1)
    victim = flops[len(flops) // 2]
    pattern = re.compile(r"(\s(?:\\" + re.escape(victim) + r" |" + re.escape(victim) +
                         r")\s*\(.*?\.SI\()([^()]*)(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", netlist_text, count=1)
    if count != 1:
        sys.exit(f"flop {victim} not found in the netlist")
    return text, f"SI of {victim} tied low"


def expect_failure(name, netlist, chains, work):
    result = subprocess.run([sys.executable, str(SIMULATION), str(netlist), str(chains),
                             "--work", str(work / name)], capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("FLOP", "PORT", "SCAN"))]
    print("\n".join(f"  {line}" for line in lines[:8]))
    return result.returncode != 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("--work", type=Path, default=REPOSITORY / "build" / "scan_bad_inputs")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    chain_text = arguments.chains.read_text()
    netlist_text = arguments.netlist.read_text()

    swapped_text, swapped_note = swap_neighbours(chain_text)
    swapped = arguments.work / "scan_chains_swapped.txt"
    swapped.write_text(swapped_text)

    broken_text, broken_note = break_link(netlist_text, chain_text)
    broken = arguments.work / "netlist_broken_link.v"
    broken.write_text(broken_text)

    cases = [
        ("swapped_order", swapped_note, arguments.netlist, swapped),
        ("broken_link", broken_note, broken, arguments.chains),
    ]
    passed = 0
    for name, note, netlist, chains in cases:
        print(f"{name}: {note}")
        if expect_failure(name, netlist, chains, arguments.work):
            print(f"{name}: rejected as expected")
            passed += 1
        else:
            print(f"{name}: ACCEPTED, the simulation missed the damage")
    print(f"{passed} passed, {len(cases) - passed} failed")
    return 0 if passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
