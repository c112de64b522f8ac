#!/usr/bin/env python3
"""Top-level tests on the synthesized netlist"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Every netlist run lists the checks it cannot make, because admission is logged from the engine's
# commits and the handshake probes of the RTL monitors are left out. A run passes only with exactly
# its expected failed and not-run checks.
NETLIST_NOT_RUN = {"ingress commit order", "admission decisions"}
RESET_NOT_RUN = NETLIST_NOT_RUN | {"no transfer inside a reset window"}

# name, plusargs, checks that must fail, checks that must be reported as not run
RUNS = [
    ("smoke", [], set(), NETLIST_NOT_RUN),
    ("smoke_corrupt_host", ["+corrupt_host"], {"host data lines"}, NETLIST_NOT_RUN),
    ("smoke_16", [], set(), NETLIST_NOT_RUN),
    ("smoke_16_model_hash", ["+plant=hash_model"], {"completion rings"}, NETLIST_NOT_RUN),
    ("reset_ingress0", [], set(), RESET_NOT_RUN),
    ("reset_ingress1", [], set(), RESET_NOT_RUN),
    ("reset_return", [], set(), RESET_NOT_RUN),
    ("reset_egress", [], set(), RESET_NOT_RUN | {"first-cycle access (egress)"}),
    ("reset_packer", [], set(), RESET_NOT_RUN | {"first-cycle access (packer 0)", "first-cycle access (packer 1)"}),
    ("reset_control", [], set(), RESET_NOT_RUN | {"first-cycle access (control)"}),
    ("reset_sequencer", [], set(), RESET_NOT_RUN | {"first-cycle access (control active set)"}),
    ("ingress0_clock_loss", [], set(), NETLIST_NOT_RUN),
]

CHECK_LINE = re.compile(r"^\[\d+ ns\] check (.+?)\s+(passed|FAILED \((\d+) errors\))$")
NOT_RUN_LINE = re.compile(r"^\[\d+ ns\] check (.+?) NOT RUN: (\S.*)$")
CLOSING_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")
TIME_STAMP = re.compile(r"^\[(\d+) ns\]")


def stop(message):
    print("netlist_smoke: FAIL: %s" % message, flush=True)
    sys.exit(1)


# PLL settings that read_slang fills in from the cell library's defaults and the clock model leaves out
PLL_DEFAULTS = [("CLKOP_TRIM_POL", "RISING"), ("CLKOP_TRIM_DELAY", "0"), ("CLKOS_TRIM_POL", "RISING"),
                ("CLKOS_TRIM_DELAY", "0"), ("PLL_LOCK_MODE", "0"), ("PLL_LOCK_DELAY", "200"),
                ("REFIN_RESET", "DISABLED"), ("SYNC_ENABLE", "DISABLED"), ("INT_LOCK_STICKY", "ENABLED")]


def write_netlist(json_path, netlist_path, log_path):
    script = ["read_json %s" % json_path]

    # drop each PLL default after checking that no PLL changes it
    for name, value in PLL_DEFAULTS:
        script.append("select -assert-none t:EHXPLLL r:%s!=%s %%i" % (name, value))
        script.append("setparam -unset %s t:EHXPLLL" % name)

    script.append("write_verilog -noattr %s" % netlist_path)
    command = ["yosys", "-q", "-l", log_path, "-p", "; ".join(script)]
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(netlist_path):
        stop("yosys did not write the netlist, see %s" % log_path)
    print("netlist_smoke: netlist written in %.0f s" % (time.time() - start), flush=True)


# The reset tests force the first synchronizer stage of each domain. Forcing a name that the netlist
# keeps only as an alias would change nothing, so each must be the output of its own flip-flop.
FORCED_NETS = ["reset_pk.sync_request.meta", "reset_ctl.sync_request.meta", "reset_eg.sync_request.meta",
               "reset_ret.sync_request.meta", "g_ingress[0].reset_link.sync_request.meta",
               "g_ingress[1].reset_link.sync_request.meta"]


def check_forced_nets(netlist_path, names):
    text = open(netlist_path, errors="replace").read()
    for name in names:
        driven = text.count(".Q(\\%s )" % name)
        if driven != 1:
            stop("forced net %s is driven by %d flip-flops in the netlist, expected 1" % (name, driven))
    print("netlist_smoke: %d forced nets are flip-flop outputs" % len(names), flush=True)


def library_files():
    result = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    if result.returncode != 0:
        stop("yosys-config --datdir failed")
    folder = os.path.join(result.stdout.strip(), "ecp5")

    # compile the parts of cells_sim.v, which also declares an empty DP16KD that the project model replaces,
    # and leave out the flip-flop and I/O wrappers that a mapped netlist no longer contains
    files = [os.path.join(folder, name) for name in ("common_sim.vh", "ccu2c_sim.vh")]
    for path in files:
        if not os.path.isfile(path):
            stop("cell library %s is missing" % path)
    return files


def build(build_dir, netlist_path, jobs):
    sources = (["rtl/common/rxp_pkg.sv"] + library_files()
               + ["sim/prims/rxp_prims.sv", "sim/prims/rxp_prims_netlist.sv", netlist_path,
                  "tb/top/rxp_tb_pkg.sv", "tb/top/rxp_packet_engine.sv", "tb/top/rxp_bridge.sv", "tb/top/rxp_tb.sv"])
    object_dir = os.path.join(build_dir, "obj")
    binary = os.path.join(object_dir, "rxp_tb")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--timescale", "1ps/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "+define+NO_INCLUDES",
               "+define+RXP_NETLIST", "-Itb/top", "--top-module", "rxp_tb", "-Mdir", object_dir, "-o", "rxp_tb",
               "--output-split", "20000", "-CFLAGS", "-O1"] + sources
    print("netlist_smoke: building the netlist testbench", flush=True)
    start = time.time()
    log_path = os.path.join(build_dir, "build.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(binary):
        subprocess.run(["tail", "-n", "30", log_path])
        stop("the netlist testbench did not build, see %s" % log_path)
    print("netlist_smoke: built in %.0f s" % (time.time() - start), flush=True)
    return binary


class Result:
    def __init__(self, name):
        self.name = name
        self.passed = []
        self.failed = []
        self.not_run = {}
        self.problems = []
        self.seconds = 0.0
        self.simulated_us = 0.0


# parse one test log and compare it with the expected result
def judge(name, text, code, failing, skipped):
    result = Result(name)
    closing = []
    for line in text.splitlines():
        line = line.rstrip()
        stamp = TIME_STAMP.match(line)
        if stamp:
            result.simulated_us = int(stamp.group(1)) / 1000.0
        if CLOSING_LINE.match(line):
            closing.append(tuple(map(int, CLOSING_LINE.match(line).groups())))
            continue
        if " NOT RUN" in line:
            match = NOT_RUN_LINE.match(line)
            if not match:
                result.problems.append("unparsed line: %s" % line)
            elif match.group(1) in result.not_run:
                result.problems.append("check %s reported not run twice" % match.group(1))
            else:
                result.not_run[match.group(1)] = match.group(2)
            continue
        if re.match(r"^\[\d+ ns\] check ", line):
            match = CHECK_LINE.match(line)
            if not match:
                result.problems.append("unparsed line: %s" % line)
            elif match.group(2) == "passed":
                result.passed.append(match.group(1))
            else:
                result.failed.append(match.group(1))

    # the closing line must agree with the check lines above it
    if not closing:
        result.problems.append("no closing line")
    elif len(closing) > 1:
        result.problems.append("%d closing lines" % len(closing))
    elif closing[0] != (len(result.passed), len(result.failed)):
        result.problems.append("closing line %d passed, %d failed disagrees with the check lines" % closing[0])
    if isinstance(code, str):
        result.problems.append(code)
    elif code != 0:
        result.problems.append("exit %s" % code)
    if not result.passed:
        result.problems.append("no check passed")
    both = set(result.not_run) & set(result.passed + result.failed)
    if both:
        result.problems.append("reported both run and not run: %s" % ", ".join(sorted(both)))

    # compare with the expected failures and not-run checks
    if set(result.failed) != failing:
        result.problems.append("failed checks: %s, expected: %s" % (", ".join(sorted(result.failed)) or "none",
                                                                    ", ".join(sorted(failing)) or "none"))
    if set(result.not_run) != skipped:
        extra = sorted(set(result.not_run) - skipped)
        missing = sorted(skipped - set(result.not_run))
        if extra:
            result.problems.append("not run, unexpected: %s" % ", ".join(extra))
        if missing:
            result.problems.append("not reported as not run: %s" % ", ".join(missing))
    return result


def verdict(result, failing):
    if result.problems:
        return "FAIL"
    text = "pass" if not failing else "fails as expected"
    if result.not_run:
        text += ", %d checks not run" % len(result.not_run)
    return text


def run_one(binary, build_dir, name, plusargs, failing, skipped, timeout):
    log_path = os.path.join(build_dir, "%s.log" % name)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            completed = subprocess.run([binary, "+test=%s" % name] + plusargs, cwd=build_dir, stdout=log,
                                       stderr=subprocess.STDOUT, timeout=timeout)
        code = completed.returncode
    except subprocess.TimeoutExpired:
        code = "time-out after %d s" % timeout
    result = judge(name, open(log_path, errors="replace").read(), code, failing, skipped)
    result.seconds = time.time() - start
    return result


def summary(results, expected):
    lines = ["| Test | Checks passed | Failed | Not run | Verdict | Simulated | Time |",
             "|---|---|---|---|---|---|---|"]
    reasons = {}
    for result in results:
        failing = expected[result.name]
        lines.append("| %s | %d | %s | %d | %s | %.0f us | %.0f s |" % (
            result.name, len(result.passed), ", ".join(result.failed) or "0", len(result.not_run),
            verdict(result, failing), result.simulated_us, result.seconds))
        for check, reason in result.not_run.items():
            reasons.setdefault((check, reason), []).append(result.name)
    if reasons:
        lines += ["", "| Check not run | Reason | Tests |", "|---|---|---|"]
        for (check, reason), names in sorted(reasons.items()):
            lines.append("| %s | %s | %s |" % (check, reason, ", ".join(names)))
    problems = [(result.name, problem) for result in results for problem in result.problems]
    if problems:
        lines += [""] + ["%s: %s" % item for item in problems]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", default="build/synth/rxp_top.json")
    parser.add_argument("--build", default="build/netlist")
    parser.add_argument("--build-jobs", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3, help="simulations side by side")
    parser.add_argument("--timeout", type=int, default=3600, help="wall-clock limit of one run, seconds")
    parser.add_argument("--tests", help="comma-separated names, run only these")
    parser.add_argument("--no-build", action="store_true", help="run the testbench already built in the build folder")
    parser.add_argument("--judge", action="append", metavar="TEST=LOG",
                        help="only parse a log against the expected result of a test")
    args = parser.parse_args()
    expected = {name: failing for name, _, failing, _ in RUNS}
    runs = RUNS
    if args.tests:
        wanted = args.tests.split(",")
        unknown = [name for name in wanted if name not in expected]
        if unknown:
            stop("no netlist run named %s" % ", ".join(unknown))
        runs = [run for run in RUNS if run[0] in wanted]

    # parse given logs and stop
    if args.judge:
        results = []
        for item in args.judge:
            name, _, path = item.partition("=")
            run = [run for run in RUNS if run[0] == name]
            if not run or not os.path.isfile(path):
                stop("--judge needs TEST=LOG with a known test and an existing log, got %s" % item)
            results.append(judge(name, open(path, errors="replace").read(), 0, run[0][2], run[0][3]))
        print(summary(results, expected), flush=True)
        if any(result.problems for result in results):
            stop("%d of %d logs did not give the expected result"
                 % (sum(1 for result in results if result.problems), len(results)))
        print("netlist_smoke: PASS", flush=True)
        return

    build_dir = os.path.abspath(args.build)
    binary = os.path.join(build_dir, "obj", "rxp_tb")
    if args.no_build:
        if not os.path.isfile(binary):
            stop("no netlist testbench at %s" % binary)
    else:
        json_path = os.path.abspath(args.json)
        if not os.path.isfile(json_path):
            stop("no synthesized design at %s" % json_path)
        os.makedirs(build_dir, exist_ok=True)

        # write the netlist as Verilog
        netlist_path = os.path.join(build_dir, "rxp_top_netlist.v")
        if os.path.exists(netlist_path):
            os.remove(netlist_path)
        write_netlist(json_path, netlist_path, os.path.join(build_dir, "write_verilog.log"))
        check_forced_nets(netlist_path, FORCED_NETS)
        binary = build(build_dir, netlist_path, args.build_jobs)

    # run the tests side by side, at most three at a time
    jobs = max(1, min(args.jobs, 3))
    print("netlist_smoke: running %d tests, %d at a time: %s" % (len(runs), jobs, ", ".join(run[0] for run in runs)),
          flush=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_one, binary, build_dir, name, plusargs, failing, skipped, args.timeout)
                   for name, plusargs, failing, skipped in runs]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            detail = "%d checks passed, %d failed, %d not run" % (len(result.passed), len(result.failed),
                                                                   len(result.not_run))
            if result.problems:
                detail += "; " + "; ".join(result.problems)
            print("test %-20s %s, %s, %.0f us in %.0f s" % (result.name, verdict(result, expected[result.name]),
                                                             detail, result.simulated_us, result.seconds), flush=True)
            results.append(result)

    # summary in the order of the run list
    results.sort(key=lambda result: [run[0] for run in runs].index(result.name))
    table = summary(results, expected)
    with open(os.path.join(build_dir, "summary.md"), "w") as handle:
        handle.write(table + "\n")
    print(table, flush=True)
    failures = sum(1 for result in results if result.problems)
    if failures:
        stop("%d of %d netlist runs did not give the expected result" % (failures, len(results)))
    print("netlist_smoke: PASS", flush=True)


if __name__ == "__main__":
    main()
