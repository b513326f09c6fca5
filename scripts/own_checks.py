"""Own target checks against the pending list

Run from the project's root: python3 scripts/own_checks.py [--build DIR] [--pending FILE]
"""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

TARGET_LINE = re.compile(r"^target (\w+)\s*\| (.*?)\s*\| (.*?)\s*\| (.*?)\s*\| (pass|MISS)$")

# Make target, its variables, the keys that it judges, and whether they come from its table or its exit status
# Utilization and the floorplan rules are judged on the placed database, since fill counts as cells in the
# final one, and the rest on the final database.
CHECKS = [
    ("check-targets", {"CHECK_DB": "{build}/final.odb"},
     ["slvt_share", "hold_cells", "scan_chains", "scan_flops", "chain_balance", "chain_domains",
      "synchronizer_order"], "table"),
    ("check-targets", {"CHECK_DB": "{place}"}, ["utilization"], "table"),
    ("clock-report", {"CLOCK_REPORT_DB": "{build}/final.odb", "CLOCK_REPORT_SPEF": "{build}/final.spef"},
     ["mclk_insertion", "mclk_skew", "skew_schedule"], "table"),
    ("scan-sim", {"CHECK_DB": "{build}/final.odb"}, ["scan_shift"], "status"),
    ("four-state", {}, ["four_state"], "status"),
    ("check-floorplan", {"CHECK_DB": "{place}"}, ["floorplan"], "status"),
    ("pin-check", {"CHECK_DB": "{build}/final.odb"}, ["pins_as_1_0"], "status"),
]


def say(text):
    print(f"own checks: {text}", flush=True)


def read_pending(path):
    """Rows of the pending list whose key has no colon"""
    rows = {}
    if not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


def run_check(target, variables, keys, kind, build, place, extra, logs):
    """Run one make target and return {key: (description, figure, limit, passed)}"""
    settings = [f"{name}={value.format(build=build, place=place)}" for name, value in variables.items()]
    log = logs / f"{target}_{keys[0]}.log"
    say(f"make {target} {' '.join(settings)}")
    process = subprocess.run(["make", "--no-print-directory", target, f"BUILD_DIR={build}", *settings, *extra],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(process.stdout)
    lines = process.stdout.splitlines()
    found = {}
    if kind == "table":
        for line in lines:
            match = TARGET_LINE.match(line.strip())
            if match and match.group(1) in keys:
                found[match.group(1)] = (match.group(2), match.group(3), match.group(4), match.group(5) == "pass")
    else:
        verdicts = [line.strip() for line in lines if re.search(r"\b(pass|PASS|passed|fail|FAIL|failures)\b", line)
                    and not line.startswith(("make", "grep"))]
        last = verdicts[-1] if verdicts else next((line.strip() for line in reversed(lines) if line.strip()), "no output")
        found[keys[0]] = (target, last[:60], "exit 0", process.returncode == 0)
    for key in keys:
        if key not in found:
            found[key] = (target, f"not reported, exit {process.returncode}, log {log}", "-", None)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build/ste")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--place-db", help="database for utilization and the floorplan rules (default BUILD/place.odb)")
    parser.add_argument("--make-args", default="", help="more arguments for every make run")
    args = parser.parse_args()
    build = Path(args.build)
    place = args.place_db or str(build / "place.odb")
    extra = shlex.split(args.make_args)
    logs = build / "own_checks"
    logs.mkdir(parents=True, exist_ok=True)
    pending = read_pending(Path(args.pending))

    results = {}
    for target, variables, keys, kind in CHECKS:
        results.update(run_check(target, variables, keys, kind, build, place, extra, logs))

    # Judge each key against the pending list
    failures = 0
    report = []
    for key, (description, figure, limit, passed) in results.items():
        if passed is None:
            verdict = "ERROR"
        elif passed:
            verdict = "STALE" if key in pending else "pass"
        else:
            verdict = "open" if key in pending else "MISS"
        failures += verdict in ("ERROR", "STALE", "MISS")
        report.append(f"{key:18} | {description:30} | {figure:36} | {limit:16} | {verdict}")
    for key in sorted(set(pending) - set(results)):
        failures += 1
        report.append(f"{key:18} | {'no such own check':30} | {'-':36} | {'-':16} | STALE")
    text = "\n".join(report) + "\n"
    (build / "own_checks.txt").write_text(text)
    print(text, end="")

    # A miss must stand in the pending list, and a row must have a miss under it
    if failures:
        say(f"{failures} failed (MISS: not pending, STALE: pending without a miss, ERROR: did not run)")
        sys.exit(1)
    opened = sum(line.endswith("open") for line in report)
    say(f"passed, {opened} open" if opened else "passed")


if __name__ == "__main__":
    main()
