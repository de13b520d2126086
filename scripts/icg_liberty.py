#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# icg_liberty.py
# Run-time sequential Liberty with unconditional clock-gate arcs
# ----------------------------------------------------------------------------

"""Usage: icg_liberty.py KIT_LIBERTY OUT_LIBERTY

The kit's ICG cells give their CLK to GCLK delay arcs a 'when' of
(ENA) + (!ENA * SE). OpenSTA then passes no clock edge through a gate whose
ENA or SE is held by case analysis, and leaves its registers untimed in scan
shift. Sign-off times those arcs without the condition, so the flow's copy
drops it too. Power and pulse-width groups keep theirs, and nothing else in
the file changes. The script stops when the file holds no such arc.
"""

import re
import sys

CELL = re.compile(r"^\s*cell\s*\(\s*(\S+?)\s*\)")
GROUP = re.compile(r"^\s*(timing|internal_power|pin|bundle|bus)\s*\(")
DELAY_ARC = re.compile(r"^\s*timing_type\s*:\s*combinational")
CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.splitlines()[0])
    source, target = sys.argv[1:]
    try:
        with open(source) as stream:
            lines = stream.readlines()
    except OSError as error:
        sys.exit(f"icg_liberty: cannot read {source}: {error.strerror}")
    except UnicodeDecodeError:
        sys.exit(f"icg_liberty: {source} is not a plain-text Liberty file")

    kept = []
    cell = ""
    group = ""
    delay_arc = False
    dropped = 0
    for line in lines:
        match = CELL.match(line)
        if match:
            cell = match.group(1)
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            delay_arc = False
        if group == "timing" and DELAY_ARC.match(line):
            delay_arc = True
        if CONDITION.match(line) and delay_arc:
            if not cell.startswith("ICG"):
                sys.exit(f"icg_liberty: clock-gate condition found in cell {cell}, which is no ICG")
            dropped += 1
            continue
        kept.append(line)

    if dropped == 0:
        sys.exit(f"icg_liberty: {source} holds no clock-gate arc with a condition")
    with open(target, "w") as stream:
        stream.writelines(kept)
    print(f"icg_liberty: {dropped} clock-gate arc conditions dropped from {source}")


if __name__ == "__main__":
    main()
