#!/usr/bin/env python3
# ============================================================================
# rsq_latency_netlist_station.py: one more receive station in a top netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

PINS = ("rx_valid", "rx_first", "rx0_data", "rx1_data", "rx2_data", "rx3_data")


def port_widths(slice_text):
    widths = {}
    for match in re.finditer(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", slice_text, re.M):
        high, low, name = match.group(1), match.group(2), match.group(3)
        widths[name] = abs(int(high) - int(low)) + 1 if high is not None else 1
    return widths


def connection(text, start, pin):
    # The expression in .pin( ... ) and its span. An escaped name runs to
    # the next white space and may hold brackets.
    match = re.compile(r"\.%s\s*\(" % re.escape(pin)).search(text, start)
    if match is None:
        return None
    at = match.end()
    depth = 1
    while depth:
        character = text[at]
        if character == "\\":
            while not text[at].isspace():
                at += 1
            continue
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        at += 1
    return match.end(), at - 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True, type=Path)
    parser.add_argument("--slice-netlist", required=True, type=Path)
    parser.add_argument("--instance", default="u_slice3")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    text = arguments.top_netlist.read_text()
    widths = port_widths(arguments.slice_netlist.read_text())

    # Slice instance
    header = re.search(r"^\s*rsq_slice\s+%s\s*\(" % re.escape(arguments.instance), text, re.M)
    if header is None:
        sys.exit(f"no rsq_slice {arguments.instance} in {arguments.top_netlist}")
    end = text.index(");", header.end())
    clock = connection(text, header.end(), "clk")
    clock_net = text[clock[0]:clock[1]].strip()

    # A flop and an inverter per bit, on the slice's own clock net
    prefix = f"latency_case_{arguments.instance}"
    lines = ["", f" // Bad input for the latency check: one more station before {arguments.instance}"]
    replacements = []
    for pin in PINS:
        span = connection(text, header.end(), pin)
        if span is None or span[0] > end or pin not in widths:
            sys.exit(f"no connection of {pin} on {arguments.instance}")
        width = widths[pin]
        name = f"{prefix}_{pin}"
        lines.append(f" wire [{width - 1}:0] {name}_d;")
        lines.append(f" wire [{width - 1}:0] {name}_qn;")
        lines.append(f" wire [{width - 1}:0] {name}_q;")
        lines.append(f" assign {name}_d = {text[span[0]:span[1]].strip()};")
        for bit in range(width):
            lines.append(f" DFFHQNx1_ASAP7_75t_R {name}_flop_{bit} (.CLK({clock_net}), "
                         f".D({name}_d[{bit}]), .QN({name}_qn[{bit}]));")
            lines.append(f" INVx1_ASAP7_75t_R {name}_inverter_{bit} (.A({name}_qn[{bit}]), .Y({name}_q[{bit}]));")
        replacements.append((span, f"{name}_q"))

    # Connections from the back, then the stations ahead of the instance
    for (first, last), name in sorted(replacements, reverse=True):
        text = text[:first] + name + text[last:]
    text = text[:header.start()] + "\n".join(lines) + "\n" + text[header.start():]
    arguments.out.write_text(text)
    print(f"{arguments.out}: {sum(widths[pin] for pin in PINS)} flops before {arguments.instance} "
          f"on {', '.join(PINS)}, clock {clock_net}")


if __name__ == "__main__":
    main()
