#!/usr/bin/env python3
# ============================================================================
# latency_report.py: latency per slice from the probe simulation
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

SLICES = 4
PLANES = 4
FIELD = re.compile(r"(\w+)=(-?\d+)")


def fields(line):
    return {name: int(value) for name, value in FIELD.findall(line)}


def span(values):
    return (min(values), max(values)) if values else (None, None)


def text(pair):
    low, high = pair
    return "-" if low is None else f"{low}..{high}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--limit", type=int, default=6)
    arguments = parser.parse_args()

    writes = {k: [] for k in range(SLICES)}
    bank_writes = {(k, p): [] for k in range(SLICES) for p in range(PLANES)}
    cells = {(k, p): 0 for k in range(SLICES) for p in range(PLANES)}
    cell_spans = {k: [] for k in range(SLICES)}
    releases = {k: [] for k in range(SLICES)}
    probes = {}
    errors = []
    end = None

    # Simulation log
    for line in arguments.log.read_text(errors="replace").splitlines():
        if line.startswith("LATENCY WRITE "):
            item = fields(line)
            writes[item["slice"]] += [item["row0_latency"], item["row1_latency"]]
            cells[(item["slice"], item["plane"])] += 1
            bank_writes[(item["slice"], item["plane"])] += [item["row0_latency"], item["row1_latency"]]
            cell_spans[item["slice"]].append(item["row1"] - item["port"])
        elif line.startswith("LATENCY RELEASE "):
            item = fields(line)
            releases[item["slice"]].append(item["latency"])
        elif line.startswith("LATENCY PROBES "):
            item = fields(line)
            probes[item["slice"]] = item
        elif line.startswith("LATENCY ERROR "):
            errors.append(line)
        elif line.startswith("LATENCY END "):
            end = fields(line)

    # Verdict
    failures = []
    if end is None:
        failures.append("the simulation did not finish")
    elif end["errors"] != 0:
        failures.append(f"the simulation reported {end['errors']} errors, first: {errors[0] if errors else '?'}")
    for k in range(SLICES):
        item = probes.get(k, {})
        if item.get("writes", 0) == 0:
            failures.append(f"slice {k}: bank write probes never fired")
        if item.get("picks", 0) == 0 or item.get("releases", 0) == 0:
            failures.append(f"slice {k}: pick or release probes never fired")
        for p in range(PLANES):
            if cells[(k, p)] == 0:
                failures.append(f"slice {k}: no cell written to bank {p}")
        if not releases[k]:
            failures.append(f"slice {k}: no released cell reached egress")
        for name, values in (("port to bank write", writes[k]), ("pick to egress", releases[k])):
            if values and max(values) > arguments.limit:
                failures.append(f"slice {k}: {name} {max(values)} cycles, over the bound of {arguments.limit}")
    for name, table in (("port to bank write", writes), ("pick to egress", releases)):
        ranges = {text(span(table[k])) for k in range(SLICES)}
        if len(ranges) > 1:
            listed = ", ".join(f"slice {k} {text(span(table[k]))}" for k in range(SLICES))
            failures.append(f"{name} differs between slices: {listed}")
    for p in range(PLANES):
        ranges = {text(span(bank_writes[(k, p)])) for k in range(SLICES)}
        if len(ranges) > 1:
            listed = ", ".join(f"slice {k} {text(span(bank_writes[(k, p)]))}" for k in range(SLICES))
            failures.append(f"port to bank {p} write differs between slices: {listed}")

    # Reports
    arguments.out.mkdir(parents=True, exist_ok=True)
    rows = []
    for k in range(SLICES):
        write_low, write_high = span(writes[k])
        release_low, release_high = span(releases[k])
        rows.append((k, len(cell_spans[k]), write_low, write_high, len(releases[k]), release_low, release_high))

    with open(arguments.out / "latency.csv", "w") as csv:
        csv.write("slice,cells_written,write_min,write_max,cells_released,release_min,release_max\n")
        for row in rows:
            csv.write(",".join("" if value is None else str(value) for value in row) + "\n")

    lines = [
        f"Latency per slice in cycles, bound {arguments.limit}",
        "",
        "slice  cells  port to bank write  cells  pick to egress",
    ]
    for k, written, write_low, write_high, released, release_low, release_high in rows:
        lines.append(f"{k:<6} {written:<6} {text((write_low, write_high)):<19} {released:<6} "
                     f"{text((release_low, release_high))}")
    lines.append("")
    lines.append("port to bank write per bank")
    lines.append(("slice  " + "  ".join(f"bank {p:<4}" for p in range(PLANES))).rstrip())
    for k in range(SLICES):
        lines.append((f"{k:<6} " + "  ".join(f"{text(span(bank_writes[(k, p)])):<9}" for p in range(PLANES))).rstrip())
    lines.append("")
    lines.append("note: beat 0 at the port to row 1 written, per cell: "
                 + ", ".join(f"slice {k} {text(span(cell_spans[k]))}" for k in range(SLICES))
                 + " (not bounded; each row is measured from its own first beat)")
    if end is not None:
        lines.append(f"note: {end['sent']} cells sent, {end['egress']} on egress, last cycle {end['cycle']}")
    lines.append("")
    lines += [f"LATENCY FAIL {failure}" for failure in failures]
    lines.append("LATENCY PASS" if not failures else f"LATENCY FAIL {len(failures)} findings")
    (arguments.out / "latency.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
