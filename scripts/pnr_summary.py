#!/usr/bin/env python3
"""Summarize the place-and-route seeds: the committed seed and at least one other must meet timing."""

import argparse
import json
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("--markdown", help="write the table here")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    results = {}
    for log in args.logs:
        seed = int(re.search(r"seed(\d+)", os.path.basename(log)).group(1))
        figures = log.replace(".log", ".timing.json")
        if not os.path.isfile(log):
            results[seed] = (False, {}, ["log missing"])
            continue
        run = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_timing.py"),
                              log, "--json", figures, "--report", log.replace(".log", ".json")],
                             capture_output=True, text=True)
        data = json.load(open(figures)) if os.path.isfile(figures) else {"figures": {}, "errors": ["no figures"]}
        results[seed] = (run.returncode == 0, data["figures"], data["errors"])

    domains = ["ingress 0", "ingress 1", "return", "egress", "packer", "control", "oscillator"]
    rows = ["| Seed | " + " | ".join(domains) + " | Hold violations | Result |",
            "|---|" + "---|" * (len(domains) + 2)]
    for seed in sorted(results):
        passed, figures, errors = results[seed]
        cells = []
        for domain in domains:
            value = figures.get(domain, {})
            cells.append("%.1f / %.2f" % (value["achieved"], value["constraint"]) if "achieved" in value else "none")
        rows.append("| %d%s | %s | %s | %s |" % (seed, " (committed)" if seed == args.committed else "",
                                                  " | ".join(cells), figures.get("hold_violations", "none"),
                                                  "met" if passed else "missed"))
    table = "\n".join(rows)
    print(table)
    if args.markdown:
        open(args.markdown, "w").write(table + "\n")

    others = [seed for seed in results if seed != args.committed and results[seed][0]]
    if args.committed not in results or not results[args.committed][0]:
        sys.exit("pnr: committed seed %d fails its timing check: %s" % (args.committed, results.get(args.committed, (0, 0, ["not run"]))[2]))
    if not others:
        sys.exit("pnr: no other seed meets timing")
    print("pnr: seed %d and seeds %s meet every clock" % (args.committed, others))


if __name__ == "__main__":
    main()
