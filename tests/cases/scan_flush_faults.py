#!/usr/bin/env python3
# ============================================================================
# scan_flush_faults.py: scan flush on netlist copies with one fault
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FLOP = re.compile(r"^ (SDFHx\w+) (\S+ ?)\s*\((.*?)\);", re.S | re.M)

# Each fault is made on one scan flop halfway through the netlist. A
# rewired SI leaves the chain's structure, so the trace must catch it; a
# flop whose clock is tied low keeps its structure, so only the flush can.
FAULTS = {
    "si_rewired": "SI joined to the flop's own D net",
    "clock_tied": "CLK tied low",
}


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\((.*?)\)\s*[,)]?", body + ")", re.S)
    if not match:
        raise SystemExit(f"no pin {pin} in {body!r}")
    return match.group(1).strip()


def faulty_copy(text, fault):
    flops = list(FLOP.finditer(text))
    if not flops:
        raise SystemExit("no scan flop in the netlist")
    flop = flops[len(flops) // 2]
    body = flop.group(3)
    if fault == "si_rewired":
        new_body = re.sub(r"\.SI\([^()]*?\)", lambda _: f".SI({pin_net(body, 'D')} )", body)
    else:
        new_body = re.sub(r"\.CLK\([^()]*?\)", ".CLK(1'b0)", body)
    if new_body == body:
        raise SystemExit(f"fault {fault} changed nothing")
    start, end = flop.span(3)
    return text[:start] + new_body + text[end:], flop.group(2).strip()


def main():
    parser = argparse.ArgumentParser(description="Scan flush on faulty slice netlists; passes when each fails")
    parser.add_argument("--slice-netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, default=Path("build/scan/cases"))
    parser.add_argument("--threads", type=int, default=2)
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    text = arguments.slice_netlist.read_text()
    missed = 0
    for fault, description in FAULTS.items():
        copy, flop = faulty_copy(text, fault)
        netlist = arguments.out / f"rsq_slice_{fault}.v"
        netlist.write_text(copy)
        name = f"rsq_slice_{fault}"
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "scan_flush.py"), "--level", "rsq_slice",
             "--slice-netlist", str(netlist), "--out", str(arguments.out), "--name", name,
             "--threads", str(arguments.threads)],
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        failures = [line for line in result.stdout.splitlines() if "FAIL" in line or "trace:" in line
                    or "flush:" in line]
        caught = result.returncode != 0 and any("SCAN FLUSH FAIL" in line for line in failures)
        print(f"CASE {'PASS' if caught else 'FAIL'} {fault}: {description} on {flop}")
        for line in failures:
            print(f"  {line.strip()}")
        missed += not caught
    print(f"scan flush faults: {missed} of {len(FAULTS)} not caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
