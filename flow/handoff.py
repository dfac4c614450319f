#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff.py   Hand-off views of the signed-off build
# ----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_handoff_sdc import sdc_faults

REPO_DIR = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

TOP = "hilsar_acq"
PARTITION = "acq_sweep"
LEVELS = [PARTITION, TOP]
MODES = ["func", "func_swoff", "bist", "shift"]
VIEW_CORNERS = ["slow", "typ", "fast"]
RTL_UPF = "constraints/hilsar_acq.upf"

# Both rails are 1.2 V on a shared VSS. Static drop is linear in current, so
# the drop at 1.25 times the workload's power is 1.25 times the drop found.
RAILS = ["VDD_AO", "VDD_SW", "VSS"]
SUPPLY_V = 1.2
IR_SCALE = 1.25
IR_LIMIT_PCT = 2.0


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(seconds):
    return time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(seconds))


# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, level, folder, errors):
        self.level = level
        self.folder = folder
        self.report = None
        report_path = os.path.join(folder, "report.json")
        marker = os.path.join(folder, ".signoff")
        try:
            with open(report_path) as handle:
                self.report = json.load(handle)
        except (OSError, ValueError) as error:
            errors.append(f"{level}: no readable sign-off report at {report_path} ({error})")
            return
        self.name = self.report.get("name", level)
        if self.report.get("top") != level:
            errors.append(f"{report_path}: a run of {self.report.get('top')}, not {level}")
        if self.report.get("verdict") in ("PARTIAL", "ERROR") or self.report.get("not_run"):
            errors.append(f"{report_path}: not a whole sign-off run (verdict {self.report.get('verdict')}, "
                          f"not run: {', '.join(self.report.get('not_run', [])) or 'none'})")
        if not os.path.exists(marker):
            errors.append(f"{folder}: no .signoff marker, so the run's start is unknown")
            self.start = 0.0
        else:
            self.start = os.stat(marker).st_mtime
        self.end = os.stat(report_path).st_mtime
        self.report_path = report_path
        self.inputs = self.report.get("inputs", {})
        self.figures = self.report.get("figures", {})

    def verdict_line(self):
        groups = {}
        for name, check in self.report["checks"].items():
            groups.setdefault(check.get("status", "unknown"), []).append(name)
        passed = len(groups.pop("pass", []))
        parts = [f"{passed} passed"]
        for status, label in (("fail", "failed"), ("error", "error"), ("open", "open"), ("n/a", "not applicable")):
            if status in groups:
                parts.append(f"{label}: {', '.join(groups.pop(status))}")
        for status, names in sorted(groups.items()):
            parts.append(f"{status}: {', '.join(names)}")
        return f"SIGNOFF {self.report['verdict']} {self.name}: {'; '.join(parts)}"


# ----------------------------------------------------------------------------
# Files and how each is shown to belong to the layout
# ----------------------------------------------------------------------------

class Collection:
    def __init__(self, build, level_dirs, runs):
        self.build = build
        self.level_dirs = level_dirs
        self.runs = runs
        self.entries = []
        self.errors = []

    # The runs name built files by their path under build/, wherever the
    # build folder lies.
    def relative(self, path):
        inside = os.path.relpath(path, self.build)
        if not inside.startswith(".."):
            return os.path.join("build", inside)
        return os.path.relpath(path, REPO_DIR)

    def read_by_run(self, destination, source, level):
        """A file that the run read, held to the SHA-256 in its report."""
        run = self.runs[level]
        key = self.relative(source)
        if not os.path.exists(source):
            self.errors.append(f"{key}: missing")
            return
        if key not in run.inputs:
            self.errors.append(f"{key}: the {run.name} run did not read it")
            return
        if sha256(source) != run.inputs[key]:
            self.errors.append(f"{key}: differs from the file that the {run.name} run read")
            return
        self.entries.append((destination, source, level, f"read by the {run.name} run, SHA-256 equal"))

    def written_by_run(self, destination, source, level):
        """A file of the run's own folder, written between its start and its report."""
        run = self.runs[level]
        key = self.relative(source)
        if not os.path.exists(source):
            self.errors.append(f"{key}: missing")
            return
        written = os.stat(source).st_mtime
        if not run.start <= written <= run.end:
            self.errors.append(f"{key}: written at {stamp(written)}, outside the {run.name} run "
                               f"({stamp(run.start)} to {stamp(run.end)})")
            return
        self.entries.append((destination, source, level, f"written by the {run.name} run"))

    def newer_than_layout(self, destination, source, level):
        """A view that no run read, made after the final layout."""
        key = self.relative(source)
        if not os.path.exists(source):
            self.errors.append(f"{key}: missing")
            return
        layout = [os.path.join(self.level_dirs[level], name) for name in ("final.odb", "final.def")]
        for path in layout:
            if not os.path.exists(path):
                self.errors.append(f"{self.relative(path)}: missing, so {key} can't be dated")
                return
        newest = max(os.stat(path).st_mtime for path in layout)
        if os.stat(source).st_mtime <= newest:
            self.errors.append(f"{key}: older than the final layout of {level}")
            return
        self.entries.append((destination, source, level, f"newer than the final layout of {level}"))

    def committed(self, destination, source, level):
        """A file of the checkout, as committed."""
        key = self.relative(source)
        tracked = subprocess.run(["git", "ls-files", "--error-unmatch", key], cwd=REPO_DIR,
                                 capture_output=True).returncode == 0
        changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", key], cwd=REPO_DIR).returncode != 0
        if not tracked:
            self.errors.append(f"{key}: not committed")
            return
        if changed:
            self.errors.append(f"{key}: differs from the commit")
            return
        self.entries.append((destination, source, level, "committed"))


# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------

DROP_TEXT = re.compile(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)")


def worst_drop(path, reported_instance):
    """Worst drop in mV and its row of the run's voltage map. Of several
    rows at the worst voltage, the one on the instance that the run's report
    names is taken."""
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        return None
    ground = max(float(row["Voltage"]) for row in rows) < SUPPLY_V / 2
    drops = [(float(row["Voltage"]) if ground else SUPPLY_V - float(row["Voltage"]), row) for row in rows]
    worst = max(drop for drop, row in drops)
    tied = [row for drop, row in drops if drop == worst]
    named = [row for row in tied if row["Instance"] == reported_instance]
    return worst * 1000.0, (named or tied)[0]


def ir_shares(runs, errors):
    """{rail: [(level, power mW, drop mV, row, share limit %)]} from each run."""
    shares = {rail: [] for rail in RAILS}
    for level in LEVELS:
        run = runs[level]
        items = {item["name"]: item for item in run.report["checks"].get("ir", {}).get("items", [])}
        nets = [name.split("/", 1)[1] for name in items if name.startswith("drop/")]
        if not nets:
            errors.append(f"{level}: the run's report has no drop of any rail")
        for net in nets:
            if net not in shares:
                errors.append(f"{level}: the run reports a drop on {net}, which is no rail of the hand-off")
                continue
            match = DROP_TEXT.match(items[f"drop/{net}"].get("text", ""))
            voltages = os.path.join(run.folder, "ir", f"{net}.voltage.csv")
            if not match:
                errors.append(f"{level}: cannot read the drop of {net} in the run's report")
                continue
            if not os.path.exists(voltages):
                errors.append(f"{level}: no voltage map of {net} ({voltages})")
                continue
            found = worst_drop(voltages, match.group(4))
            if found is None:
                errors.append(f"{voltages}: empty")
                continue
            drop_mv, row = found
            reported_pct = float(match.group(1))
            if abs(drop_mv / (SUPPLY_V * 10.0) - reported_pct) > max(1e-3 * reported_pct, 1e-5):
                errors.append(f"{level} {net}: the voltage map gives {drop_mv:.3f} mV, the report "
                              f"{match.group(3)} mV ({reported_pct} %)")
                continue
            shares[net].append((level, run.figures.get("power_mw"), drop_mv, row, float(match.group(2))))
    for rail in RAILS:
        if not any(level == TOP for level, *rest in shares[rail]):
            errors.append(f"{TOP}: no drop of {rail} in its run")
    return shares


def ir_report(rail, shares):
    """Text of one rail's report and whether the sum meets the limit."""
    lines = [f"Static IR drop of {rail} (generated by make handoff, flow/handoff.py)", "",
             f"Supply {SUPPLY_V} V. The drops of both levels add, and their sum at {IR_SCALE} times the",
             f"workload's power must stay within {IR_LIMIT_PCT} % of the supply. Each level's worst point is",
             "given in that level's own coordinates, from the voltage map of its sign-off run.", "",
             f"  {'level':<11} {'power':>8} {'drop':>8} {'drop':>8} {'x 1.25':>8} {'x 1.25':>8}  {'run limit':>9}  place",
             f"  {'':<11} {'mW':>8} {'mV':>8} {'%':>8} {'mV':>8} {'%':>8}  {'%':>9}"]
    total_mv = 0.0
    for level, power, drop_mv, row, limit in shares:
        place = (f"{row['Instance']}/{row['Terminal']} ({float(row['X location']):.2f}, "
                 f"{float(row['Y location']):.2f}) {row['Layer']}")
        power_text = "-" if power is None else f"{power:.2f}"
        lines.append(f"  {level:<11} {power_text:>8} {drop_mv:>8.3f} {drop_mv / (SUPPLY_V * 10):>8.4f} "
                     f"{drop_mv * IR_SCALE:>8.3f} {drop_mv * IR_SCALE / (SUPPLY_V * 10):>8.4f}  {limit:>9}  {place}")
        total_mv += drop_mv
    levels = {level for level, *rest in shares}
    for level in LEVELS:
        if level not in levels:
            lines.append(f"  {level:<11} {'':>8} {'none':>8}   ({level} has no {rail} net)")
    scaled_pct = total_mv * IR_SCALE / (SUPPLY_V * 10)
    verdict = "PASS" if scaled_pct <= IR_LIMIT_PCT else "FAIL"
    lines.append(f"  {'sum':<11} {'':>8} {total_mv:>8.3f} {total_mv / (SUPPLY_V * 10):>8.4f} "
                 f"{total_mv * IR_SCALE:>8.3f} {scaled_pct:>8.4f}  {IR_LIMIT_PCT:>9}  {verdict}")
    return "\n".join(lines) + "\n", verdict, scaled_pct


# ----------------------------------------------------------------------------
# Earlier release
# ----------------------------------------------------------------------------

RELEASE_LINE = re.compile(r"# Hand-off of \S+, release (\S+), ")
RUN_LINE = re.compile(r"# run (\S+): .* report SHA-256 ([0-9a-f]{64})$")


class Earlier:
    """An earlier release's hand-off, by its manifest, with every file that
    the manifest lists held to its SHA-256."""

    def __init__(self, path, errors):
        self.path = path
        self.release = None
        self.files = {}
        self.run_reports = {}
        name = os.path.relpath(path, REPO_DIR)
        try:
            with open(path) as handle:
                lines = handle.read().split("\n")
        except OSError as error:
            errors.append(f"{name}: cannot be read ({error})")
            return
        for number, line in enumerate(lines, 1):
            release = RELEASE_LINE.match(line)
            run = RUN_LINE.match(line)
            fields = line.split("\t")
            if release:
                self.release = release.group(1)
            elif run:
                self.run_reports[run.group(1)] = run.group(2)
            elif not line or line.startswith("# ") or line.startswith("sha256\tfile\t"):
                continue
            elif len(fields) >= 2 and re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                self.files[fields[1]] = fields[0]
            else:
                errors.append(f"{name}:{number}: not a line of a hand-off manifest")
        if self.release is None:
            errors.append(f"{name}: names no release")
        if not self.files:
            errors.append(f"{name}: lists no file")
        folder = os.path.dirname(path)
        for file, digest in sorted(self.files.items()):
            copy = os.path.join(folder, file)
            if not os.path.exists(copy):
                errors.append(f"{os.path.relpath(copy, REPO_DIR)}: missing, though its manifest lists it")
            elif sha256(copy) != digest:
                errors.append(f"{os.path.relpath(copy, REPO_DIR)}: differs from its manifest")

    def status(self, destination, digest):
        if destination not in self.files:
            return "new"
        return "equal" if self.files[destination] == digest else "differs"


def frozen_outline(run):
    """Whether the run's frozen check held the ports, pins and outline."""
    items = {item["name"]: item.get("status") for item in run.report["checks"].get("frozen", {}).get("items", [])}
    return all(items.get(name) == "pass" for name in ("ports", "pins", "outline"))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-build", help="folder that holds the top's layout and views, default: --build")
    parser.add_argument("--top-run", default=TOP, help="the top's sign-off run in BUILD/signoff")
    parser.add_argument("--release", default="1.0")
    parser.add_argument("--compare-manifest", help="MANIFEST.tsv of an earlier release's hand-off")
    parser.add_argument("--out", default="build/handoff")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    out_dir = os.path.abspath(arguments.out)

    # The partition always comes from the main build. An ECO's build tree
    # links to it, but the top's run names its views under build/acq_sweep.
    level_dirs = {PARTITION: os.path.join(build, PARTITION),
                  TOP: os.path.join(os.path.abspath(arguments.top_build or build), TOP)}
    run_names = {PARTITION: PARTITION, TOP: arguments.top_run}

    errors = []
    runs = {level: Run(level, os.path.join(build, "signoff", run_names[level]), errors) for level in LEVELS}
    earlier = Earlier(os.path.abspath(arguments.compare_manifest), errors) if arguments.compare_manifest else None
    if any(run.report is None for run in runs.values()):
        return fail(errors, out_dir)
    collection = Collection(build, level_dirs, runs)

    # Layouts, by the DEF that each run read
    for level in LEVELS:
        def_path = os.path.join(level_dirs[level], "final.def")
        key = collection.relative(def_path)
        if not os.path.exists(def_path):
            errors.append(f"{key}: missing")
        elif runs[level].inputs.get(key) != sha256(def_path):
            errors.append(f"{key}: not the layout that the {runs[level].name} run signed off")

    # The partition's run, as the top's run took it
    partition_report = collection.relative(runs[PARTITION].report_path)
    levels = {item["name"]: item.get("text", "")
              for item in runs[TOP].report["checks"].get("levels", {}).get("items", [])}
    if not levels.get(PARTITION, "").startswith(f"{partition_report} "):
        errors.append(f"{collection.relative(runs[TOP].report_path)}: its levels check did not take {partition_report}")

    # GDS, netlists and parasitics of each level
    for level in LEVELS:
        run_dir = runs[level].folder
        collection.read_by_run(f"gds/{level}.gds", os.path.join(level_dirs[level], "final.gds"), level)
        collection.written_by_run(f"netlist/{level}.v", os.path.join(run_dir, "layout", "final.v"), level)
        collection.written_by_run(f"netlist/{level}.pg.v", os.path.join(run_dir, "layout", "final.pg.v"), level)
        corners = sorted(name for name in os.listdir(os.path.join(run_dir, "timing", MODES[0]))) \
            if os.path.isdir(os.path.join(run_dir, "timing", MODES[0])) else []
        if not corners:
            errors.append(f"{runs[level].name}: the run timed no corner of {MODES[0]}")
        for corner in corners:
            collection.written_by_run(f"spef/{level}_{corner}.spef",
                                      os.path.join(run_dir, "parasitics", f"{corner}.spef"), level)

    # Abstracts and timing views: the partition's as the top's run read them
    views = os.path.join(level_dirs[PARTITION], "views")
    collection.read_by_run(f"lef/{PARTITION}.lef", os.path.join(views, f"{PARTITION}.lef"), TOP)
    for corner in VIEW_CORNERS:
        collection.read_by_run(f"lib/{PARTITION}_{corner}.lib", os.path.join(views, f"{PARTITION}_{corner}.lib"), TOP)
    views = os.path.join(level_dirs[TOP], "views")
    collection.newer_than_layout(f"lef/{TOP}.lef", os.path.join(views, f"{TOP}.lef"), TOP)
    for corner in VIEW_CORNERS:
        collection.newer_than_layout(f"lib/{TOP}_{corner}.lib", os.path.join(views, f"{TOP}_{corner}.lib"), TOP)

    # SDC of each mode, from the constraints that the top's run read
    for mode in MODES:
        constraints = f"constraints/{TOP}_{mode}.sdc"
        if runs[TOP].inputs.get(constraints) != sha256(os.path.join(REPO_DIR, constraints)):
            errors.append(f"{constraints}: not the constraints that the {runs[TOP].name} run signed off")
        sdc = os.path.join(views, f"{TOP}_{mode}.sdc")
        collection.newer_than_layout(f"sdc/{TOP}_{mode}.sdc", sdc, TOP)
        if os.path.exists(sdc):
            errors += sdc_faults(sdc)

    # Power intent of the final netlist (make hilsar_acq-upf) and of the RTL,
    # and the runs' own reports
    collection.newer_than_layout(f"upf/{TOP}.upf", os.path.join(level_dirs[TOP], f"{TOP}.upf"), TOP)
    collection.committed(f"upf/{TOP}_rtl.upf", os.path.join(REPO_DIR, RTL_UPF), TOP)
    for level in LEVELS:
        collection.entries.append((f"signoff/{level}_report.json", runs[level].report_path, level,
                                   f"report of the {runs[level].name} run"))
    shares = ir_shares(runs, errors)
    for level in LEVELS:
        for rail, entries in shares.items():
            if any(entry[0] == level for entry in entries):
                for suffix in ("voltage.csv", "log"):
                    collection.written_by_run(f"ir/{level}_{rail}.{suffix}",
                                              os.path.join(runs[level].folder, "ir", f"{rail}.{suffix}"), level)

    errors += collection.errors
    if errors:
        return fail(errors, out_dir)

    # ------------------------------------------------------------------------
    # Copy and describe
    # ------------------------------------------------------------------------

    staging = out_dir + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    for destination, source, level, check in collection.entries:
        os.makedirs(os.path.join(staging, os.path.dirname(destination)), exist_ok=True)
        shutil.copy2(source, os.path.join(staging, destination))

    ir_lines = []
    for rail in RAILS:
        text, verdict, scaled_pct = ir_report(rail, shares[rail])
        destination = f"ir/{rail}.txt"
        with open(os.path.join(staging, destination), "w") as handle:
            handle.write(text)
        collection.entries.append((destination, None, TOP, "made here from the voltage maps"))
        ir_lines.append(f"  {rail:<7} {scaled_pct:.4f} % at {IR_SCALE} times the workload's power "
                        f"(limit {IR_LIMIT_PCT} %), {verdict}")

    # Against the earlier release, by SHA-256
    digests = {destination: sha256(os.path.join(staging, destination))
               for destination, source, level, check in collection.entries}
    comparison = None
    if earlier:
        comparison = {destination: earlier.status(destination, digest) for destination, digest in digests.items()}
        for destination, source, level, check in collection.entries:
            same_run = earlier.run_reports.get(level) == sha256(runs[level].report_path)
            if source and same_run and comparison[destination] != "equal":
                errors.append(f"{destination}: {comparison[destination]} against release {earlier.release}, "
                              f"though both come from the same {runs[level].name} run")
        if frozen_outline(runs[TOP]) and comparison.get(f"lef/{TOP}.lef") != "equal":
            errors.append(f"lef/{TOP}.lef: differs from release {earlier.release}, though the "
                          f"{runs[TOP].name} run holds ports, pins and outline frozen")
        if errors:
            shutil.rmtree(staging, ignore_errors=True)
            return fail(errors, out_dir)

    commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=REPO_DIR, capture_output=True, text=True).stdout.strip()
    modified = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=REPO_DIR,
                              capture_output=True, text=True).stdout.split("\n")
    modified = [line[3:] for line in modified if line.strip()]
    commit_text = commit + (f" with {len(modified)} modified" if modified else ", as committed")

    summary = summary_text(runs, arguments.release, commit_text, modified, ir_lines, len(collection.entries) + 3,
                           earlier, comparison)
    with open(os.path.join(staging, "summary.txt"), "w") as handle:
        handle.write(summary)
    collection.entries.append(("summary.txt", None, TOP, "made here"))
    digests["summary.txt"] = sha256(os.path.join(staging, "summary.txt"))
    if earlier:
        comparison["summary.txt"] = earlier.status("summary.txt", digests["summary.txt"])

    manifest = [f"# Hand-off of {TOP}, release {arguments.release}, at commit {commit_text}"]
    for level in LEVELS:
        run = runs[level]
        manifest.append(f"# run {level}: {collection.relative(run.folder)}, {stamp(run.start)} to {stamp(run.end)} UTC, "
                        f"verdict {run.report['verdict']}, report SHA-256 {sha256(run.report_path)}")
    columns = ["sha256", "file", "run", "source", "belongs"]
    if earlier:
        manifest.append(f"# compared with release {earlier.release}: {os.path.relpath(earlier.path, REPO_DIR)}")
        columns.append(f"release {earlier.release}")
    manifest.append("\t".join(columns))
    checksums = []
    for destination, source, level, check in sorted(collection.entries):
        digest = digests[destination]
        source_text = collection.relative(source) if source else "-"
        row = [digest, destination, level, source_text, check]
        if earlier:
            row.append(comparison[destination])
        manifest.append("\t".join(row))
        checksums.append(f"{digest}  {destination}")
    with open(os.path.join(staging, "MANIFEST.tsv"), "w") as handle:
        handle.write("\n".join(manifest) + "\n")
    with open(os.path.join(staging, "MANIFEST.sha256"), "w") as handle:
        handle.write("\n".join(checksums) + "\n")

    shutil.rmtree(out_dir, ignore_errors=True)
    os.rename(staging, out_dir)
    print(summary, end="")
    print(f"Wrote {len(collection.entries) + 2} files to {os.path.relpath(out_dir, REPO_DIR)}")
    return 0


def summary_text(runs, release, commit_text, modified, ir_lines, file_count, earlier, comparison):
    lines = [f"Hand-off of {TOP} with {PARTITION}, release {release} (generated by flow/handoff.py)", "",
             f"Commit   {commit_text}",
             f"Files    {file_count}, with their SHA-256 and origin in MANIFEST.tsv", ""]
    lines.append("Sign-off runs")
    for level in LEVELS:
        run = runs[level]
        lines.append(f"  {level:<11} {os.path.relpath(run.folder, REPO_DIR)}, {stamp(run.start)} to {stamp(run.end)} UTC")
        lines.append(f"    {run.verdict_line()}")
        for name, check in run.report["checks"].items():
            if check.get("status") in ("pass", "n/a"):
                continue
            for item in check.get("items", []):
                if item.get("status") != "pass":
                    text = item.get("text", "").split("; see ")[0]
                    lines.append(f"    {check['status']} {name}/{item['name']}: {text}")
    lines.append("")

    # A run without rows of its own is held to its level's, which are the
    # figures of the release before it.
    with open(os.path.join(REPO_DIR, "runs", "signoff.csv"), newline="") as handle:
        rows = list(csv.DictReader(handle))
    lines.append("Figures of runs/signoff.csv")
    lines.append(f"  {'level':<11} {'figure':<34} {'recorded':>12} {'this run':>12}")
    for level in LEVELS:
        run = runs[level]
        recorded = [row for row in rows if row["name"] == run.name] or [row for row in rows if row["name"] == level]
        for row in recorded:
            value = run.figures.get(row["figure"])
            value_text = "missing" if value is None else f"{value:.6g}"
            lines.append(f"  {row['name']:<11} {row['figure']:<34} {float(row['value']):>12.6g} {value_text:>12}")
    lines.append("")

    lines.append("Static IR drop, both levels added (ir/RAIL.txt)")
    lines += ir_lines
    lines.append("")

    if earlier:
        lines.append(f"Files against release {earlier.release} by SHA-256 ({os.path.relpath(earlier.path, REPO_DIR)}), "
                     "this summary aside")
        for status in ("equal", "differs", "new"):
            names = sorted(name for name, found in comparison.items() if found == status)
            if names:
                lines.append(f"  {status} ({len(names)})")
                lines += [f"    {name}" for name in names]
        dropped = sorted(set(earlier.files) - set(comparison) - {"summary.txt"})
        if dropped:
            lines.append(f"  not in release {release} ({len(dropped)})")
            lines += [f"    {name}" for name in dropped]
        lines.append("")

    # Sources of the runs that this checkout no longer holds as they were
    changed = []
    for level in LEVELS:
        for key, digest in sorted(runs[level].inputs.items()):
            if key.startswith("build/"):
                continue
            path = os.path.join(REPO_DIR, key)
            if not os.path.exists(path):
                changed.append(f"  {level:<11} {key} (no longer in the checkout)")
            elif sha256(path) != digest:
                changed.append(f"  {level:<11} {key} (changed since the run)")
    if changed:
        lines.append("Sources of the runs that differ from this checkout")
        lines += changed
    else:
        lines.append("Every source that the runs read is as in this checkout.")
    if modified:
        lines.append("")
        lines.append("Files of the checkout modified since the commit")
        lines += [f"  {name}" for name in modified]
    return "\n".join(lines) + "\n"


def fail(errors, out_dir):
    # A hand-off folder of an earlier build would no longer match.
    shutil.rmtree(out_dir, ignore_errors=True)
    print("Hand-off stopped:", file=sys.stderr)
    for error in errors:
        print(f"  {error}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
