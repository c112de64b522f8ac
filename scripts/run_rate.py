#!/usr/bin/env python3
"""Build the optimized testbench and run the full-rate tests, with a table of their figures."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from run_tests import ROOT, read_list, sources  # noqa: E402

NUMBER = r"(-?[0-9.]+)"

# figures that every run must report, each with its pattern in the log
PORT_FIGURES = {
    "offered": r"rate: port {p} payload offered %s Gb/s" % NUMBER,
    "delivered": r"rate: port {p} payload offered [0-9.]+ Gb/s delivered %s Gb/s" % NUMBER,
    "line busy": r"rate: port {p} packer line interface busy %s %%" % NUMBER,
    "line stalled": r"rate: port {p} packer .* stalled by egress %s %%" % NUMBER,
    "pause window": r"rate: port {p} pause %s %% of the window" % NUMBER,
    "pause us": r"rate: port {p} pause .*, [0-9.-]+ %% of the run \(%s us\)" % NUMBER,
    "pause window us": r"rate: port {p} pause [0-9.-]+ %% of the window \(%s us\)" % NUMBER,
    "pause counter us": r"rate: port {p} pause counter %s us" % NUMBER,
    "line closes": r"rate: port {p} line closes %s a us" % NUMBER,
    "drops admission": r"rate: port {p} drops admission %s" % NUMBER,
    "drops packer": r"rate: port {p} drops .* packer %s" % NUMBER,
    "drops ingress": r"rate: port {p} drops .* ingress room %s" % NUMBER,
    "drops engine": r"rate: port {p} drops .* engine %s" % NUMBER,
    "tails": r"rate: port {p} accepted [0-9]+ packets, flushed tails %s" % NUMBER,
    "packet FIFO": r"rate: port {p} fill packet FIFO %s of" % NUMBER,
    "descriptors": r"rate: port {p} fill .* descriptors %s of" % NUMBER,
    "line FIFO": r"rate: port {p} fill .* line FIFO %s of" % NUMBER,
    "completion events": r"rate: port {p} fill .* completion events %s of" % NUMBER,
}

LINK_FIGURES = {
    "window us": r"rate: window [0-9.]+ to [0-9.]+ us, %s us" % NUMBER,
    "egress load": r"rate: egress load %s %%" % NUMBER,
    "trailers": r"rate: egress load .* trailers %s %%" % NUMBER,
    "completion FIFO": r"rate: fill completion line FIFO %s of" % NUMBER,
    "replay buffer": r"rate: fill .* replay buffer %s of" % NUMBER,
    "link packets": r"rate: fill .* link packets %s of" % NUMBER,
    "replays": r"rate: fill .* replays %s" % NUMBER,
    "interrupts": r"rate: interrupts %s a us" % NUMBER,
}

# figures of a latency run, which replace the rate figures
LATENCY_FIGURES = {
    "line median": r"latency: last word to completion line median %s us" % NUMBER,
    "line most": r"latency: last word to completion line median [0-9.-]+ us most %s us" % NUMBER,
    "interrupt median": r"latency: last word to interrupt median %s us" % NUMBER,
    "interrupt most": r"latency: last word to interrupt median [0-9.-]+ us most %s us" % NUMBER,
    "share median": r"latency: writer share median %s us" % NUMBER,
    "share most": r"latency: writer share median [0-9.-]+ us most %s us" % NUMBER,
    "share bar": r"latency: writer share .*, bar %s us" % NUMBER,
}

# padded lines against the budget and the oldest completion against its bound, where a run prints them
BUDGET_FIGURES = {
    "padded": r"rate: padded lines %s a us on both ports" % NUMBER,
    "budget": r"rate: padded lines [0-9.]+ a us on both ports, budget %s a us" % NUMBER,
    "age": r"rate: oldest completion age %s us" % NUMBER,
    "age bound": r"rate: oldest completion age [0-9.]+ us, bound %s us" % NUMBER,
}


def build(build_dir, jobs):
    binary = os.path.join(build_dir, "obj", "rxp_tb")
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Itb/top", "--top-module", "rxp_tb",
               "-Mdir", os.path.join(build_dir, "obj"), "-o", "rxp_tb", "--output-split", "20000",
               "-CFLAGS", "-O2"] + sources()
    print("run_rate: building the optimized testbench in %s" % build_dir, flush=True)
    start = time.time()
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        subprocess.run(["tail", "-n", "30", os.path.join(build_dir, "build.log")])
        sys.exit("run_rate: the testbench did not build")
    print("run_rate: built in %.0f s" % (time.time() - start), flush=True)
    return binary


def run(binary, build_dir, name, options, timeout):
    log = os.path.join(build_dir, "%s.log" % name)
    # a run may name the test that it runs with test=, so one test can run with other settings
    test = name
    for option in options:
        if option.startswith("test="):
            test = option[5:]
    arguments = [binary, "+test=%s" % test] + ["+" + option for option in options if not option.startswith("test=")]
    print("run_rate: %s started" % name, flush=True)
    start = time.time()
    try:
        with open(log, "w") as handle:
            code = subprocess.run(arguments, cwd=build_dir, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = "time-out after %d s" % timeout
    return name, code, time.time() - start, log


def parse(log):
    """Return the figures, the failed checks and the problems found in one log."""
    text = open(log, errors="replace").read() if os.path.isfile(log) else ""
    figures = {}
    problems = []
    latency = "latency: " in text
    for port in (0, 1) if not latency else ():
        for key, pattern in PORT_FIGURES.items():
            found = re.findall(pattern.format(p=port), text)
            if found:
                figures[(key, port)] = float(found[-1])
            else:
                problems.append("port %d %s cannot be read" % (port, key))
    for key, pattern in (LINK_FIGURES if not latency else LATENCY_FIGURES).items():
        found = re.findall(pattern, text)
        if found:
            figures[(key, None)] = float(found[-1])
        else:
            problems.append("%s cannot be read" % key)
    for key, pattern in BUDGET_FIGURES.items():
        found = re.findall(pattern, text)
        if found:
            figures[(key, None)] = float(found[-1])
    # a port that paused in the window must show it in its own pause counter
    for port in (0, 1):
        if figures.get(("pause window us", port), 0.0) > 0.0 and figures.get(("pause counter us", port)) == 0.0:
            problems.append("port %d paused %.1f us and its pause counter did not move"
                            % (port, figures[("pause window us", port)]))
    failed_checks = re.findall(r"check (.+?)\s+FAILED", text)
    closing = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.MULTILINE)
    if not closing:
        problems.append("no closing line")
    elif int(closing[-1][1]) != 0 and not failed_checks:
        problems.append("%s checks failed" % closing[-1][1])
    errors = re.findall(r"ERROR (.*)", text)
    return figures, failed_checks, problems, errors


def table(results):
    lines = ["| Run | Port | Offered Gb/s | Delivered Gb/s | Egress load % | Line busy % | Pause us |"
             " Pause us, window | Pause counter us, window | Drops | Interrupts a us | Line closes a us |"
             " Packet FIFO words | Line FIFO frames | Events | Replay words | Verdict |",
             "|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|"]
    for name, figures, verdict in results:
        if ("share median", None) in figures:
            continue
        for port in (0, 1):
            def value(key, scope=port, form="%.0f"):
                return form % figures[(key, scope)] if (key, scope) in figures else "unread"
            drop_keys = [(key, port) for key in ("drops admission", "drops packer", "drops ingress", "drops engine")]
            drops = "%d" % sum(figures[key] for key in drop_keys) if all(key in figures for key in drop_keys) \
                else "unread"
            lines.append("| %s | %d | %s | %s | %s | %s | %s | %s | %s | %s | %s | %s | %s | %s | %s | %s | %s |" % (
                name, port, value("offered", form="%.4f"), value("delivered", form="%.4f"),
                value("egress load", None, "%.1f"), value("line busy", form="%.1f"), value("pause us", form="%.1f"),
                value("pause window us", form="%.1f"), value("pause counter us", form="%.1f"),
                drops, value("interrupts", None, "%.3f"), value("line closes", form="%.3f"), value("packet FIFO"),
                value("line FIFO"), value("completion events"), value("replay buffer", None), verdict))
    return "\n".join(lines)


def latency_table(results):
    lines = ["| Run | Last word to line, median us | Most us | Last word to interrupt, median us | Most us |"
             " Writer share, median us | Most us | Bar us | Verdict |",
             "|---|---|---|---|---|---|---|---|---|"]
    for name, figures, verdict in results:
        if ("share median", None) not in figures:
            continue
        values = [figures.get((key, None)) for key in LATENCY_FIGURES]
        lines.append("| %s | %s | %s |" % (name, " | ".join("unread" if value is None else "%.2f" % value
                                                            for value in values), verdict))
    return "\n".join(lines) if len(lines) > 2 else ""


def budget_table(results):
    lines = ["| Run | Padded lines a us | Budget a us | Oldest completion us | Bound us | Verdict |",
             "|---|---|---|---|---|---|"]
    for name, figures, verdict in results:
        if ("padded", None) not in figures:
            continue
        values = [figures.get((key, None)) for key in BUDGET_FIGURES]
        lines.append("| %s | %s | %s |" % (name, " | ".join("unread" if value is None else "%.3f" % value
                                                            for value in values), verdict))
    return "\n".join(lines) if len(lines) > 2 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/rate")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--build-jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--tests", help="comma-separated names, run only these from tests/rate.list")
    parser.add_argument("--extra", default="", help="plusargs added to every run, without the plus")
    parser.add_argument("--no-build", action="store_true", help="run the testbench already built in the build folder")
    parser.add_argument("--logs-only", action="store_true", help="judge the logs already in the build folder")
    args = parser.parse_args()

    tests = read_list(os.path.join(ROOT, "tests", "rate.list"))
    if args.tests:
        wanted = args.tests.split(",")
        missing = [name for name in wanted if name not in [test for test, _ in tests]]
        if missing:
            sys.exit("run_rate: not on the rate list: %s" % " ".join(missing))
        tests = [(name, options) for name, options in tests if name in wanted]
    # a run listed in tests/known_failures.list that fails is a known miss, and one that passes is
    # reported as an unexpected pass, which fails the stage until the list is brought up to date
    expected = {name: " ".join(options) for name, options in
                read_list(os.path.join(ROOT, "tests", "known_failures.list"))
                if name in [test for test, _ in tests]}
    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)

    # run the tests side by side, --jobs at a time
    runs = {}
    if args.logs_only:
        for name, _ in tests:
            runs[name] = (0, 0.0, os.path.join(build_dir, "%s.log" % name))
    else:
        binary = os.path.join(build_dir, "obj", "rxp_tb")
        if not args.no_build:
            binary = build(build_dir, args.build_jobs)
        elif not os.path.isfile(binary):
            sys.exit("run_rate: no testbench in %s" % build_dir)
        extra = args.extra.split()
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            futures = [pool.submit(run, binary, build_dir, name, options + extra, args.timeout)
                       for name, options in tests]
            for future in concurrent.futures.as_completed(futures):
                name, code, seconds, log = future.result()
                print("run_rate: %s finished, exit %s, %.0f s" % (name, code, seconds), flush=True)
                runs[name] = (code, seconds, log)

    # judge each run from its log
    results = []
    failures = 0
    for name, _ in tests:
        code, seconds, log = runs[name]
        figures, failed_checks, problems, errors = parse(log)
        if code != 0:
            problems.append("exit %s" % code)
        verdict = "pass" if not problems and not failed_checks else "FAIL"
        # a known miss must still have run to its end and reported every figure
        ran = not any("cannot be read" in problem or problem == "no closing line" for problem in problems) \
            and not str(code).startswith("time-out")
        if name in expected:
            verdict = "UNEXPECTED PASS" if verdict == "pass" else ("known miss" if ran else "FAIL")
        failures += verdict not in ("pass", "known miss")
        print("run %-20s %s, %.0f s" % (name, verdict, seconds))
        for check in failed_checks:
            print("  check failed: %s" % check)
        for problem in problems:
            print("  %s" % problem)
        for error in errors[:8]:
            print("  error: %s" % error)
        results.append((name, figures, verdict))

    summary = "\n\n".join(part for part in (table(results), latency_table(results), budget_table(results)) if part)
    print(summary)
    with open(os.path.join(build_dir, "rate_summary.md"), "w") as handle:
        handle.write(summary + "\n")
    known = [name for name, _, verdict in results if verdict == "known miss"]
    for name in known:
        print("run_rate: %s is a known miss: %s" % (name, expected[name]))
    print("%d runs passed, %d known misses, %d failed" % (len(results) - failures - len(known), len(known), failures))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
