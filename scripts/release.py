#!/usr/bin/env python3
"""Release run: every stage from a clean checkout, with one record of the results."""

import argparse
import concurrent.futures
import datetime
import hashlib
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the pins of a release stay those of release 1.0 (commit 8d0915e): its LPF pin, I/O standard and
# bank lines and its pin table, compared with the released tree
PIN_BASE = "8d0915e"
PIN_LINES = re.compile(r"^\s*(LOCATE|IOBUF|SYSCONFIG|BANK)\b")

# stages after CI, side by side; a stage in FOLLOWS starts when the stage that it names ends,
# to keep the machine's load down
PARALLEL = [
    ("full", ["make", "full"]),
    ("netlist", ["make", "netlist"]),
    ("rate", ["make", "rate"]),
]
FOLLOWS = {"netlist": [("ooc", ["make", "ooc-all"]), ("seeds", ["make", "seeds"])]}

# report excerpts for the record, each stage's own summary files
EXCERPTS = {
    "ci": [],
    "full": ["pnr/summary.md", "pnr/crossings.md", "flash/layout.md", "coverage/coverage.md"],
    "netlist": ["netlist/summary.md"],
    "rate": ["rate/rate_summary.md"],
    "ooc": ["ooc/summary.md"],
    "seeds": ["seeds/summary.md"],
}


def git(*arguments):
    return subprocess.run(["git"] + list(arguments), cwd=ROOT, capture_output=True, text=True).stdout.strip()


def pin_diff():
    """Differences of the pin lines and the pin table from the release that set the pins."""
    if subprocess.run(["git", "cat-file", "-e", PIN_BASE + "^{commit}"], cwd=ROOT).returncode != 0:
        return None, ["commit %s of the pin release is not in this clone" % PIN_BASE]
    found = []
    for path, keep in (("constraints/rxp_top.lpf", PIN_LINES.match), ("doc/board_pins.rst", lambda line: True)):
        old = [line for line in git("show", "%s:%s" % (PIN_BASE, path)).splitlines() if keep(line)]
        new_path = os.path.join(ROOT, path)
        new = [line for line in open(new_path).read().splitlines() if keep(line)] if os.path.isfile(new_path) else []
        if not old or not new:
            return None, ["%s has no pin lines at %s or in the tree" % (path, PIN_BASE)]
        found += ["%s: - %s" % (path, line) for line in old if line not in new]
        found += ["%s: + %s" % (path, line) for line in new if line not in old]
        if len(old) != len(new):
            found.append("%s: %d pin lines at %s, %d now" % (path, len(old), PIN_BASE, len(new)))
    return found, []


def tool_versions():
    versions = []
    for command in (["yosys", "-V"], ["nextpnr-ecp5", "--version"], ["verilator", "--version"],
                    ["iverilog", "-V"], ["python3", "--version"]):
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=60)
            text = (result.stdout or result.stderr).strip().splitlines()
            versions.append("%s: %s" % (command[0], text[0] if text else "no output"))
        except (OSError, subprocess.TimeoutExpired) as error:
            versions.append("%s: not run (%s)" % (command[0], error))
    return versions


def run_stage(name, command, log_dir):
    log = os.path.join(log_dir, "%s.log" % name)
    print("release: %s started: %s" % (name, " ".join(command)), flush=True)
    start = time.time()
    with open(log, "w") as handle:
        code = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    print("release: %s finished, exit %d, %.0f s" % (name, code, seconds), flush=True)
    return name, code, seconds, log


def tail(path, count):
    if not os.path.isfile(path):
        return ["(no log)"]
    return open(path, errors="replace").read().splitlines()[-count:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--allow-dirty", action="store_true", help="record a tree with changes, for a rehearsal")
    args = parser.parse_args()

    build = os.path.join(ROOT, args.build)
    log_dir = os.path.join(build, "release")
    commit = git("rev-parse", "HEAD")
    changes = git("status", "--porcelain", "--untracked-files=no")
    problems = []
    if changes:
        problems.append("the tree has uncommitted changes")
    present = [name for name in os.listdir(build) if name != "release"] if os.path.isdir(build) else []
    if present:
        problems.append("the build folder was not empty at the start (%s)" % ", ".join(sorted(present)[:6]))
    if problems and not args.allow_dirty:
        sys.exit("release: refused, %s" % "; ".join(problems))
    os.makedirs(log_dir, exist_ok=True)
    started = datetime.datetime.now(datetime.timezone.utc)
    print("release: commit %s, started %s" % (commit, started.strftime("%Y-%m-%d %H:%M UTC")), flush=True)

    results = {}
    name, code, seconds, log = run_stage("ci", ["make", "-j4", "ci"], log_dir)
    results[name] = (code, seconds, log)

    # the later stages run even when CI fails, so the record shows every stage
    def chain(stage, command):
        outcome = [run_stage(stage, command, log_dir)]
        for follower, follower_command in FOLLOWS.get(stage, []):
            outcome.append(run_stage(follower, follower_command, log_dir))
        return outcome

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(PARALLEL)) as pool:
        futures = [pool.submit(chain, stage, command) for stage, command in PARALLEL]
        for future in concurrent.futures.as_completed(futures):
            for name, code, seconds, log in future.result():
                results[name] = (code, seconds, log)

    # the pins against the release that set them
    pins, pin_problems = pin_diff()
    problems += pin_problems
    if pins:
        problems.append("%d pin lines differ from %s" % (len(pins), PIN_BASE))

    # bitstream identity
    identity = []
    for name in ("golden.bit", "update.bit", "rxp_flash.bin"):
        path = os.path.join(build, "flash", name)
        if os.path.isfile(path):
            data = open(path, "rb").read()
            identity.append("%s, %d bytes, SHA-256 %s" % (name, len(data), hashlib.sha256(data).hexdigest()))
        else:
            identity.append("%s missing" % name)

    finished = datetime.datetime.now(datetime.timezone.utc)
    lines = ["# Release run", "",
             "| Item | Value |", "|---|---|",
             "| Commit | %s |" % commit,
             "| Tree | %s |" % ("clean" if not changes else "with changes (rehearsal)"),
             "| Build folder at start | %s |" % ("empty" if not present else "not empty"),
             "| Started | %s |" % started.strftime("%Y-%m-%d %H:%M UTC"),
             "| Finished | %s |" % finished.strftime("%Y-%m-%d %H:%M UTC"),
             "| Images | %s |" % "<br>".join(identity), ""]
    lines += ["Pin lines of constraints/rxp_top.lpf (LOCATE, IOBUF, SYSCONFIG, BANK) and doc/board_pins.rst "
              "against commit %s (release 1.0):" % PIN_BASE, ""]
    if pins is None:
        lines += ["not compared: %s" % "; ".join(pin_problems), ""]
    else:
        lines += ["```"] + (pins or ["(no difference)"]) + ["```", ""]
    lines += ["Tools:", ""] + ["- %s" % version for version in tool_versions()] + [""]
    lines += ["| Stage | Result | Minutes |", "|---|---|---|"]
    order = ["ci"] + [stage for stage, _ in PARALLEL] + [stage for followers in FOLLOWS.values()
                                                         for stage, _ in followers]
    for stage in order:
        if stage not in results:
            lines.append("| %s | not run | |" % stage)
            continue
        code, seconds, _ = results[stage]
        lines.append("| %s | %s | %.1f |" % (stage, "pass" if code == 0 else "FAIL (exit %d)" % code, seconds / 60))
    lines.append("")
    for stage in order:
        if stage not in results:
            continue
        lines += ["## %s" % stage, ""]
        for excerpt in EXCERPTS.get(stage, []):
            path = os.path.join(build, excerpt)
            lines += ["%s:" % excerpt, ""]
            lines += open(path).read().rstrip().splitlines() if os.path.isfile(path) else ["(missing)"]
            lines.append("")
        lines += ["Last lines of the stage log:", "", "```"] + tail(results[stage][2], 12) + ["```", ""]
    record = os.path.join(log_dir, "record.md")
    open(record, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    failed = [stage for stage in order if stage not in results or results[stage][0] != 0]
    if failed or problems:
        sys.exit("release: FAIL, %s" % ", ".join(failed + problems))
    print("release: PASS, record in %s" % os.path.relpath(record, ROOT))


if __name__ == "__main__":
    main()
