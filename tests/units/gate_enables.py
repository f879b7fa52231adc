#!/usr/bin/env python3
"""Copies of RTL files in which every clock_gate instance becomes a load enable on the free clock.

A register behind the gate takes its input at an edge exactly when the gate's enable or test enable
was high before that edge, so the copies let a proof run on one clock without the gate's latch.
"""

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"\bclock_gate\s+(\w+)\s*\((.*?)\)\s*;", re.DOTALL)


def port(connections, name):
    match = re.search(r"\.%s\s*\(" % name, connections)
    if not match:
        raise SystemExit("clock_gate without .%s" % name)
    depth = 1
    start = match.end()
    for index in range(start, len(connections)):
        if connections[index] == "(":
            depth += 1
        elif connections[index] == ")":
            depth -= 1
            if depth == 0:
                return connections[start:index].strip()
    raise SystemExit("unbalanced .%s" % name)


def convert(text):
    gates = []

    def replace(match):
        connections = match.group(2) + ")"
        clock = port(connections, "clk")
        enable = port(connections, "enable")
        test_enable = port(connections, "test_enable")
        gated = port(connections, "gated_clk")
        gates.append((gated, clock))
        return "assign %s = %s;\n    wire %s_enable = (%s) | (%s);" % (gated, clock, gated, enable, test_enable)

    text = INSTANCE.sub(replace, text)
    for gated, clock in gates:
        pattern = re.compile(r"@\(\s*posedge\s+%s\s*\)" % re.escape(gated))
        text, count = pattern.subn("@(posedge %s) if (%s_enable)" % (clock, gated), text)
        if count == 0:
            raise SystemExit("no register on %s" % gated)
    return text, len(gates)


def main():
    if len(sys.argv) < 3:
        raise SystemExit("usage: gate_enables.py OUT_DIR FILE...")
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for name in sys.argv[2:]:
        text, count = convert(Path(name).read_text())
        if "clock_gate" in text:
            raise SystemExit("%s: a clock_gate is left" % name)
        (out_dir / Path(name).name).write_text(text)
        print("%s: %d clock gates" % (Path(name).name, count))


if __name__ == "__main__":
    main()
