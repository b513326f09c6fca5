"""Stage stamps of a build against the inputs of the current tree

Run from the project's root: make -n TARGET | python3 scripts/stamps_unchanged.py
"""

import os
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    # Join make's continued lines and keep the stamp commands
    text = sys.stdin.read().replace("\\\n", " ")
    commands = [shlex.split(line.strip().lstrip("@")) for line in text.splitlines() if "scripts/stamp.py" in line]
    if not commands:
        sys.exit("stamps_unchanged: no stamp command in the input")

    # Write each stamp afresh in a scratch folder and compare it with the build's
    changed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for args in commands:
            index = args.index("scripts/stamp.py")
            stamp = Path(args[index + 1])
            fresh = Path(scratch) / str(stamp).replace(os.sep, "_")
            subprocess.run(args[:index + 1] + [str(fresh)] + args[index + 2:], check=True, stdout=subprocess.DEVNULL)
            same = stamp.is_file() and stamp.read_text() == fresh.read_text()
            changed += not same
            print(f"stamps_unchanged: {stamp} {'unchanged' if same else 'CHANGED'}", flush=True)
    if changed:
        print(f"stamps_unchanged: FAIL, {changed} of {len(commands)} stamps changed")
        sys.exit(1)
    print(f"stamps_unchanged: pass, {len(commands)} stamps unchanged")


if __name__ == "__main__":
    main()
