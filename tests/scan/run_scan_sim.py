#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

TESTS = Path(__file__).resolve().parent
CHAINS = 8
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLOP_DELAY = "0.05"     # ns on every scan flop output in the simulation model

CELL_LINE = re.compile(r"^(\s*)(\w+?)_ASAP7_75t_(L|R|SL)(\s)")
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
SI_PIN = re.compile(r"\.SI\(([^()]*)\)")
REPORT_LINE = re.compile(r"^(\d+)\s+(clk_core|clk_apb)\s+(\d+)\s")
UNSCANNED_LINE = re.compile(r"^unscanned flops\s+(\d+)$")
SPARE_LINE = re.compile(r"^spare flops, unscanned\s+(\d+)$")
SPARE_FLOP_LINE = re.compile(r"^\s*SDFH\w+\s+\\?spare_c\d+_\w+\s*\(")


def fail(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def run(command, log, env=None, timeout=None):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - start


def read_lengths(report):
    if not report.is_file():
        fail(f"no chain report {report}")
    lengths = {}
    clocks = {}
    unscanned = None
    spares = None
    for line in report.read_text().splitlines():
        match = REPORT_LINE.match(line)
        if match:
            chain = int(match.group(1))
            clocks[chain] = match.group(2)
            lengths[chain] = int(match.group(3))
        match = UNSCANNED_LINE.match(line)
        if match:
            unscanned = int(match.group(1))
        match = SPARE_LINE.match(line)
        if match:
            spares = int(match.group(1))
    if unscanned is None:
        fail(f"{report} has no count of unscanned flops")
    if spares is None:
        fail(f"{report} has no count of spare flops")
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    for chain in range(CHAINS):
        want = "clk_core" if chain < 7 else "clk_apb"
        if clocks[chain] != want:
            fail(f"chain {chain} is on {clocks[chain]} in {report}, expected {want}")
    return [lengths[chain] for chain in range(CHAINS)], unscanned, spares


def kit_modules(kit_dir):
    names = set()
    for path in sorted(kit_dir.glob("*.v")):
        if path.name == "dff.v":
            continue
        names.update(re.findall(r"^module\s+(\w+)", path.read_text(), re.M))
    return names


def rewrite_netlist(source, target, cut):
    # Every cell is mapped to its RVT model, and each scan flop to a wrapper with an output delay.
    # Without the delay, a flop on a gated clock samples its neighbour's new value in the same time
    # step, because the clock gate adds a delta cycle that the data path does not have.
    masters = set()
    flops = set()
    si_count = 0
    cut_instance = None
    instance = None
    lines = []
    for line in source.read_text().splitlines():
        header = INSTANCE_LINE.match(line)
        if header:
            instance = header.group(2)
        match = CELL_LINE.match(line)
        if match:
            base = match.group(2)
            if base.startswith("SDF"):
                flops.add(base)
                line = CELL_LINE.sub(rf"\g<1>{base}_scan_sim\g<4>", line, count=1)
            else:
                masters.add(f"{base}_ASAP7_75t_R")
                line = CELL_LINE.sub(rf"\g<1>{base}_ASAP7_75t_R\g<4>", line, count=1)
        elif header and header.group(1) != "module":
            masters.add(header.group(1))
        if SI_PIN.search(line):
            si_count += 1
            if si_count == cut:
                line = SI_PIN.sub(".SI(1'b0)", line, count=1)
                cut_instance = instance
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    return masters, flops, si_count, cut_instance


def write_flop_wrappers(flops, target):
    text = ["`timescale 1ns/10ps", ""]
    for base in sorted(flops):
        text += [
            f"module {base}_scan_sim (QN, D, SE, SI, CLK);",
            "    output QN;",
            "    input  D, SE, SI, CLK;",
            "    wire   model_qn;",
            f"    {base}_ASAP7_75t_R model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));",
            f"    assign #({FLOP_DELAY}) QN = model_qn;",
            "endmodule",
            "",
        ]
    target.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of the placed netlist in Icarus.")
    build_dir = Path(os.environ.get("BUILD_DIR", f"build/flow/{os.environ.get('LANES', '1')}"))
    parser.add_argument("--db", type=Path, default=build_dir / "4_place.odb")
    parser.add_argument("--report", type=Path, default=build_dir / "reports" / "4_place_scan.txt")
    parser.add_argument("--out", type=Path, default=Path("build/scan/sim"))
    parser.add_argument("--margin", type=int, default=64, help="shifts beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", type=int, default=0, help="tie the Nth SI pin of the netlist low")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the simulation")
    args = parser.parse_args()

    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    kit_dir = flow_home / "platforms" / "asap7" / "verilog" / "stdcell"
    kit_files = []
    for group in KIT_GROUPS:
        found = sorted(kit_dir.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(found) != 1:
            fail(f"expected one {group} model in {kit_dir}, found {len(found)}")
        kit_files += found
    kit_files.append(kit_dir / "empty.v")
    macro_model = Path("model/fakeregfile_128x64.v")
    for path in kit_files + [macro_model, args.db]:
        if not path.is_file():
            fail(f"missing {path}")

    lengths, unscanned, spares = read_lengths(args.report)
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # NETLIST
    netlist = args.out / "leman_fpu_placed.v"
    env = dict(os.environ, SCAN_DB=str(args.db), SCAN_NETLIST=str(netlist))
    openroad = os.environ.get("OPENROAD", "openroad")
    code, seconds = run([openroad, "-exit", "-no_init", "-no_splash", "-threads", "1",
                         str(TESTS / "write_netlist.tcl")], args.out / "write_netlist.log", env=env)
    if code or not netlist.is_file():
        fail(f"write_verilog failed, see {args.out / 'write_netlist.log'}")
    print(f"netlist from {args.db} in {seconds:.0f} s")

    # SIMULATION MODELS
    simulated = args.out / "leman_fpu_sim.v"
    masters, flops, si_count, cut_instance = rewrite_netlist(netlist, simulated, args.cut)
    if args.cut:
        if cut_instance is None:
            fail(f"--cut {args.cut} is past the {si_count} SI pins of the netlist")
        print(f"SI of {cut_instance} tied low (SI pin {args.cut} of {si_count})")
    # Spare flops stay out of the chains, so their SI pins are counted apart.
    spare_flops = sum(1 for line in netlist.read_text().splitlines() if SPARE_FLOP_LINE.match(line))
    if spare_flops != spares:
        fail(f"the netlist has {spare_flops} spare flops, the report {spares}")
    if si_count != sum(lengths) + unscanned + spares:
        fail(f"the netlist has {si_count} SI pins, the report {sum(lengths)} chained, {unscanned} unscanned "
             f"and {spares} spare flops")
    known = kit_modules(kit_dir) | {"fakeregfile_128x64", "leman_fpu"}
    missing = sorted(masters - known)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    wrappers = args.out / "scan_flops_sim.v"
    write_flop_wrappers(flops, wrappers)
    length_file = args.out / "chain_lengths.hex"
    length_file.write_text("".join(f"{length:08x}\n" for length in lengths))
    print("chain lengths " + " ".join(str(length) for length in lengths))

    # COMPILE
    vvp_file = args.out / "scan_sim.vvp"
    command = ["iverilog", "-g2005", "-o", str(vvp_file), "-s", "leman_fpu_scan_tb",
               str(TESTS / "leman_fpu_scan_tb.v"), str(simulated), str(wrappers), str(macro_model)]
    command += [str(path) for path in kit_files]
    code, seconds = run(command, args.out / "iverilog.log")
    if code:
        fail(f"iverilog failed, see {args.out / 'iverilog.log'}")
    print(f"compiled in {seconds:.0f} s")

    # SHIFT
    log = args.out / "scan_sim.log"
    code, seconds = run(["vvp", "-n", str(vvp_file), f"+lengths={length_file}", f"+margin={args.margin}",
                         f"+seed={args.seed}"], log, timeout=args.timeout)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("chain "):
            print(line)
    verdicts = [line for line in lines if line.startswith(("PASS", "FAIL"))]
    print(f"simulated in {seconds:.0f} s, {time.time() - started:.0f} s in all")
    if len(verdicts) != 1:
        fail(f"vvp ended with {code} and {len(verdicts)} verdict lines, see {log}")
    print(verdicts[0])
    sys.exit(0 if verdicts[0].startswith("PASS") and code == 0 else 1)


if __name__ == "__main__":
    main()
