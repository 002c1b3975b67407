#!/usr/bin/env python3
"""Standard-cell power of make power's runs broken down by unit of the design.

It reads the SAIF files that a make power run left in its folder, so the activity is that run's own, and
has OpenSTA report the power of every cell. Cells are given to units by their names in the flat netlist:
  - registers and logic keep the name of their RTL module instance (u_crossbar, u_collector, ...);
  - the collector's slot halves are split by ping-pong set, and the rest of the collector (load enables and
    the operand multiplexers) is the operand select, with the sequencer's operand select copies;
  - the lane front end is the E0 registers of the lane and the combinational cells of the lane that feed them;
  - buffers and inverters that the flow added (timing repair, hold cells) go to the unit of the cell that
    drives their net, followed back through other added buffers;
  - clock gates (ICG cells) and clock tree buffers are rows of their own, and are also split by the unit
    of the registers that they clock.
It fails unless the cells of each run add up to the standard-cell power that make power reported from the
same SAIF file, within 0.2%.
"""
import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

import activity

TESTS = Path(__file__).resolve().parent
RUNS = ("workload", "partial_upper", "partial_alt", "partial", "idle")
LABELS = {"workload": "full load", "partial_upper": "upper half", "partial_alt": "alternate",
          "partial": "random half", "idle": "idle"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "CO", "S", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ADDED = re.compile(r"^(BUF|INV|HB|CKINV|TIE)")
UNITS = (
    ("u_apb", "APB"),
    ("u_bank_arbiter", "bank arbiter"),
    ("u_crossbar", "crossbar"),
    ("u_writeback", "writeback"),
    ("u_fill_buffer", "fill buffer"),
    ("u_rdout_buffer", "read-out buffer"),
    ("u_sequencer.gen_operand_copy", "operand select"),
    ("u_sequencer", "sequencer and scoreboard"),
    ("u_scoreboard", "sequencer and scoreboard"),
    ("u_dispatch_queue", "dispatch and completion"),
    ("u_port_dispatch", "dispatch and completion"),
    ("u_completion", "dispatch and completion"),
    ("u_core_reset_sync", "dispatch and completion"),
)
ORDER = ("bank arbiter", "crossbar", "collector set 0", "collector set 1", "operand select", "lane front end",
         "lane", "writeback", "clock tree", "clock gates", "APB", "fill buffer", "read-out buffer",
         "sequencer and scoreboard", "dispatch and completion", "physical cells", "other")


SUM_TOLERANCE = 0.002      # share of make power's standard-cell figure


class BreakdownError(Exception):
    pass


def named_unit(name):
    """Unit of a cell that keeps its RTL name, else None."""
    match = re.match(r"^u_collector\.gen_half\[(\d+)\]\.", name)
    if match:
        return f"collector set {int(match.group(1)) // 12}"
    if name.startswith("u_collector."):
        return "operand select"
    if name.startswith("gen_lane["):
        return "lane"
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def classify(netlist):
    masters = {}
    drivers = {}
    loads = defaultdict(list)
    pins_of = {}
    for master, name, pins in netlist.instances:
        masters[name] = master
        pins_of[name] = pins
        for pin, key in pins:
            if key is None:
                continue
            if pin in OUTPUT_PINS:
                drivers[key] = name
            else:
                loads[key].append((name, pin))

    unit = {}
    for name, master in masters.items():
        if master.startswith("ICG"):
            unit[name] = "clock gates"
        elif master.startswith("fakeregfile"):
            unit[name] = "macro"
        else:
            unit[name] = named_unit(name)

    # Clock tree: added buffers and inverters whose output reaches clock pins only.
    def output_net(name):
        for pin, key in pins_of[name]:
            if pin in OUTPUT_PINS and key is not None:
                return key
        return None

    clock_pins = {"CLK", "clk"}
    for name, master in masters.items():
        if unit[name] is None and ADDED.match(master):
            key = output_net(name)
            sinks = loads.get(key, [])
            if sinks and all(pin in clock_pins or (ADDED.match(masters[load]) and unit[load] == "clock tree")
                             for load, pin in sinks):
                unit[name] = "clock tree"
    # A second sweep catches tree levels named before their loads were marked.
    for _ in range(12):
        changed = False
        for name, master in masters.items():
            if unit[name] is None and ADDED.match(master):
                sinks = loads.get(output_net(name), [])
                if sinks and all(pin in clock_pins or unit.get(load) == "clock tree" for load, pin in sinks):
                    unit[name] = "clock tree"
                    changed = True
        if not changed:
            break

    # Added data buffers: the unit of the cell that drives their input, followed back.
    def origin(name, depth=0):
        if unit[name] is not None or depth > 50:
            return unit[name]
        for pin, key in pins_of[name]:
            if pin not in OUTPUT_PINS and key is not None:
                driver = drivers.get(key)
                return origin(driver, depth + 1) if driver else "ports"
        return None

    for name in masters:
        if unit[name] is None:
            found = origin(name)
            unit[name] = found if found not in (None, "clock tree", "clock gates", "macro") else "other"

    # Lane front end: E0 registers and the lane logic that feeds them, back to the first register.
    front = set()
    stack = []
    for name, master in masters.items():
        if re.match(r"^gen_lane\[\d+\]\.u_lane\.e0_", name) and SEQUENTIAL.match(master):
            front.add(name)
            stack.append(name)
    while stack:
        name = stack.pop()
        for pin, key in pins_of[name]:
            if pin in OUTPUT_PINS or pin in clock_pins or key is None:
                continue
            driver = drivers.get(key)
            if driver and driver not in front and unit[driver] == "lane" and not SEQUENTIAL.match(masters[driver]):
                front.add(driver)
                stack.append(driver)
    for name in front:
        unit[name] = "lane front end"

    # Units served by each clock gate and tree buffer: the units of the registers below them.
    served = {}

    def serves(name, depth=0):
        if name in served:
            return served[name]
        counts = defaultdict(int)
        for load, pin in loads.get(output_net(name), []):
            if unit[load] in ("clock tree", "clock gates") and depth < 30:
                for sub, count in serves(load, depth + 1).items():
                    counts[sub] += count
            elif pin in clock_pins:
                counts[unit[load]] += 1
        served[name] = dict(counts)
        return served[name]

    clock_unit = {}
    for name in masters:
        if unit[name] in ("clock tree", "clock gates"):
            counts = serves(name)
            clock_unit[name] = max(counts, key=counts.get) if len(counts) == 1 else "shared"
    return unit, clock_unit, len(front)


def read_power(path):
    power = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6:
            raise BreakdownError(f"{path}:{number}: cannot parse {line!r}")
        power[fields[0].replace("\\", "")] = [fields[1]] + [float(value) for value in fields[2:6]]
    if not power:
        raise BreakdownError(f"{path} holds no cells")
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--power-dir", type=Path, default=Path("build/metrics/power"),
                        help="folder of a make power run, with its SAIF files")
    parser.add_argument("--db", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--spef", type=Path, help="parasitics, else estimated or extracted as make power does")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--corner", choices=("SS", "TT"), default="SS", help="Liberty corner, as in make power")
    args = parser.parse_args()
    try:
        text = run(args)
    except (BreakdownError, activity.NetlistError) as error:
        print(f"FAIL breakdown: {error}")
        sys.exit(1)
    (args.out / "breakdown.txt").write_text(text)
    print(text, end="")


def run(args):
    args.out.mkdir(parents=True, exist_ok=True)
    saifs = []
    for name in RUNS:
        saif = args.power_dir / f"{name}.saif"
        if not saif.is_file():
            raise BreakdownError(f"missing {saif}")
        saifs.append(f"{name} {saif}")
    env = dict(os.environ, POWER_DB=str(args.db), POWER_SPEF=str(args.spef or ""), POWER_OUT=str(args.out),
               POWER_CORNER=args.corner, POWER_SAIFS=" ".join(saifs))
    for name, value in (("FLOW_DIR", "flow"), ("DESIGN_DIR", "flow/leman_fpu"), ("CONSTRAINTS_DIR", "constraints")):
        env.setdefault(name, value)
    log = args.out / "breakdown.log"
    with open(log, "w") as out:
        code = subprocess.run([os.environ.get("OPENROAD", "openroad"), "-exit", "-no_init", "-no_splash",
                               "-threads", str(args.threads), str(TESTS / "breakdown.tcl")],
                              stdout=out, stderr=subprocess.STDOUT, env=env).returncode
    done = log.read_text().count("BREAKDOWN run ")
    if code or done != len(RUNS):
        raise BreakdownError(f"OpenROAD failed or wrote {done} of {len(RUNS)} runs, see {log}")

    unit, clock_unit, front = classify(activity.Netlist(args.netlist))
    power = {name: read_power(args.out / f"{name}.instances.txt") for name in RUNS}
    names = set(power["workload"])
    for name in RUNS:
        if set(power[name]) != names:
            raise BreakdownError(f"{name} reports other cells than workload")
    # Physical cells (fillers, tap cells, decaps) are not in the netlist that write_verilog gives.
    for cell in names - set(unit):
        master = power["workload"][cell][0]
        if not PHYSICAL.match(master):
            raise BreakdownError(f"{cell} ({master}) is reported but not in {args.netlist}")
        unit[cell] = "physical cells"

    totals = {name: defaultdict(float) for name in RUNS}
    cells = defaultdict(int)
    clock_totals = {name: defaultdict(float) for name in RUNS}
    for cell in names:
        group = unit[cell]
        if group == "macro":
            continue
        cells[group] += 1
        for name in RUNS:
            totals[name][group] += power[name][cell][4]
            if group in ("clock tree", "clock gates"):
                clock_totals[name][f"{group}: {clock_unit[cell]}"] += power[name][cell][4]

    # The cells must add up to the figure that make power reported from the same SAIF file, or the
    # breakdown was run on another database, netlist or parasitics than that run.
    for name in RUNS:
        report = args.power_dir / args.corner.lower() / f"{name}.power.json"
        if not report.is_file():
            raise BreakdownError(f"missing {report}")
        figures = json.loads(report.read_text())
        try:
            reported = float(figures["Total"]["total"]) - float(figures["Macro"]["total"])
        except (KeyError, TypeError, ValueError):
            raise BreakdownError(f"unexpected report_power json in {report}")
        summed = sum(totals[name].values())
        if abs(summed - reported) > SUM_TOLERANCE * reported:
            raise BreakdownError(f"{name}: the cells add up to {summed * 1e3:.3f} mW, but make power reported "
                                 f"{reported * 1e3:.3f} mW from the same SAIF file")

    lines = [f"Standard-cell power by unit, mW, at {args.corner}, from the SAIF files of {args.power_dir}",
             f"database {args.db}, netlist {args.netlist}, parasitics {args.spef or 'as make power'}",
             f"lane front end: {front} cells (E0 registers and their lane fan-in)", ""]
    head = f"{'unit':<26}{'cells':>7}" + "".join(f"{LABELS[name]:>13}" for name in RUNS) + f"{'alt-upper':>11}"
    lines.append(head)
    groups = [group for group in ORDER if group in cells] + sorted(set(cells) - set(ORDER))
    for group in groups:
        row = f"{group:<26}{cells[group]:>7}" + "".join(f"{totals[name][group] * 1e3:>13.3f}" for name in RUNS)
        row += f"{(totals['partial_alt'][group] - totals['partial_upper'][group]) * 1e3:>11.3f}"
        lines.append(row)
    row = f"{'total':<26}{sum(cells.values()):>7}" + "".join(
        f"{sum(totals[name].values()) * 1e3:>13.3f}" for name in RUNS)
    row += f"{(sum(totals['partial_alt'].values()) - sum(totals['partial_upper'].values())) * 1e3:>11.3f}"
    lines.append(row)
    full = sum(totals["workload"].values())
    lines.append(f"{'ratio to full load':<33}" + "".join(
        f"{100 * sum(totals[name].values()) / full:>12.1f}%" for name in RUNS))
    lines += ["", "Clock tree and clock gates by the unit of the registers that they clock", head]
    for group in sorted(clock_totals["workload"]):
        row = f"{group:<33}" + "".join(f"{clock_totals[name][group] * 1e3:>13.3f}" for name in RUNS)
        row += f"{(clock_totals['partial_alt'][group] - clock_totals['partial_upper'][group]) * 1e3:>11.3f}"
        lines.append(row)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
