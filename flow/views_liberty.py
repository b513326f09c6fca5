#!/usr/bin/env python3
"""Clock gate Liberty for the views' timing"""

import re
import sys
from pathlib import Path

# The falling CLK to GCLK arc of an open gate, and its condition
OPEN_FALL = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: views_liberty.py KIT_LIB OUT_LIB")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    gates = len(re.findall(r"^\s*cell\s*\(\s*ICG", text, re.M))

    # Drop the condition, so that the gate's unconditional arc keeps passing the rising edge with SE at 1
    text, count = OPEN_FALL.subn(r"\1", text)
    if gates and count != gates:
        sys.exit(f"views_liberty.py: {source} has {gates} clock gates and {count} open-gate conditions")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"views_liberty: {target.name}, condition dropped on {count} of {gates} clock gates")


if __name__ == "__main__":
    main()
