#!/usr/bin/env python3
"""Build the top-level testbench and run a list of tests, each in its own process."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def sources():
    rtl = [os.path.join("rtl", "common", "rxp_pkg.sv")]
    for folder in sorted(os.listdir(os.path.join(ROOT, "rtl"))):
        for name in sorted(os.listdir(os.path.join(ROOT, "rtl", folder))):
            path = os.path.join("rtl", folder, name)
            if name.endswith(".sv") and path not in rtl:
                rtl.append(path)
    bench = ["tb/top/rxp_tb_pkg.sv", "tb/top/rxp_packet_engine.sv", "tb/top/rxp_bridge.sv",
             "tb/top/rxp_flash_model.sv", "tb/top/rxp_tb.sv"]
    return rtl + ["sim/prims/rxp_prims.sv"] + bench


def build(build_dir, coverage, jobs):
    binary = os.path.join(build_dir, "obj", "rxp_tb")
    # Modules are kept apart with -fno-inline. Inlined, a flop that drives an output port into part
    # of a vector (link_ready[port]) becomes a temporary that starts at 0, whatever
    # +verilator+rand+reset asks, so a random start would miss it.
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-fno-inline", "-Itb/top", "--top-module", "rxp_tb",
               "-Mdir", os.path.join(build_dir, "obj"), "-o", "rxp_tb", "--output-split", "20000",
               "-CFLAGS", "-O1"] + (["--coverage-line"] if coverage else []) + sources()
    print("run_tests: building the testbench", flush=True)
    start = time.time()
    with open(os.path.join(build_dir, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        subprocess.run(["tail", "-n", "30", os.path.join(build_dir, "build.log")])
        sys.exit("run_tests: the testbench did not build")
    print("run_tests: built in %.0f s" % (time.time() - start), flush=True)
    return binary


def read_list(path):
    tests = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split()
        name, options = fields[0], fields[1:]
        tests.append((name, options))
    return tests


def run_one(binary, build_dir, name, options, timeout, coverage, seed=None):
    log = os.path.join(build_dir, "%s.log" % name)
    expect_fail = "expect=fail" in options
    plusargs = ["+" + option for option in options if option != "expect=fail"]
    # a seed on the command line replaces the default seed; a seed in the list stays
    if seed is not None and not any(option.startswith("seed=") for option in options):
        plusargs.append("+seed=%d" % seed)
    arguments = [binary, "+test=%s" % name] + plusargs
    if coverage:
        arguments.append("+verilator+coverage+file+%s.dat" % name)
    environment = dict(os.environ)
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(arguments, cwd=build_dir, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=environment)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    text = open(log, errors="replace").read()
    closing = re.findall(r"^(\d+) passed, (\d+) failed$", text, re.MULTILINE)
    if code == "time-out":
        verdict, detail = False, "time-out after %d s" % timeout
    elif not closing:
        verdict, detail = False, "no closing line (exit %s)" % code
    else:
        passed, failed = map(int, closing[-1])
        verdict = failed == 0 and passed > 0 and code == 0
        detail = "%d checks passed, %d failed" % (passed, failed)
        if expect_fail:
            verdict = failed > 0
            detail += ", expected to fail"
    return name, verdict, detail, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="ci", help="tests/<list>.list")
    parser.add_argument("--build", default="build/tb")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--coverage", action="store_true")
    parser.add_argument("--build-jobs", type=int, default=8)
    parser.add_argument("--tests", help="comma-separated names, run only these from the list")
    parser.add_argument("--seed", type=int, help="simulation seed for every test that does not name its own")
    parser.add_argument("--no-build", action="store_true", help="run the testbench already built in the build folder")
    parser.add_argument("--markdown", help="write the results as a table to this file")
    args = parser.parse_args()

    list_path = os.path.join(ROOT, "tests", args.list + ".list")
    tests = read_list(list_path)
    if args.tests:
        wanted = args.tests.split(",")
        missing = [name for name in wanted if name not in [test for test, _ in tests]]
        if missing:
            sys.exit("run_tests: not on the %s list: %s" % (args.list, " ".join(missing)))
        tests = [(name, options) for name, options in tests if name in wanted]
    # a known miss names its test, then seed=N where it fails on one seed only, then its cause
    expected = {}
    for name, options in read_list(os.path.join(ROOT, "tests", "known_failures.list")):
        if options and options[0].startswith("seed="):
            if int(options[0][5:]) != (args.seed if args.seed is not None else 1):
                continue
            options = options[1:]
        expected[name] = " ".join(options)
    build_dir = os.path.abspath(args.build)
    os.makedirs(build_dir, exist_ok=True)
    binary = os.path.join(build_dir, "obj", "rxp_tb")
    if not args.no_build:
        binary = build(build_dir, args.coverage, args.build_jobs)
    elif not os.path.isfile(binary):
        sys.exit("run_tests: no testbench in %s" % build_dir)
    print("run_tests: %d tests from %s, seed %s" % (len(tests), args.list,
                                                   args.seed if args.seed is not None else "of each test (1 by default)"),
          flush=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, binary, build_dir, name, options, args.timeout, args.coverage,
                               args.seed) for name, options in tests]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, detail, seconds, log = future.result()
            status = "pass" if verdict else ("known miss" if name in expected else "FAIL")
            if verdict and name in expected:
                status = "UNEXPECTED PASS"
            print("test %-24s %-16s %s, %.0f s" % (name, status, detail, seconds), flush=True)
            results.append((name, status, log))

    new_failures = [name for name, status, _ in results if status in ("FAIL", "UNEXPECTED PASS")]
    known = [name for name, status, _ in results if status == "known miss"]
    passed = [name for name, status, _ in results if status == "pass"]
    for name in known:
        print("run_tests: %s is a known miss: %s" % (name, expected[name]))
    for name, status, log in results:
        if status in ("FAIL", "UNEXPECTED PASS"):
            print("run_tests: %s %s, see %s" % (name, status, log))
    print("%d passed, %d failed" % (len(passed), len(new_failures) + len(known)))

    # write the table of results
    if args.markdown:
        seed = args.seed if args.seed is not None else "of each test (1 by default)"
        lines = ["List %s, seed %s: %d passed, %d known misses, %d failed" %
                 (args.list, seed, len(passed), len(known), len(new_failures)), "",
                 "| Test | Result |", "|---|---|"]
        lines += ["| %s | %s |" % (name, status) for name, status, _ in sorted(results) if status != "pass"]
        if len(passed) == len(results):
            lines.append("| every test | pass |")
        open(args.markdown, "w").write("\n".join(lines) + "\n")
    if new_failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
