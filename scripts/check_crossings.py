#!/usr/bin/env python3
"""Check every routed clock-domain crossing: it must enter a synchronizer, within the bound."""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from self_test import judge_cases  # noqa: E402

# Bits of a multi-bit crossing (Gray pointer, held value) must arrive within one source cycle of
# each other, which the 5 ns bound keeps below the fastest period. A single-bit level entering a
# two-flop synchronizer has no sibling to keep pace with, so its bound is one destination period.
BOUND_NS = 5.0

# cells that may take a signal from another clock: the first flop of a synchronizer, the capture
# flop of a held-value handshake, and the read side of a dual-clock LUT memory
SYNCHRONIZER_ENDPOINT = re.compile(r"\.(meta|dst_reg)(_|\b|\[)")
# the held side of a value handshake, whose capture flop may carry the name of the port it drives
HELD_SOURCE = re.compile(r"\.src_held(_|\b|\[)")
# a distributed RAM cell of a dual-clock array, which is named storage or memory in the RTL, as the
# packer names its two slices: <array>.<row>.<column>$DPRAM_COMB<n> or $RAMW_SLICE
DUAL_CLOCK_MEMORY = re.compile(r"^(?:[^.$]+\.)*(?:storage|memory)\.\d+\.\d+\$(?:DPRAM_COMB\d+|RAMW_SLICE)$")


def clock_of(event):
    return event.replace("posedge ", "").replace("negedge ", "").replace("$glbnet$", "")


def group_name(cell):
    name = re.sub(r"_TRELLIS_FF_Q.*|\$DPRAM.*|_LUT4.*|_CCU2C.*", "", cell)
    return re.sub(r"\[\d+\]$", "", name)


# the ingress clock of each port by net name, and the cells that belong to each port by instance name
INGRESS_CLOCK = re.compile(r"^(?:clk_in(?:\[(\d)\]|(\d))|g_ingress\[(\d)\]\.phy\.clk_link)$")
INGRESS_CELL = re.compile(r"^(?:g_ingress\[(\d)\]\.|control\.cross_in(\d)\.|control\.guards\[(\d)\]\.)")


def ingress_port(pattern, name):
    match = pattern.search(name)
    return None if match is None else int(next(group for group in match.groups() if group is not None))


def ingress_clock_errors(report):
    """Check that the clock named for each ingress port carries that port's cells and no other's."""
    clocks = {}
    for name in report.get("fmax", {}):
        port = ingress_port(INGRESS_CLOCK, clock_of(name))
        if port is not None:
            clocks[port] = clock_of(name)
    errors = ["no clock named for ingress port %d in the report" % port for port in (0, 1) if port not in clocks]
    if "detailed_net_timings" not in report:
        errors.append("the report has no detailed net timings to place the ingress cells")

    # count each port's cells on each ingress clock, once a cell
    cells = collections.defaultdict(set)
    for net in report.get("detailed_net_timings", []):
        pins = [(net["driver"], net.get("event", ""))]
        pins += [(endpoint["cell"], endpoint.get("event", "")) for endpoint in net["endpoints"]]
        for cell, event in pins:
            clock = clock_of(event)
            cell_port = ingress_port(INGRESS_CELL, cell)
            if ingress_port(INGRESS_CLOCK, clock) is not None and cell_port is not None:
                cells[(clock, cell_port)].add(cell)

    for port, clock in sorted(clocks.items()):
        if not cells[(clock, port)]:
            errors.append("clock %s, named for ingress port %d, carries no cell of that port" % (clock, port))
        for other in sorted({cell_port for name, cell_port in cells if name == clock and cell_port != port}):
            example = min(cells[(clock, other)], key=lambda cell: (not cell.startswith("g_ingress"), cell))
            errors.append("clock %s, named for ingress port %d, carries %d cells of port %d (%s)"
                          % (clock, port, len(cells[(clock, other)]), other, example))
    return clocks, {key: len(value) for key, value in cells.items()}, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", nargs="?", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("--markdown", help="write the crossing table here")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        sys.exit(self_test())
    if not args.report:
        parser.error("a report or --self-test is required")
    report = json.load(open(args.report))
    errors = check(report, args.markdown)
    for error in errors[:40]:
        print("check_crossings: FAIL " + error)
    if errors:
        sys.exit("check_crossings: %d errors" % len(errors))


def check(report, markdown=None, quiet=False):
    say = (lambda text: None) if quiet else (lambda text: print(text, flush=True))
    if "detailed_net_timings" not in report:
        return ["the report has no detailed net timings"]

    # confirm that each ingress clock name follows its port
    clocks, cells, errors = ingress_clock_errors(report)
    for port, clock in sorted(clocks.items()):
        say("check_crossings: %s carries %d cells of ingress port %d and %d of port %d"
            % (clock, cells.get((clock, port), 0), port, cells.get((clock, 1 - port), 0), 1 - port))

    crossings = collections.defaultdict(lambda: {"worst": 0.0, "count": 0, "bound": BOUND_NS, "cells": set()})
    late = []
    periods = {clock_of(name): 1000.0 / values["constraint"] for name, values in report.get("fmax", {}).items()}
    for net in report["detailed_net_timings"]:
        source = net.get("event", "")
        if not source or "async" in source:
            continue
        for endpoint in net["endpoints"]:
            destination = endpoint.get("event", "")
            if not destination or "async" in destination or clock_of(destination) == clock_of(source):
                continue
            delay = max(endpoint["delay"])
            cell = endpoint["cell"]
            synchronized = (SYNCHRONIZER_ENDPOINT.search(cell) or DUAL_CLOCK_MEMORY.search(net["driver"])
                            or HELD_SOURCE.search(net["driver"]))
            key = (clock_of(source), clock_of(destination), group_name(cell) if synchronized else cell)
            crossings[key]["worst"] = max(crossings[key]["worst"], delay)
            crossings[key]["cells"].add(cell)
            crossings[key]["count"] = len(crossings[key]["cells"])
            if not synchronized:
                errors.append("unsynchronized crossing %s -> %s: net %s into %s.%s"
                              % (key[0], key[1], net["net"], cell, endpoint["port"]))
            else:
                late.append((key, cell, delay))

    # judge the bound once the width of each crossing group is known
    for key, cell, delay in late:
        bound = BOUND_NS
        if crossings[key]["count"] == 1 and SYNCHRONIZER_ENDPOINT.search(cell) and ".meta" in cell:
            bound = max(BOUND_NS, periods.get(key[1], BOUND_NS))
        crossings[key]["bound"] = bound
        if delay > bound:
            errors.append("crossing %s -> %s into %s: %.2f ns over the %.2f ns bound" % (key[0], key[1], cell, delay, bound))

    if not crossings:
        errors.append("no crossing found, which cannot be right for this design")
    rows = ["| From | To | Synchronizer | Bits | Worst routed delay (ns) | Bound (ns) |", "|---|---|---|---|---|---|"]
    for (source, destination, group), values in sorted(crossings.items()):
        rows.append("| %s | %s | %s | %d | %.2f | %.2f |" % (source, destination, group, values["count"], values["worst"], values["bound"]))
        say("check_crossings: %-14s -> %-14s %-60s %4d bits %.2f ns"
            % (source, destination, group[:60], values["count"], values["worst"]))
    if markdown:
        open(markdown, "w").write("\n".join(rows) + "\n")
    if not errors:
        say("check_crossings: PASS, %d crossing groups within their bounds (%.1f ns, or one destination period for a single-bit level), "
            "each ingress clock named for its port" % (len(crossings), BOUND_NS))
    return errors


# a small routed report: both ingress clocks with a cell each, a Gray pointer into a synchronizer,
# a dual-clock memory read, and the crossing under test
def report_with(driver, endpoint, source="clk_pk", destination="clk_eg"):
    def net(name, driver, clock, cell, cell_clock, delay=0.9):
        return {"net": name, "driver": driver, "port": "Q", "event": "posedge $glbnet$" + clock,
                "endpoints": [{"cell": cell, "port": "DI0", "event": "posedge $glbnet$" + cell_clock, "delay": [0.2, delay]}]}
    nets = [net("a", "g_ingress[0].link.lost_TRELLIS_FF_Q", "clk_in[0]", "g_ingress[0].link.word_TRELLIS_FF_Q", "clk_in[0]"),
            net("b", "g_ingress[1].link.lost_TRELLIS_FF_Q", "clk_in[1]", "g_ingress[1].link.word_TRELLIS_FF_Q", "clk_in[1]"),
            net("c", "g_ingress[0].link.fifo.write_gray_TRELLIS_FF_Q", "clk_in[0]",
                "g_ingress[0].link.fifo.sync_write.meta_TRELLIS_FF_Q", "clk_pk"),
            net("d", "egress.pctl_fifo.storage.0.3$DPRAM_COMB1", "clk_pk", "egress.pctl_fifo.read_data_TRELLIS_FF_Q", "clk_eg"),
            net("e", driver, source, endpoint, destination)]
    clocks = ["clk_in[0]", "clk_in[1]", "clk_pk", "clk_eg"]
    return {"fmax": {"$glbnet$" + clock: {"constraint": 150.0, "achieved": 180.0} for clock in clocks},
            "detailed_net_timings": nets}


def self_test():
    line_fifo = "egress.g_lines[0].line_fifo."
    cases = [
        ("a Gray count into a synchronizer", report_with(line_fifo + "written_gray_TRELLIS_FF_Q", line_fifo + "sync_written.meta_TRELLIS_FF_Q"), True),
        ("a dual-clock memory read", report_with(line_fifo + "prefetch.storage.1.2$RAMW_SLICE", line_fifo + "word_TRELLIS_FF_Q"), True),
        ("a count straight into another clock", report_with(line_fifo + "written_frames_TRELLIS_FF_Q", line_fifo + "written_at_rd_TRELLIS_FF_Q"), False),
        ("the same count renamed", report_with(line_fifo + "written_count_TRELLIS_FF_Q", line_fifo + "written_at_rd_TRELLIS_FF_Q"), False),
        ("a framing flag into another clock", report_with("g_ingress[0].link.framing_TRELLIS_FF_Q", "control.lost_TRELLIS_FF_Q", "clk_in[0]", "clk_pk"), False),
        ("a LUT of a memory's input logic", report_with("egress.completion_fifo.memory.g_half[0].data_in_LUT4_Z", line_fifo + "word_TRELLIS_FF_Q"), False),
        ("a synchronizer over its bound", report_with(line_fifo + "written_gray_TRELLIS_FF_Q", line_fifo + "sync_written.meta_TRELLIS_FF_Q"), False),
    ]
    cases[-1][1]["detailed_net_timings"][-1]["endpoints"][0]["delay"] = [0.2, 7.2]
    return judge_cases("check_crossings", cases, lambda report: check(report, quiet=True))


if __name__ == "__main__":
    main()
