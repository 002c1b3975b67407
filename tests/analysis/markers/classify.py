#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# The router's checker (drt::check_drc) works in tiles of 7 x 7 GCells.
TILE_GCELLS = 7
EDGE_MARGIN = 0.06  # um from a tile edge

POWER_NETS = {"VDD", "VSS"}

# INSTANCE NAMES
# filler_placement names fill and decap cells FILLER_*, tapcell names taps TAP_* and endcaps PHY_EDGE_*.
INSTANCE_KINDS = [
    ("fill or decap cell", re.compile(r"FILLER_")),
    ("tap cell", re.compile(r"(TAP|PHY_EDGE)_")),
    ("macro", re.compile(r".*\.u_macro$")),
]

TYPE_LINE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SOURCE_LINE = re.compile(r"^\s*srcs:(.*)$")
COMMENT_LINE = re.compile(r"^\s*comment:")
BBOX_LINE = re.compile(
    r"^\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)\s*$")
SOURCE_PREFIXES = ("net:", "inst:", "iterm:", "bterm:", "obstruction:")


class ReportError(Exception):
    pass


def instance_kind(name):
    for kind, pattern in INSTANCE_KINDS:
        if pattern.match(name):
            return kind
    return "cell"


def split_sources(text, number):
    sources = []
    for token in text.split():
        if token.startswith(SOURCE_PREFIXES):
            sources.append(token)
        elif sources and sources[-1].startswith("obstruction:"):
            sources[-1] += " " + token
        else:
            raise ReportError("line %d: unknown source %r" % (number, token))
    return sources


def read_report(path):
    markers = []
    marker = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = TYPE_LINE.match(line)
            if match:
                if marker is not None:
                    raise ReportError("line %d: marker of line %d has no bbox" % (number, marker["line"]))
                marker = {"type": match.group(1), "line": number, "sources": None}
                continue
            if marker is None:
                raise ReportError("line %d: cannot read %r" % (number, line.rstrip()))
            match = SOURCE_LINE.match(line)
            if match and marker["sources"] is None:
                marker["sources"] = split_sources(match.group(1), number)
                continue
            if COMMENT_LINE.match(line) and marker["sources"] is not None:
                continue
            match = BBOX_LINE.match(line)
            if match and marker["sources"] is not None:
                marker["bbox"] = tuple(float(value) for value in match.groups()[:4])
                marker["layer"] = match.group(5)
                markers.append(marker)
                marker = None
                continue
            raise ReportError("line %d: cannot read %r" % (number, line.rstrip()))
    if marker is not None:
        raise ReportError("marker of line %d has no bbox" % marker["line"])
    return markers


def source_group(source):
    kind, name = source.split(":", 1)
    if kind == "net":
        return "power grid" if name in POWER_NETS else "wire"
    if kind == "inst":
        return instance_kind(name) + " obstruction"
    if kind == "iterm":
        return instance_kind(name.rsplit("/", 1)[0]) + " pin"
    if kind == "bterm":
        return "top-level pin"
    return "blockage"


def is_cell_group(group):
    return group.endswith((" obstruction", " pin")) and group != "top-level pin"


def cause(marker):
    sources = marker["sources"]
    groups = sorted(source_group(source) for source in sources)
    if len(set(sources)) == len(sources):
        if groups == ["wire"]:
            return "one net's own shapes"
        if groups == ["wire", "wire"]:
            return "wire against wire"
        if len(groups) == 2 and "wire" in groups:
            groups.remove("wire")
            return groups[0] + " against wire"
        if len(groups) in (1, 2) and all(is_cell_group(group) for group in groups):
            return "cells' own shapes"
        if groups in (["power grid"], ["power grid", "power grid"]):
            return "power grid's own shapes"
        if len(groups) == 2 and "power grid" in groups:
            groups.remove("power grid")
            if is_cell_group(groups[0]):
                return groups[0] + " against power grid"
    raise ReportError("marker of line %d (%s on %s): no cause for sources %s"
                      % (marker["line"], marker["type"], marker["layer"], " ".join(sources) or "(none)"))


def at_tile_edge(bbox, gcell, origin):
    tile = TILE_GCELLS * gcell
    for value in bbox:
        offset = (value - origin) % tile
        if min(offset, tile - offset) <= EDGE_MARGIN + 1e-9:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description="Sort the markers of a detailed router DRC report by type, layer and cause.")
    parser.add_argument("report")
    parser.add_argument("--gcell", type=float, help="GCell step in um, to count markers at the checker's tile edges")
    parser.add_argument("--gcell-origin", type=float, default=0.0, help="GCell grid origin in um")
    args = parser.parse_args()

    try:
        markers = read_report(args.report)
        rows = defaultdict(list)
        for marker in markers:
            rows[(marker["type"], marker["layer"], cause(marker))].append(marker)
    except (ReportError, OSError) as error:
        sys.exit("classify.py: %s: %s" % (args.report, error))

    header = ["type", "layer", "cause", "count"]
    if args.gcell:
        header.append("at a tile edge")
    header.append("example (um)")
    table = [header]
    for key in sorted(rows):
        group = rows[key]
        row = list(key) + [str(len(group))]
        if args.gcell:
            row.append(str(sum(at_tile_edge(m["bbox"], args.gcell, args.gcell_origin) for m in group)))
        row.append("(%.4f, %.4f) - (%.4f, %.4f)" % group[0]["bbox"])
        table.append(row)

    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    total = "%d markers" % len(markers)
    if args.gcell:
        edge = sum(at_tile_edge(m["bbox"], args.gcell, args.gcell_origin) for m in markers)
        total += ", %d within %.2f um of an edge of the checker's %.2f um tiles" % (edge, EDGE_MARGIN, TILE_GCELLS * args.gcell)
    print(total)


if __name__ == "__main__":
    main()
