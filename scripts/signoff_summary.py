#!/usr/bin/env python3
"""Summary of a make signoff run: every miss with its figure, and a non-zero exit if there is one."""
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
LEVELS = ("viu_tile", "viu_cluster")

parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path, help="the folder that make signoff wrote")
parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
arguments = parser.parse_args()
steps = arguments.folder / "steps"

pending = set()
if arguments.pending.is_file():
    for line in arguments.pending.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            pending.add(line.split()[0])

passed = []
misses = []


def miss(key, item, text):
    misses.append((key, item, text))


def last_lines(path, count=3):
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    return " / ".join(lines[-count:]) if lines else "empty log"


def step_status(name):
    """Exit status of a step, or None if it never ran."""
    path = steps / f"{name}.status"
    if not path.is_file():
        return None
    text = path.read_text().strip()
    return int(text) if text.isdigit() else -1


def failed_build():
    for name in ("build_tile", "build_cluster", "netlist_viu_tile", "netlist_viu_cluster"):
        status = step_status(name)
        if status not in (None, 0):
            return name
    return None


def not_run(key, item, step):
    build = failed_build()
    reason = f"step {step} did not run" + (f", because {build} failed" if build else "")
    miss(key, item, reason)


# Builds
for name in ("build_tile", "build_cluster"):
    status = step_status(name)
    if status is None:
        miss("build", name, "did not run")
    elif status:
        miss("build", name, f"exit {status}: {last_lines(steps / f'{name}.log')}")
    else:
        passed.append(f"build {name}")

# The sign-off command on each level
for level in LEVELS:
    step = f"signoff_{level}"
    status = step_status(step)
    report = arguments.folder / level / "report.json"
    if status is None:
        not_run(level, "verdict", step)
        continue
    if not report.is_file():
        miss(level, "verdict", f"exit {status} and no report.json: {last_lines(steps / f'{step}.log')}")
        continue
    try:
        result = json.loads(report.read_text())
        verdict = result["verdict"]
        checks = result["checks"]
    except (ValueError, KeyError) as error:
        miss(level, "verdict", f"report.json unreadable: {error}")
        continue
    if verdict == "PASS" and status == 0:
        passed.append(f"{level} SIGNOFF PASS")
        continue
    failing = [(name, check) for name, check in checks.items() if check.get("status") not in ("pass", "n/a", "na")]
    for name, check in failing:
        items = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a", "na")]
        text = "; ".join(f"{item['name']}: {item.get('text', '')}" for item in items[:3]) or check.get("status", "")
        miss(f"{level}:{name}", check.get("status", "fail"), text)
    if not failing:
        miss(level, "verdict", f"{verdict}, exit {status}, with no failing check in report.json")

# Own scripts that print result lines: KEY ITEM: PASS|FAIL text
RESULT = re.compile(r"^(\w+) (\S+): (PASS|FAIL) ?(.*)$")


def read_results(path):
    found = {}
    if path.is_file():
        for line in path.read_text(errors="replace").splitlines():
            match = RESULT.match(line.strip())
            if match:
                found[(match[1], match[2])] = (match[3] == "PASS", match[4])
    return found


def judge(key, item, found, step, log):
    if (key, item) in found:
        good, text = found[(key, item)]
        (passed.append(f"{key} {item}: {text}") if good else miss(key, item, text))
    elif step_status(step) is None:
        not_run(key, item, step)
    else:
        miss(key, item, f"no result (step exit {step_status(step)}): {last_lines(log)}")


for mode in MODES:
    for corner in CORNERS:
        step = f"flat_{mode}_{corner}"
        folder = arguments.folder / "flat" / f"{mode}_{corner}"
        found = read_results(folder / "results.txt")
        log = steps / f"{step}.log"
        checks = ("hold",) if corner == "FF" else ("setup", "hold")
        text = (folder / "results.txt").read_text() if (folder / "results.txt").is_file() else ""
        parasitics = re.search(r"^parasitics: (.*)$", text, re.M)
        if parasitics and parasitics[1] != "top and tiles":
            which = "without parasitics" if parasitics[1] == "none" else f"with the parasitics of the {parasitics[1]} only"
            miss("flat_timing", f"{mode}/{corner}", f"timed {which}")
        judge("flat_timing", f"{mode}/{corner}/parasitics", found, step, log)
        for check in checks:
            judge("flat_timing", f"{mode}/{corner}/{check}", found, step, log)
        judge("clock_skew", f"{mode}/{corner}", found, step, log)
        if mode == "func":
            judge("stall_broadcast_report", corner, found, step, log)

slvt = read_results(steps / "slvt_share.log")
for level in LEVELS:
    judge("slvt_share", level, slvt, "slvt_share", steps / "slvt_share.log")

# Checks judged by their exit status
for key, item, step, pattern in (
        ("scan_shift", "viu_tile", "scan_shift_viu_tile", r"FAIL|fail|error"),
        ("scan_shift", "viu_cluster", "scan_shift_viu_cluster", r"FAIL|fail|error"),
        ("four_state", "viu_cluster", "four_state", r"XCHECK|error"),
        ("floorplan", "tile and cluster", "floorplan", r"^FAIL|Error|error")):
    status = step_status(step)
    log = steps / f"{step}.log"
    if status is None:
        not_run(key, item, step)
    elif status:
        lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if re.search(pattern, line)]
        miss(key, item, f"exit {status}: " + (" / ".join(lines[:4]) if lines else last_lines(log)))
    else:
        passed.append(f"{key} {item}")

# Summary
for line in passed:
    print(f"pass  {line}")
for key, item, text in misses:
    listed = key in pending or key.split(":")[0] + ":" + key.split(":")[-1] in pending
    print(f"MISS  {key} {item}: {text}{'  (in signoff/pending)' if listed else ''}")
print(f"make signoff: {len(passed)} passed, {len(misses)} missed")
sys.exit(1 if misses else 0)
