#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

TESTS = Path(__file__).resolve().parent
sys.path.insert(0, str(TESTS.parent / "scan"))
from run_scan_sim import KIT_GROUPS, kit_modules, rewrite_netlist, write_flop_wrappers  # noqa: E402


def fail(message):
    print(f"FAIL id read: {message}")
    sys.exit(1)


def run(command, log, timeout=None):
    start = time.time()
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            fail(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="Read the ID register over APB from a final netlist in Icarus.")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist without taps and fill")
    parser.add_argument("--expect", required=True, help="ID value, for example 0x4C4D0101")
    parser.add_argument("--out", type=Path, default=Path("build/eco_metal/id_sim"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    args = parser.parse_args()

    try:
        expected = int(args.expect, 16)
    except ValueError:
        fail(f"--expect {args.expect} is no hexadecimal value")
    if not 0 <= expected < 1 << 32:
        fail(f"--expect {args.expect} is wider than 32 bits")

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
    for path in kit_files + [macro_model, args.netlist]:
        if not path.is_file():
            fail(f"missing {path}")
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # SIMULATION MODELS
    simulated = args.out / "leman_fpu_sim.v"
    masters, flops, _, _ = rewrite_netlist(args.netlist, simulated, 0)
    known = kit_modules(kit_dir) | {"fakeregfile_128x64", "leman_fpu"}
    missing = sorted(masters - known)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    wrappers = args.out / "scan_flops_sim.v"
    write_flop_wrappers(flops, wrappers)

    # COMPILE
    vvp_file = args.out / "id_sim.vvp"
    command = ["iverilog", "-g2005", "-o", str(vvp_file), "-s", "leman_fpu_id_tb",
               str(TESTS / "leman_fpu_id_tb.v"), str(simulated), str(wrappers), str(macro_model)]
    command += [str(path) for path in kit_files]
    code, seconds = run(command, args.out / "iverilog.log")
    if code:
        fail(f"iverilog failed, see {args.out / 'iverilog.log'}")
    print(f"{args.netlist} compiled in {seconds:.0f} s")

    # READ
    log = args.out / "id_sim.log"
    code, seconds = run(["vvp", "-n", str(vvp_file), f"+expect={expected:08x}"], log, timeout=args.timeout)
    verdicts = [line for line in log.read_text().splitlines() if line.startswith(("PASS", "FAIL"))]
    print(f"simulated in {seconds:.0f} s, {time.time() - started:.0f} s in all")
    if len(verdicts) != 1:
        fail(f"vvp ended with {code} and {len(verdicts)} verdict lines, see {log}")
    print(verdicts[0])
    sys.exit(0 if verdicts[0].startswith("PASS") and code == 0 else 1)


if __name__ == "__main__":
    main()
