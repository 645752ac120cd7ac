#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
CHAIN_CLOCKS = {chain: "core_clk" for chain in range(16)}
CHAIN_CLOCKS[16] = "ring_clk"

# Cycles of scan_out that must match once the chain is full, so that a
# chance match of a shorter or longer delay is ruled out.
MIN_OVERLAP = 128


def run(command, log, timeout=1800):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"ERROR: stopped after {timeout} s\n")
            return 124


def log_excerpt(log, count=5):
    lines = Path(log).read_text(errors="replace").strip().splitlines()
    errors = [line for line in lines if re.search(r"error:|: error|[Ff]atal|FATAL|ERROR", line)]
    return " | ".join(errors[:3] if errors else lines[-count:])


def read_report(path):
    chains = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:4] != ["chain", "clock", "length", "inverting"]:
        raise ValueError(f"{path} has no 'chain clock length inverting' header")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        chain = int(fields[0])
        if chain in chains:
            raise ValueError(f"chain {chain} is listed twice")
        chains[chain] = {"clock": fields[1], "length": int(fields[2]), "inverting": fields[3] == "yes"}
    return chains


def cell_models(work):
    models = work / "cells.v"
    if models.exists():
        return models
    commands = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            for lib in sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")):
                commands.append(f"read_liberty -overwrite -ignore_miss_func {lib}")
    commands.append(f"write_verilog -noattr {models}.new")
    if run(["yosys", "-q", "-p", "; ".join(commands)], work / "cells.log") != 0:
        raise RuntimeError("yosys could not write the cell models: " + log_excerpt(work / "cells.log"))
    Path(f"{models}.new").rename(models)
    return models


def measure(inputs, outputs, limit):
    inverse = inputs.translate(str.maketrans("01", "10"))
    cycles = len(inputs)
    for delay in range(1, limit + 1):
        tail = outputs[delay:]
        if tail == inputs[:cycles - delay]:
            return delay, False
        if tail == inverse[:cycles - delay]:
            return delay, True
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    failed = 0

    def result(ok, item, detail):
        nonlocal failed
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
        failed += 0 if ok else 1

    def finish():
        print(f"scan_flush: {failed} failed" if failed else "scan_flush: all passed")
        sys.exit(1 if failed else 0)

    try:
        report = read_report(args.chains)
    except (OSError, ValueError, IndexError) as error:
        result(False, "report", str(error))
        finish()
    extra = sorted(set(report) - set(CHAIN_CLOCKS))
    if extra:
        result(False, "report", f"chains {extra} are not in the design")

    # Shift long enough for the longest reported chain and then as many cycles again.
    longest = max([entry["length"] for entry in report.values()] + [1])
    cycles = 2 * longest + 2 * MIN_OVERLAP
    trace = work / "trace.txt"
    trace.unlink(missing_ok=True)

    start = time.time()
    try:
        models = cell_models(work)
    except RuntimeError as error:
        result(False, "simulation", str(error))
        finish()
    sources = [ROOT / "tests/scan/scan_flush_tb.sv", Path(args.netlist).resolve(), models,
               ROOT / "tests/scan/ICGx1_ASAP7_75t_R.v", *sorted((ROOT / "model/macros").glob("*.sv"))]
    image = work / "flush.vvp"
    if run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb", *map(str, sources)], work / "compile.log") != 0:
        result(False, "simulation", "iverilog failed: " + log_excerpt(work / "compile.log"))
        finish()
    if run(["vvp", "-n", str(image), f"+cycles={cycles}", f"+trace={trace}", f"+seed={args.seed}"], work / "simulate.log") != 0:
        result(False, "simulation", "vvp failed: " + log_excerpt(work / "simulate.log"))
        finish()

    rows = [line.split() for line in trace.read_text().splitlines()] if trace.exists() else []
    if len(rows) != cycles:
        result(False, "simulation", f"{len(rows)} of {cycles} cycles in {trace}")
        finish()
    result(True, "simulation", f"{cycles} shift cycles in {time.time() - start:.0f} s")

    # Bit i of the printed vectors is chain i, counted from the right.
    measured = 0
    for chain, clock in CHAIN_CLOCKS.items():
        item = f"chain_{chain}"
        inputs = "".join(row[1][-1 - chain] for row in rows)
        outputs = "".join(row[2][-1 - chain] for row in rows)
        length, inverting = measure(inputs, outputs, cycles - MIN_OVERLAP)
        entry = report.get(chain)

        if length is None:
            after = outputs[entry["length"]:] if entry else outputs[cycles // 2:]
            unknown = sum(bit not in "01" for bit in after)
            if unknown:
                detail = f"scan_out unknown in {unknown} of {len(after)} cycles once the chain is full"
            elif len(set(after)) == 1:
                detail = f"scan_out stuck at {after[0]}"
            else:
                detail = f"pattern not returned within {cycles - MIN_OVERLAP} cycles"
            result(False, item, detail)
            continue

        measured += length
        problems = []
        if entry is None:
            problems.append("not in the chain report")
        else:
            if entry["clock"] != clock:
                problems.append(f"reported on {entry['clock']}, expected {clock}")
            if entry["length"] != length:
                problems.append(f"reported length {entry['length']}")
            if entry["inverting"] != inverting:
                problems.append(f"reported {'inverting' if entry['inverting'] else 'non-inverting'}")
        if inverting != bool(length % 2):
            problems.append("polarity does not follow the length, so a stage does not invert")
        polarity = "inverted" if inverting else "not inverted"
        detail = f"measured length {length}, {polarity}, {cycles - length} bits returned"
        result(not problems, item, detail + ("; " + ", ".join(problems) if problems else ""))

    # every flip-flop of the netlist on a chain
    masters = re.findall(r"^\s*(\w*(?:DFF|SDF)\w*)\s+\\?\S+\s+\(", Path(args.netlist).read_text(), re.MULTILINE)
    scan_flops = sum(master.startswith("SDF") for master in masters)
    plain_flops = len(masters) - scan_flops
    result(measured == scan_flops and plain_flops == 0, "flops",
           f"{measured} stages measured, {scan_flops} scan and {plain_flops} other flip-flops in the netlist")

    finish()


if __name__ == "__main__":
    main()
