#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import activity

TESTS = Path(__file__).resolve().parent
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
STAGES = ("6_final", "7_route", "6_cts", "4_place")     # latest first, along the back end's chain
RUNS = {
    "workload": "stream",
    "idle": "quiet",
    "partial": "stream",
    "partial_upper": "stream",
    "partial_alt": "stream",
}
CORNERS = ("SS", "TT")      # the statement's corner, judged, then the typical one, recorded
IDLE_LIMIT = 15.0           # percent of full load
PARTIAL_LIMIT = 60.0        # percent of full load, with half the channels masked: random, upper-half and alternate masks
MACRO_MW = 4.0              # per register-file macro, from the specification
ANNOTATED_SHARE = 95.0      # percent of the design's pins


class CheckError(Exception):
    pass


def run(command, log, env=None, timeout=None):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - start


def pick_database(build_dir, say):
    """The latest stage of the chain whose database is not older than an earlier stage's."""
    found = [(stage, build_dir / f"{stage}.odb") for stage in STAGES if (build_dir / f"{stage}.odb").is_file()]
    if not found:
        raise CheckError(f"no database of {', '.join(STAGES)} in {build_dir}")
    for index, (stage, path) in enumerate(found):
        newer = [earlier for _, earlier in found[index + 1:] if earlier.stat().st_mtime > path.stat().st_mtime]
        if newer:
            say(f"note          {path} skipped, older than {newer[0]}")
            continue
        return stage, path
    return found[-1]


def digest(paths, extra=""):
    hasher = hashlib.sha256(extra.encode())
    for path in paths:
        hasher.update(str(path).encode())
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Power ratios of the netlist from the testbench's own activity.")
    build_dir = Path(os.environ.get("BUILD_DIR", f"build/flow/{os.environ.get('LANES', '1')}"))
    parser.add_argument("--db", type=Path, help="database, by default the latest stage in BUILD_DIR")
    parser.add_argument("--netlist", type=Path, help="netlist of that database, by default written from it")
    parser.add_argument("--spef", type=Path,
                        help="parasitics of that database, by default 6_final.spef, else extracted or estimated")
    parser.add_argument("--out", type=Path, default=Path("build/metrics/power"))
    parser.add_argument("--report", type=Path, default=Path("build/metrics/power.txt"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_THREADS", "4")))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each simulation")
    parser.add_argument("--toggle-all", metavar="RUN", choices=sorted(RUNS), action="append", default=[],
                        help="replace the activity of RUN with every pin toggling each cycle (bad-input check)")
    args = parser.parse_args()
    threads = max(1, min(args.threads, 4))
    started = time.time()
    lines = []

    def say(line):
        print(line, flush=True)
        lines.append(line)

    try:
        verdict = measure(args, build_dir, threads, say)
    except (CheckError, activity.NetlistError) as error:
        say(f"FAIL power: {error}")
        verdict = False
    say(f"time          {time.time() - started:.0f} s")
    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines) + "\n")
    sys.exit(0 if verdict else 1)


def measure(args, build_dir, threads, say):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    openroad = os.environ.get("OPENROAD", "openroad")
    verilator = os.environ.get("VERILATOR", "verilator")
    args.out.mkdir(parents=True, exist_ok=True)

    # DATABASE AND NETLIST
    if args.db:
        stage, database = args.db.stem, args.db
    else:
        stage, database = pick_database(build_dir, say)
    if not database.is_file():
        raise CheckError(f"missing database {database}")
    say(f"database      {database}")
    final = stage == "6_final"
    netlist = args.netlist
    final_netlist = build_dir / "6_final.v"
    if netlist is None and final and final_netlist.is_file():
        if final_netlist.stat().st_mtime >= database.stat().st_mtime:
            netlist = final_netlist
        else:
            say(f"note          {final_netlist} skipped, older than the database")
    spef = args.spef
    final_spef = build_dir / "6_final.spef"
    if spef is None and final and final_spef.is_file():
        if final_spef.stat().st_mtime >= database.stat().st_mtime:
            spef = final_spef
        else:
            say(f"note          {final_spef} skipped, older than the database")
    for path in (netlist, spef):
        if path is not None and not path.is_file():
            raise CheckError(f"missing {path}")
    if netlist is None:
        netlist = args.out / f"{stage}.v"
        env = dict(os.environ, POWER_DB=str(database), POWER_NETLIST=str(netlist))
        code, seconds = run([openroad, "-exit", "-no_init", "-no_splash", "-threads", "1",
                             str(TESTS / "write_netlist.tcl")], args.out / "write_netlist.log", env=env)
        if code or not netlist.is_file():
            raise CheckError(f"write_verilog failed, see {args.out / 'write_netlist.log'}")
        say(f"netlist       {netlist} (written from the database in {seconds:.0f} s)")
    else:
        say(f"netlist       {netlist}")
    if not final:
        say("estimate      the database is not the final one, so every figure is an estimate")

    # SIMULATION MODELS
    kit_dir = flow_home / "platforms" / "asap7" / "verilog" / "stdcell"
    kit_files = []
    for group in KIT_GROUPS:
        found = sorted(kit_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            raise CheckError(f"expected one {group} model in {kit_dir}, found {len(found)}")
        kit_files += found
    kit_files.append(kit_dir / "empty.v")
    bench = Path("tb/leman_fpu_tb.sv")
    macro_model = Path("model/fakeregfile_128x64.v")
    design = Path("design.json")
    for path in kit_files + [bench, macro_model, design]:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    period = json.loads(design.read_text())["clocks"][0]["period_ns"]

    parsed = activity.Netlist(netlist)
    simulated = args.out / "leman_fpu_sim.v"
    masters, renamed = activity.write_simulation_copy(parsed, simulated)
    if renamed:
        say(f"note          {renamed} instances renamed in the simulation copy, their names repeat a net's")
    known = {"fakeregfile_128x64"}
    for path in kit_files:
        known.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    missing = sorted(masters - known)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    macros = sum(1 for master, _, _ in parsed.instances if master == "fakeregfile_128x64")
    if macros == 0:
        raise CheckError(f"no fakeregfile_128x64 in {netlist}")

    # BUILD
    keys = activity.net_keys(parsed)
    bind = args.out / "leman_fpu_power_bind.sv"
    activity.write_bind(keys, bind)
    sources = [TESTS / "leman_fpu_power_probe.sv", bind, bench, simulated, macro_model] + kit_files
    obj_dir = args.out / "obj"
    binary = obj_dir / "Vleman_fpu_tb"
    command = [verilator, "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               "--top-module", "leman_fpu_tb", "-j", str(threads), "--Mdir", str(obj_dir)]
    command += [str(path) for path in sources]
    stamp = obj_dir / "sources.sha256"
    wanted = digest(sources, " ".join(command))
    if binary.is_file() and stamp.is_file() and stamp.read_text() == wanted:
        say("simulation    build reused")
    else:
        code, seconds = run(command, args.out / "verilator.log")
        if code or not binary.is_file():
            raise CheckError(f"Verilator failed, see {args.out / 'verilator.log'}")
        stamp.write_text(wanted)
        say(f"simulation    built in {seconds:.0f} s with {len(keys)} nets probed")

    # BENCH RUNS
    def simulate(name):
        log = args.out / f"{name}.log"
        counts = args.out / f"{name}.counts"
        if counts.exists():
            counts.unlink()
        code, seconds = run([str(binary), f"+test={name}", f"+power_window={RUNS[name]}",
                             f"+power_counts={counts}", f"+period_ns={period}"], log, timeout=args.timeout)
        text = log.read_text().splitlines()
        if code or any("BENCH FAIL" in line for line in text) or "BENCH PASS" not in text:
            raise CheckError(f"bench run {name} on the netlist did not pass, see {log}")
        activity.check_window(log)
        if not counts.is_file():
            raise CheckError(f"bench run {name} wrote no {counts}")
        return seconds

    names = list(RUNS)
    with ThreadPoolExecutor(max_workers=threads) as pool:
        seconds = list(pool.map(simulate, names))
    say(f"simulation    {len(names)} runs, the longest in {max(seconds):.0f} s")

    # ACTIVITY
    saifs = []
    for name in names:
        window, counts = activity.read_counts(args.out / f"{name}.counts", keys)
        clock = counts.get(("clk_core", None))
        if clock is None or abs(clock[1] - 2 * window.cycles) > 1:
            raise CheckError(f"clk_core toggled {clock and clock[1]} times in {window.cycles} cycles of {name}")
        if sum(toggles for _, toggles in counts.values()) <= clock[1]:
            raise CheckError(f"nothing but the clock toggles in the {name} window")
        toggle_all = name in args.toggle_all
        saif = args.out / f"{name}.saif"
        pins = activity.write_saif(parsed, counts, window, saif, toggle_all=toggle_all)
        saifs.append((name, saif, pins))
        label = ", replaced by every pin toggling each cycle (bad-input check)" if toggle_all else ""
        say(f"window        {name}: {window.cycles} core cycles from {window.start / 1000:.1f} ns, "
            f"{pins} pins{label}")

    # POWER
    # One OpenROAD run per corner, side by side, on the same activity.
    def corner_power(corner):
        out = args.out / corner.lower()
        env = dict(os.environ, POWER_DB=str(database), POWER_SPEF=str(spef or ""), POWER_OUT=str(out),
                   POWER_CORNER=corner, POWER_SAIFS=" ".join(f"{name} {saif}" for name, saif, _ in saifs))
        for name, value in (("FLOW_DIR", "flow"), ("DESIGN_DIR", "flow/leman_fpu"), ("CONSTRAINTS_DIR", "constraints")):
            env.setdefault(name, value)
        out.mkdir(parents=True, exist_ok=True)
        log = out / "power.log"
        code, _ = run([openroad, "-exit", "-no_init", "-no_splash", "-threads", str(max(1, threads // len(CORNERS))),
                       str(TESTS / "power.tcl")], log, env=env)
        if code:
            raise CheckError(f"OpenROAD failed at {corner}, see {log}")
        return out, log.read_text()

    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        results = dict(zip(CORNERS, pool.map(corner_power, CORNERS)))
    for corner, (out, text) in results.items():
        if f"POWER liberty {corner}" not in text:
            raise CheckError(f"no {corner} Liberty reported in {out / 'power.log'}")
        if "POWER parasitics placement" in text and final:
            raise CheckError("the final database has no routing to extract")
    for line in results[CORNERS[0]][1].splitlines():
        if line.startswith("POWER clocks") or line.startswith("POWER parasitics"):
            say(f"{line[6:].split()[0]:<13} {' '.join(line[6:].split()[1:])}")

    cells = {corner: {} for corner in CORNERS}
    for corner, (out, _) in results.items():
        for name, saif, pins in saifs:
            annotation = (out / f"{name}.annotation.txt").read_text()
            annotated = re.search(r"^saif\s+(\d+)", annotation, re.M)
            unannotated = re.search(r"^unannotated\s+(\d+)", annotation, re.M)
            if not annotated or not unannotated:
                raise CheckError(f"no annotation counts in {out / f'{name}.annotation.txt'}")
            annotated = int(annotated.group(1))
            total_pins = annotated + int(unannotated.group(1))
            if annotated != pins:
                raise CheckError(f"{corner} {name}: {pins} pins in the SAIF, {annotated} annotated")
            if 100.0 * annotated / total_pins < ANNOTATED_SHARE:
                raise CheckError(f"{corner} {name}: only {annotated} of {total_pins} pins annotated")
            report = json.loads((out / f"{name}.power.json").read_text())
            cells[corner][name] = design_power(report)
            if cells[corner][name]["total"] <= 0.0:
                raise CheckError(f"{corner} {name}: no standard-cell power reported")
    say(f"annotation    {annotated} of {total_pins} pins from the SAIF files")
    say(f"macros        {macros} x {MACRO_MW:.0f} mW = {macros * MACRO_MW:.0f} mW, outside the ratios")

    # FIGURES
    # Only the statement's corner is judged. The typical figures are kept beside it.
    verdict = True
    for corner in CORNERS:
        judged = corner == CORNERS[0]
        say(f"corner        {corner}, {'judged' if judged else 'typical, recorded only'}")
        for name, label in (("workload", "full load"), ("idle", "idle"), ("partial", "partial load"),
                            ("partial_upper", "upper half"), ("partial_alt", "alternate")):
            power = cells[corner][name]
            say(f"{label:<13} {power['total'] * 1e3:7.3f} mW in standard cells (internal {power['internal'] * 1e3:.3f}, "
                f"switching {power['switching'] * 1e3:.3f}, leakage {power['leakage'] * 1e3:.3f} mW)")
        for name, label, limit in (("idle", "idle/full", IDLE_LIMIT), ("partial", "partial/full", PARTIAL_LIMIT),
                                   ("partial_upper", "upper/full", PARTIAL_LIMIT),
                                   ("partial_alt", "alternate/full", PARTIAL_LIMIT)):
            ratio = 100.0 * cells[corner][name]["total"] / cells[corner]["workload"]["total"]
            if not judged:
                say(f"{label:<13} {ratio:.1f}% ({corner}, not judged)")
                continue
            passed = ratio <= limit
            verdict = verdict and passed
            say(f"{label:<13} {ratio:.1f}% (limit {limit:.0f}% at {corner}) {'PASS' if passed else 'FAIL'}")
    say("PASS power" if verdict else "FAIL power")
    return verdict


def design_power(report):
    """Standard-cell power in W by component, the total less the macro group."""
    try:
        return {part: float(report["Total"][part]) - float(report["Macro"][part])
                for part in ("internal", "switching", "leakage", "total")}
    except (KeyError, TypeError, ValueError):
        raise CheckError(f"unexpected report_power json with groups {sorted(report)}")


if __name__ == "__main__":
    main()
