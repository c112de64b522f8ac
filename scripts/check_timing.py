#!/usr/bin/env python3
"""Check a nextpnr-ecp5 log: every clock constrained, setup met, no hold violation."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import ingress_clock_errors  # noqa: E402
from self_test import judge_cases  # noqa: E402

# clock domains by constraint, with the net names that carry them
EXPECTED = [
    ("ingress 0", 150.0, r"clk_in(\[0\]|0\b)|g_ingress\[0\]"),
    ("ingress 1", 150.0, r"clk_in(\[1\]|1\b)|g_ingress\[1\]"),
    ("return", 150.0, r"clk_ret|ret_phy"),
    ("egress", 150.0, r"clk_eg"),
    ("packer", 93.75, r"clk_pk"),
    ("control", 50.0, r"clk_ctl"),
    ("oscillator", 25.0, r"osc_25m"),
]


def check(text, pack_only=False, report_path=None):
    errors = []
    figures = {}

    fatal = [line for line in re.findall(r"ERROR:.*", text) if "Max frequency for clock" not in line]
    if fatal:
        errors.append("nextpnr reported an error: " + fatal[0])

    if pack_only:
        derived = re.findall(r"(?:Derived frequency constraint of|constraining clock net '[^']+' to) ([\d.]+) MHz(?: for net (\S+))?", text)
        nets = re.findall(r"Derived frequency constraint of ([\d.]+) MHz for net (\S+)", text)
        for domain, frequency, pattern in EXPECTED:
            hits = [net for value, net in nets if abs(float(value) - frequency) < 0.1 and re.search(pattern, net)]
            if domain == "oscillator":
                hits = hits or re.findall(r"constraining clock net '(osc_25m)' to 25.00 MHz", text)
            if not hits:
                errors.append("%s: no %.2f MHz constraint on a net matching %s" % (domain, frequency, pattern))
            else:
                figures[domain] = {"constraint": frequency, "net": hits[0]}
    else:
        if "Slack histogram" not in text:
            errors.append("no timing report in the log")
        if "Info: Routing complete" not in text:
            errors.append("routing did not complete")
        # the last report is the post-route one
        report = text[text.rfind("Info: Routing complete"):] if "Info: Routing complete" in text else text
        # judge every clock line of the report, each against exactly one domain of the table
        reported = [line for line in report.splitlines() if "Max frequency for clock" in line]
        seen = set()
        for line in reported:
            match = re.search(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", line)
            if not match:
                errors.append("unparsed clock line: " + line.strip())
                continue
            net, achieved, verdict, target = match.groups()
            domains = [domain for domain, frequency, pattern in EXPECTED
                       if abs(float(target) - frequency) < 0.1 and re.search(pattern, net)]
            if len(domains) != 1:
                errors.append("clock %s at %s MHz is not one clock of the table" % (net, target))
            if verdict != "PASS":
                errors.append("%s: %.2f MHz achieved against %.2f MHz" % (net, float(achieved), float(target)))
            if len(domains) != 1:
                continue
            domain = domains[0]
            if domain in seen:
                errors.append("%s: a second clock net %s" % (domain, net))
                continue
            seen.add(domain)
            figures[domain] = {"net": net, "achieved": float(achieved), "constraint": float(target),
                               "setup_slack_ns": round(1000.0 / float(target) - 1000.0 / float(achieved), 3)}
        for domain, frequency, pattern in EXPECTED:
            if domain not in seen:
                errors.append("%s: no %.2f MHz clock report matching %s" % (domain, frequency, pattern))

        # confirm the ingress names against the cells of the routed report
        if report_path:
            if not os.path.isfile(report_path):
                errors.append("no report %s to confirm the ingress clock names" % report_path)
            else:
                errors += ingress_clock_errors(json.load(open(report_path)))[2]

        holds = re.search(r"(\d+) Hold/min time violations", text)
        figures["hold_violations"] = int(holds.group(1)) if holds else 0
        if holds:
            errors.append("%s hold violations" % holds.group(1))

    return errors, figures


# a routed log of seven passing clocks, and variants that must fail
GOOD_CLOCKS = [("$glbnet$clk_in[0]", 172.7, 150.01), ("$glbnet$clk_in[1]", 187.1, 150.01),
               ("$glbnet$clk_ret", 170.2, 150.01), ("$glbnet$clk_eg", 180.4, 150.01),
               ("$glbnet$clk_pk", 98.3, 93.76), ("$glbnet$clk_ctl", 72.6, 50.0), ("osc_25m", 210.0, 25.0)]


def routed_log(clocks, extra="", holds=0):
    lines = ["Info: Routing complete.", "Info: Critical path report for clock '$glbnet$clk_pk' (posedge -> posedge):"]
    for net, achieved, target in clocks:
        verdict = "PASS" if achieved >= target else "FAIL"
        prefix = "Info" if verdict == "PASS" else "ERROR"
        lines.append("%s: Max frequency for clock '%s': %.2f MHz (%s at %.2f MHz)" % (prefix, net, achieved, verdict, target))
    if holds:
        lines.append("Info: %d Hold/min time violations (-0.120 ns)" % holds)
    lines += ["Info: Slack histogram:", extra]
    return "\n".join(lines) + "\n"


def self_test():
    cases = [
        ("seven passing clocks", routed_log(GOOD_CLOCKS), True),
        ("a failing packer clock", routed_log(GOOD_CLOCKS[:4] + [("$glbnet$clk_pk", 90.1, 93.76)] + GOOD_CLOCKS[5:]), False),
        ("an eighth clock that fails", routed_log(GOOD_CLOCKS, extra="ERROR: Max frequency for clock  "
                                                  "'$glbnet$flash_clk': 10.00 MHz (FAIL at 12.50 MHz)"), False),
        ("an eighth clock that passes", routed_log(GOOD_CLOCKS + [("$glbnet$flash_clk", 20.0, 12.5)]), False),
        ("a second packer net that fails", routed_log(GOOD_CLOCKS + [("clk_pk_copy", 80.0, 93.76)]), False),
        ("a missing control clock", routed_log(GOOD_CLOCKS[:5] + GOOD_CLOCKS[6:]), False),
        ("an unparsed clock line", routed_log(GOOD_CLOCKS, extra="Info: Max frequency for clock 'clk_eg': n/a"), False),
        ("a hold violation", routed_log(GOOD_CLOCKS, holds=2), False),
        ("no routing", routed_log(GOOD_CLOCKS).replace("Info: Routing complete.", ""), False),
    ]
    return judge_cases("check_timing", cases, lambda text: check(text)[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", nargs="?")
    parser.add_argument("--pack-only", action="store_true")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--report", help="routed report JSON, to confirm that each ingress clock is named for its port")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test())
    if not args.log:
        parser.error("a log or --self-test is required")
    errors, figures = check(open(args.log, errors="replace").read(), args.pack_only, args.report)

    for domain, values in figures.items():
        print("check_timing: %-11s %s" % (domain, values))
    if args.json:
        json.dump({"errors": errors, "figures": figures}, open(args.json, "w"), indent=1)
    for error in errors:
        print("check_timing: FAIL " + error)
    if errors:
        sys.exit(1)
    print("check_timing: PASS")


if __name__ == "__main__":
    main()
