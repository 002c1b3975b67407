#!/usr/bin/env python3
"""canon_netlist.py RAW OUT: the synthesized netlist with its private net names in a fixed order.

Yosys gives the same cells, cell names and connections on every run, but not the same numbers
to the nets that ABC creates (_12345_ and \\unit._12345_): two runs of one commit differ in about
187,000 lines. OpenROAD creates its nets in the order that the netlist declares them, so placement
and everything after it did not repeat from one build to the next. This renumbers every private
net in the order of its first use in the instance list, whose order is fixed, declares them in
that order, and drops private wires that nothing uses. Names that are not private stay as they are.
"""
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")
PRIVATE = re.compile(r"(\\(?:\S*\.)?)?_(\d+)_")
DECLARATION = re.compile(r"^\s*wire\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*;\s*$")
# Nets appear in pin connections (".PIN(NET)", one a line) and in assign statements; an instance's
# own name, which may look private too, stays.
CONNECTION = re.compile(r"^(\s*\.\w+\()(.*)$")
ASSIGN = re.compile(r"^(\s*assign\s+)(.*)$")


def net_part(line):
    """The line split into the text before its nets and the text that holds them, or None."""
    match = CONNECTION.match(line) or ASSIGN.match(line)
    return match.groups() if match else None


def private(token):
    match = PRIVATE.fullmatch(token)
    return match.group(1) or "" if match else None


def main(raw_path, out_path):
    lines = open(raw_path).read().split("\n")
    modules = sum(1 for line in lines if line.startswith("module "))
    if modules != 1:
        sys.exit(f"canon_netlist: expected one module in {raw_path}, found {modules}")
    mapping = {}
    for line in lines:
        parts = net_part(line)
        if parts is None:
            continue
        for token in TOKEN.findall(parts[1]):
            prefix = private(token)
            if prefix is not None and token not in mapping:
                mapping[token] = f"{prefix}_{len(mapping)}_"
    out = []
    declared = []
    first_declaration = None
    dropped = 0
    for line in lines:
        match = DECLARATION.match(line)
        if match and private(match.group(1)) is not None:
            if first_declaration is None:
                first_declaration = len(out)
            if match.group(1) in mapping:
                declared.append(mapping[match.group(1)])
            else:
                dropped += 1
            continue
        parts = net_part(line)
        if parts is not None:
            line = parts[0] + TOKEN.sub(lambda m: mapping.get(m.group(0), m.group(0)), parts[1])
        out.append(line)
    order = {name: index for index, name in enumerate(mapping.values())}
    declared.sort(key=order.__getitem__)
    if first_declaration is not None:
        out[first_declaration:first_declaration] = [
            f"  wire {name}{' ' if name.startswith(chr(92)) else ''};" for name in declared]
    open(out_path, "w").write("\n".join(out))
    print(f"canon_netlist: {len(mapping)} private nets renumbered, {dropped} unused private wires dropped")


if __name__ == "__main__":
    main(*sys.argv[1:])
