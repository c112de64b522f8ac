#!/usr/bin/env python3
"""List the flops that have no power-up value in the RTL, by clock."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import run_tests  # noqa: E402
from run_tests import ROOT  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/uninitialized")
    netlist = os.path.join(os.path.abspath(parser.parse_args().build), "flat.json")
    os.makedirs(os.path.dirname(netlist), exist_ok=True)

    # elaborate and flatten without optimizing, so every flop keeps its RTL name
    sources = [path for path in run_tests.sources() if path.startswith("rtl/")]
    cells = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    script = "read_slang -D RXP_CELL_LIBRARY -v %s/ecp5/cells_bb.v %s --top rxp_top; proc; flatten; opt_clean; write_json %s" % (
        cells, " ".join(sources), netlist)
    print("list_uninitialized: elaborating %d files" % len(sources), flush=True)
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stderr[-3000:])
        sys.exit("list_uninitialized: FAIL, yosys did not elaborate the design")

    # collect the bits that carry an init attribute
    module = json.load(open(netlist))["modules"]["rxp_top"]
    names = collections.defaultdict(list)
    initialized = set()
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            names[bit].append(name)
        if "init" in net["attributes"]:
            initialized.update(net["bits"])

    # group the flops without one by clock net and register name
    found = collections.defaultdict(set)
    flops = 0
    for cell in module["cells"].values():
        if not cell["type"].startswith("$") or "dff" not in cell["type"]:
            continue
        flops += 1
        clock = min(names.get(cell["connections"]["CLK"][0], ["?"]), key=len)
        for bit in cell["connections"]["Q"]:
            if isinstance(bit, int) and bit not in initialized:
                found[clock].add(re.sub(r"\[\d+\]$", "", min(names[bit], key=len)))
    if flops == 0:
        sys.exit("list_uninitialized: FAIL, no flop found in the netlist")
    for clock in sorted(found):
        for register in sorted(found[clock]):
            print("%-8s %s" % (clock, register))
    print("list_uninitialized: %d flop cells, %d registers without a power-up value"
          % (flops, sum(len(registers) for registers in found.values())))


if __name__ == "__main__":
    main()
