#!/usr/bin/env python3
"""Check a nextpnr-ecp5 log: every clock constrained, setup met, no hold violation."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_crossings import ingress_clock_errors  # noqa: E402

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--pack-only", action="store_true")
    parser.add_argument("--json", help="write the figures here")
    parser.add_argument("--report", help="routed report JSON, to confirm that each ingress clock is named for its port")
    args = parser.parse_args()
    text = open(args.log, errors="replace").read()
    errors = []
    figures = {}

    fatal = [line for line in re.findall(r"ERROR:.*", text) if "Max frequency for clock" not in line]
    if fatal:
        errors.append("nextpnr reported an error: " + fatal[0])

    if args.pack_only:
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
        if not args.pack_only and "Info: Routing complete" not in text:
            errors.append("routing did not complete")
        # the last report is the post-route one
        report = text[text.rfind("Info: Routing complete"):] if "Info: Routing complete" in text else text
        lines = re.findall(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)", report)
        for domain, frequency, pattern in EXPECTED:
            hits = [line for line in lines if abs(float(line[3]) - frequency) < 0.1 and re.search(pattern, line[0])]
            if not hits:
                errors.append("%s: no %.2f MHz clock report matching %s" % (domain, frequency, pattern))
                continue
            net, achieved, verdict, target = hits[0]
            figures[domain] = {"net": net, "achieved": float(achieved), "constraint": float(target),
                               "setup_slack_ns": round(1000.0 / float(target) - 1000.0 / float(achieved), 3)}
            if verdict != "PASS":
                errors.append("%s: %.2f MHz achieved against %.2f MHz" % (domain, float(achieved), float(target)))

        # confirm the ingress names against the cells of the routed report
        if args.report:
            if not os.path.isfile(args.report):
                errors.append("no report %s to confirm the ingress clock names" % args.report)
            else:
                errors += ingress_clock_errors(json.load(open(args.report)))[2]

        holds = re.search(r"(\d+) Hold/min time violations", text)
        figures["hold_violations"] = int(holds.group(1)) if holds else 0
        if holds:
            errors.append("%s hold violations" % holds.group(1))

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
