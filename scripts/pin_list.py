"""Outline and pin list of a database

Run under OpenROAD: openroad -python scripts/pin_list.py DATABASE [--write FILE | --check FILE]
"""

import argparse
import sys
from pathlib import Path

from openroad import Design, Tech


def pin_lines(database):
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    lines = [f"die {die.xMin() / dbu:.3f} {die.yMin() / dbu:.3f} {die.xMax() / dbu:.3f} {die.yMax() / dbu:.3f}"]

    # Every pin shape, signal and supply, in database units
    for bterm in block.getBTerms():
        boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            sys.exit(f"pin_list: port {bterm.getName()} has no pin")
        for layer, x0, y0, x1, y1 in sorted(boxes):
            lines.append(f"pin {bterm.getName()} {bterm.getSigType()} {layer} {x0} {y0} {x1} {y1}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", help="write the list")
    action.add_argument("--check", help="compare with a written list")
    parser.add_argument("--name", help="the database's name in the written list's heading")
    args = parser.parse_args()
    if not Path(args.database).is_file():
        sys.exit(f"pin_list: no database {args.database}")
    lines = pin_lines(args.database)
    print(f"pin_list: {len(lines) - 1} pin shapes in {args.database}")

    if args.write:
        header = (f"# Outline and pin shapes (database units) of {args.name or args.database}, "
                  f"written by scripts/pin_list.py\n")
        Path(args.write).write_text(header + "\n".join(lines) + "\n")
        print(f"pin_list: wrote {args.write}")
        return

    expected = [line for line in Path(args.check).read_text().splitlines() if line and not line.startswith("#")]
    missing = sorted(set(expected) - set(lines))
    extra = sorted(set(lines) - set(expected))
    for line in missing[:20]:
        print(f"pin_list: missing  {line}")
    for line in extra[:20]:
        print(f"pin_list: moved or new  {line}")
    if missing or extra:
        print(f"pin_list: FAIL, {len(missing)} shapes of {args.check} missing, {len(extra)} moved or new")
        sys.exit(1)
    print(f"pin_list: pass, outline and {len(lines) - 1} pin shapes equal {args.check}")


if __name__ == "__main__":
    main()
