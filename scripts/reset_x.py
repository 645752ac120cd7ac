#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

from scan_flush import cell_models, log_excerpt

ROOT = Path(__file__).resolve().parent.parent
OUTPUTS = [
    "drain_ready", "reinsert_valid", "release_valid", "free_credit", "free_sq_credit",
    "reinsert_sq_kind", "reinsert_sq_index", "lookup_poisoned", "lookup_epoch",
    "reinsert_payload", "reinsert_age", "reinsert_branch", "reinsert_checkpoint",
    "reinsert_operand", "reinsert_src_poisoned", "reinsert_src_tag", "reinsert_dest_valid",
    "reinsert_dest_arch", "reinsert_old_tag", "reinsert_new_tag", "release_tag",
    "ring_out_valid", "ring_out_write", "ring_out_node", "ring_out_address", "ring_out_data",
]

# a concurrent assertion statement, from its optional label to its semicolon
CONCURRENT = re.compile(r"^[ \t]*(\w+[ \t]*:[ \t]*)?assert[ \t]+property\b[^;]*;", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", help="folder that replaces rtl/ (a modified copy)")
    parser.add_argument("--netlist", help="gate-level netlist to simulate in place of the RTL")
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
        print(f"reset_x: {failed} failed" if failed else "reset_x: all passed")
        sys.exit(1 if failed else 0)

    start = time.time()
    if args.netlist:
        try:
            files = [Path(args.netlist).resolve(), cell_models(work)]
        except RuntimeError as error:
            result(False, "simulation", str(error))
            finish()
    else:
        files = [ROOT / name for name in json.loads((ROOT / "design.json").read_text())["files"]]
        if args.rtl:
            files = [Path(args.rtl).resolve() / path.name if path.parent.name == "rtl" else path for path in files]
        # Icarus does not parse concurrent assertions (the drop's rename has
        # one), so the simulation compiles copies without them and says so.
        copies = work / "rtl"
        copies.mkdir(exist_ok=True)
        dropped = 0
        for index, path in enumerate(files):
            text, count = CONCURRENT.subn("", path.read_text())
            if count:
                dropped += count
                files[index] = copies / path.name
                files[index].write_text(text)
        if dropped:
            print(f"note: {dropped} concurrent assertions left out of the simulated copy (Icarus does not parse them)")
    sources = [*files, *sorted((ROOT / "model/macros").glob("*.sv")),
               ROOT / "tests/scan/ICGx1_ASAP7_75t_R.v", ROOT / "tests/reset/reset_x_tb.sv"]

    image = work / "reset_x.vvp"
    image.unlink(missing_ok=True)
    with open(work / "compile.log", "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "reset_x_tb", *map(str, sources)],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not image.exists():
        result(False, "simulation", "iverilog failed: " + log_excerpt(work / "compile.log"))
        finish()
    with open(work / "simulate.log", "w") as log:
        try:
            status = subprocess.run(["vvp", "-n", str(image), f"+seed={args.seed}"], stdout=log,
                                    stderr=subprocess.STDOUT, timeout=300).returncode
        except subprocess.TimeoutExpired:
            result(False, "simulation", "vvp still running after 300 s")
            finish()
    text = (work / "simulate.log").read_text(errors="replace")
    end = re.search(r"^RESULT END (.*)$", text, re.MULTILINE)
    if status != 0 or end is None:
        result(False, "simulation", f"vvp exit {status}: " + log_excerpt(work / "simulate.log"))
        finish()

    # A failed assertion of the block means that the stimulus broke an interface rule.
    assertions = re.findall(r"^ERROR: (.*)$", text, re.MULTILINE)
    if assertions:
        result(False, "simulation", f"{len(assertions)} assertions failed, first at {assertions[0].strip()}")
        finish()
    result(True, "simulation", f"{end.group(1)} in {time.time() - start:.0f} s")

    verdicts = {name: (verdict, detail) for verdict, name, detail in
                re.findall(r"^RESULT (PASS|FAIL) (\w+): (.*)$", text, re.MULTILINE)}
    for name in OUTPUTS:
        if name not in verdicts:
            result(False, name, "no result from the testbench")
            continue
        verdict, detail = verdicts[name]
        result(verdict == "PASS", name, detail)
    finish()


if __name__ == "__main__":
    main()
