#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff_sdc.py   Hand-off SDC against the sign-off's slack
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

TOP = "hilsar_acq"
MODES = ["func", "func_swoff", "bist", "shift"]
TOLERANCE_NS = 0.010
SESSION_SECONDS = 1800

# Role   extraction corner    slack compared
CHECKS = [
    ("slow", "slow_1p08V_125C", "setup"),
    ("fast", "fast_1p32V_m40C", "hold"),
]

REPO_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION_SCRIPT = os.path.join(REPO_DIR, "flow", "check_handoff_sdc.tcl")

# ----------------------------------------------------------------------------
# Text of the file
# ----------------------------------------------------------------------------

ABSOLUTE_PATH = re.compile(r"(^|[\s{\[\"'=])(/|~/)[A-Za-z0-9_.]")
SCRIPT_COMMANDS = {"source", "read_sdc", "include", "load", "package", "set", "global", "upvar", "proc", "eval"}


def commands(text):
    """Yields (line number, command) with continued lines joined."""
    pending = ""
    start = 0
    for number, line in enumerate(text.split("\n"), 1):
        if not pending:
            start = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def unbraced_dollar(command):
    depth = 0
    escaped = False
    for character in command:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif character == "$" and depth == 0:
            return True
    return False


def sdc_faults(path):
    """Lines that source a script, name an absolute path or use a Tcl variable."""
    faults = []
    with open(path) as handle:
        text = handle.read()
    path = os.path.relpath(path, REPO_DIR)
    if not text.strip():
        return [f"{path}: empty"]
    for number, command in commands(text):
        stripped = command.strip()
        if not stripped:
            continue
        if ABSOLUTE_PATH.search(stripped):
            faults.append(f"{path}:{number}: names an absolute path")
        if stripped.startswith("#"):
            continue
        word = stripped.split()[0]
        if word in SCRIPT_COMMANDS:
            faults.append(f"{path}:{number}: runs {word}")
        if unbraced_dollar(stripped):
            faults.append(f"{path}:{number}: uses a Tcl variable")
    return faults


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

def run_session(session, handoff, sdc, role, extraction, result):
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_DIR": handoff,
        "CHECK_ROLE": role,
        "CHECK_EXTRACTION": extraction,
        "CHECK_SDC": sdc,
        "CHECK_RESULT": result,
    })
    if os.path.exists(result):
        os.remove(result)
    log = os.path.splitext(result)[0] + ".log"
    with open(log, "w") as handle:
        try:
            status = subprocess.run(session + [SESSION_SCRIPT], cwd=REPO_DIR, env=environment,
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
        except subprocess.TimeoutExpired:
            return f"timed out after {SESSION_SECONDS} s, see {log}"
    if status != 0:
        return f"session exited {status}, see {log}"
    return None


def read_result(path):
    values = {}
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        lines = handle.read().split("\n")
    if "end" not in lines:
        return None
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("setup", "hold", "unannotated"):
            try:
                values[words[0]] = float(words[1])
            except ValueError:
                return None
    return values if len(values) == 3 else None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--sdc-dir", help="SDC files to check, default: the hand-off's sdc/")
    parser.add_argument("--out", default="build/handoff_check")
    parser.add_argument("--modes", nargs="+", default=MODES)
    arguments = parser.parse_args()

    session = shlex.split(os.environ.get("STA_SESSION", ""))
    if not session:
        sys.exit("STA_SESSION must give the timing session's command")

    handoff = os.path.abspath(arguments.handoff)
    sdc_dir = os.path.abspath(arguments.sdc_dir or os.path.join(handoff, "sdc"))
    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)

    faults = []
    report_path = os.path.join(handoff, "signoff", f"{TOP}_report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL: cannot read the sign-off's figures from {report_path}: {error}")

    # Text first, then two sessions at a time
    jobs = []
    for mode in arguments.modes:
        sdc = os.path.join(sdc_dir, f"{TOP}_{mode}.sdc")
        if not os.path.exists(sdc):
            faults.append(f"{mode}: no SDC at {sdc}")
            continue
        faults += sdc_faults(sdc)
        for role, extraction, check in CHECKS:
            result = os.path.join(out_dir, f"{mode}_{role}.txt")
            jobs.append((mode, role, extraction, check, sdc, result))

    with ThreadPoolExecutor(max_workers=2) as pool:
        outcomes = list(pool.map(lambda job: run_session(session, handoff, job[4], job[1], job[2], job[5]), jobs))

    rows = []
    drivers = set()
    for (mode, role, extraction, check, sdc, result), outcome in zip(jobs, outcomes):
        names_path = os.path.splitext(result)[0] + "_unannotated.txt"
        if not outcome:
            if os.path.exists(names_path):
                with open(names_path) as handle:
                    drivers.update(line.strip() for line in handle if line.strip())
            else:
                faults.append(f"{mode} {extraction}: no list of unannotated drivers in {names_path}")
        key = f"{check}_slack_{mode}_{extraction}_ns"
        signoff = figures.get(key)
        if signoff is None:
            faults.append(f"{mode} {extraction}: the sign-off's report has no {key}")
        values = None if outcome else read_result(result)
        if outcome:
            faults.append(f"{mode} {extraction}: {outcome}")
        elif values is None:
            faults.append(f"{mode} {extraction}: no complete result in {result}")
        if values is None or signoff is None:
            rows.append((mode, check, extraction, signoff, None, None, None))
            continue
        difference = values[check] - signoff
        if abs(difference) > TOLERANCE_NS:
            faults.append(f"{mode} {extraction}: {check} slack {values[check]:.4f} ns against the sign-off's "
                          f"{signoff:.4f} ns, {difference * 1000:+.1f} ps")
        rows.append((mode, check, extraction, signoff, values[check], difference, int(values["unannotated"])))

    lines = [f"Hand-off SDC against the sign-off (generated by flow/check_handoff_sdc.py)", "",
             f"SDC files     {os.path.relpath(sdc_dir, REPO_DIR)}",
             f"Figures       {os.path.relpath(report_path, REPO_DIR)}, run {report.get('name', TOP)}",
             f"Tolerance     {TOLERANCE_NS * 1000:.0f} ps", "",
             f"  {'mode':<11} {'check':<6} {'corner':<16} {'sign-off':>9} {'hand-off':>9} {'difference':>11} {'unannotated':>12}"]
    for mode, check, extraction, signoff, value, difference, unannotated in rows:
        signoff_text = "missing" if signoff is None else f"{signoff:.4f}"
        value_text = "missing" if value is None else f"{value:.4f}"
        difference_text = "" if difference is None else f"{difference * 1000:+.1f} ps"
        unannotated_text = "" if unannotated is None else str(unannotated)
        lines.append(f"  {mode:<11} {check:<6} {extraction:<16} {signoff_text:>9} {value_text:>9} "
                     f"{difference_text:>11} {unannotated_text:>12}")
    lines.append("")
    lines.append(f"Drivers without parasitics in any session: {', '.join(sorted(drivers)) or 'none'}")
    lines.append("")
    if faults:
        lines.append("FAIL")
        lines += [f"  {fault}" for fault in faults]
    else:
        lines.append("PASS")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(out_dir, "summary.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
