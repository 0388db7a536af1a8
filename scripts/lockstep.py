#!/usr/bin/env python3
# ============================================================================
# lockstep.py: lockstep wrapper, run list and summary
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

PORT = re.compile(
    r"^\s*(input|output|inout)\s+(?:(logic|wire|reg|bit)\s+)?(?:(signed)\s+)?"
    r"((?:\[[^\]]+\]\s*)*)([A-Za-z_][A-Za-z0-9_]*)\s*,?\s*$")

# Payload outputs and their valids
QUALIFIERS = {
    "out_data":  "out_valid",
    "out_first": "out_valid",
    "cfg_rdata": "cfg_rvalid",
}

# Wrappers per run of each bench
WRAPPERS = {
    "top":   4,
    "slice": 1,
}

PERIOD = "+period_ns=1.25"
SEED   = "+verilator+seed+1"


def fail(message):
    sys.exit(f"lockstep: {message}")


# ----------------------------------------------------------------------------
# Wrapper
# ----------------------------------------------------------------------------

def read_ports(path, module="rsq_slice"):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    header = re.search(r"\bmodule\s+" + module + r"\b", text)
    if not header:
        fail(f"no module {module} in {path}")
    rest = text[header.end():]
    if re.match(r"\s*#", rest):
        fail(f"{module} has parameters in {path}")

    # Port list, after the header's imports
    start = rest.index("(")
    depth = 0
    for index in range(start, len(rest)):
        if rest[index] == "(":
            depth += 1
        elif rest[index] == ")":
            depth -= 1
            if depth == 0:
                end = index
                break

    ports = []
    for line in rest[start + 1:end].splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if not line:
            continue
        found = PORT.match(line)
        if not found:
            fail(f"cannot read the port line '{line}' in {path}")
        direction, kind, signed, packed, name = found.groups()
        ports.append({
            "direction": direction,
            "kind":      kind or "logic",
            "signed":    bool(signed),
            "range":     re.sub(r"\s+", "", packed or ""),
            "name":      name,
        })
    if not ports:
        fail(f"no ports in {path}")
    return ports


def declaration(port):
    parts = [port["kind"]]
    if port["signed"]:
        parts.append("signed")
    if port["range"]:
        parts.append(port["range"])
    return " ".join(parts)


def write_wrapper(arguments):
    ports = read_ports(arguments.reference)
    if read_ports(arguments.dut) != ports:
        fail("the DUT's rsq_slice ports differ from the reference's")
    if any(port["direction"] == "inout" for port in ports):
        fail("rsq_slice has inout ports")
    outputs = [port for port in ports if port["direction"] == "output"]
    output_names = {port["name"] for port in outputs}
    qualifiers = {data: valid for data, valid in QUALIFIERS.items()
                  if data in output_names and valid in output_names}
    width = max(len(port["name"]) for port in ports)
    last = len(ports) - 1

    lines = [
        "// " + "=" * 76,
        "// rsq_slice: reference and DUT slices in lockstep",
        "// " + "=" * 76,
        "",
        "module rsq_slice (",
    ]
    for index, port in enumerate(ports):
        comma = "," if index < last else ""
        lines.append(f"  {port['direction']:<6} {declaration(port):<16} {port['name']}{comma}")
    lines += [");", "", f"  localparam int PRINT_LIMIT = {arguments.print_limit};", ""]

    # Outputs of both copies
    for port in outputs:
        lines.append(f"  {declaration(port):<16} reference_{port['name']};")
        lines.append(f"  {declaration(port):<16} dut_{port['name']};")
    lines.append("")

    for side in ("reference", "dut"):
        suffix = "ref" if side == "reference" else "dut"
        lines.append(f"  rsq_slice_{suffix} u_{side} (")
        for index, port in enumerate(ports):
            comma = "," if index < last else ""
            signal = f"{side}_{port['name']}" if port["direction"] == "output" else port["name"]
            lines.append(f"    .{port['name']:<{width}} ({signal}){comma}")
        lines += ["  );", ""]

    for port in outputs:
        lines.append(f"  assign {port['name']:<{width}} = reference_{port['name']};")

    lines += [
        "",
        "  // Comparison state",
        "  longint edges      = 0;",
        "  longint cycles     = 0;",
        "  longint mismatches = 0;",
        "  int     printed    = 0;",
        "  int     low_edges  = 0;",
        "  bit     armed      = 0;",
        "  bit     qualified  = 0;",
        "",
        "  // Runs from a random start compare payloads only while a copy holds",
        "  // their valid, since the payload registers have no reset.",
        "  initial qualified = $test$plusargs(\"lockstep_qualified\");",
        "",
        "  // The slice registers rst_n, so comparison starts after two low edges.",
        "  always @(posedge clk) begin",
        "    edges++;",
        "    if (armed) begin",
        "      cycles++;",
    ]
    for port in outputs:
        name = port["name"]
        guard = ""
        if name in qualifiers:
            valid = qualifiers[name]
            guard = f"(!qualified || reference_{valid} || dut_{valid}) && "
        lines += [
            f"      if ({guard}!$isunknown(reference_{name}) && (reference_{name} !== dut_{name})) begin",
            "        mismatches++;",
            "        if (printed < PRINT_LIMIT) begin",
            "          printed++;",
            f"          $display(\"LOCKSTEP MISMATCH cycle=%0d port={name} ref=%h dut=%h instance=%m\",",
            f"                   edges, reference_{name}, dut_{name});",
            "        end",
            "      end",
        ]
    lines += [
        "    end",
        "    if (rst_n !== 1'b1) begin",
        "      low_edges++;",
        "    end else begin",
        "      if (low_edges >= 2) begin",
        "        armed = 1;",
        "      end",
        "      low_edges = 0;",
        "    end",
        "  end",
        "",
        "  final $display(\"LOCKSTEP %m cycles=%0d mismatches=%0d\", cycles, mismatches);",
        "",
        "endmodule",
    ]
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"lockstep: wrapper of {len(ports)} ports, {len(outputs)} outputs compared: "
          + " ".join(port["name"] for port in outputs))


# ----------------------------------------------------------------------------
# Run list
# ----------------------------------------------------------------------------

def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


def write_runs(arguments):
    export = arguments.export
    runs = []

    # Top bench runs of both designs, each once
    design = json.loads((export / "design.json").read_text())
    top_bench = design["bench"]["top"]
    seen = set()
    bench_lists = [design["bench"]["plusargs"]]
    slice_design = json.loads((export / "designs" / "rsq_slice.json").read_text())
    if slice_design["bench"]["top"] == top_bench:
        bench_lists.append(slice_design["bench"]["plusargs"])
    for plusargs_list in bench_lists:
        for plusargs in plusargs_list:
            if plusargs not in seen:
                seen.add(plusargs)
                runs.append(("top", "bench-" + run_name(plusargs), f"{SEED} {plusargs} {PERIOD}"))

    # Directed cases
    cases = (export / "mk" / "cases.mk").read_text().replace("\\\n", " ")
    found = re.search(r"^CASES_NAMES\s*:=\s*(.*)$", cases, flags=re.M)
    if not found:
        fail("no CASES_NAMES in mk/cases.mk")
    for case in found.group(1).split():
        runs.append(("top", "case-" + case, f"+test=cases +case={case} {PERIOD}"))

    # Slice bench
    with open(export / "signoff" / "rsq_slice.toml", "rb") as handle:
        config = tomllib.load(handle)
    for bench in config.get("extra_bench", []):
        if bench["top"] != "rsq_slice_tb":
            fail(f"unknown extra bench {bench['top']}")
        for plusargs in bench["plusargs"]:
            runs.append(("slice", "slice-" + run_name(plusargs), f"{SEED} {plusargs} {PERIOD}"))

    for bench, name, plusargs in runs:
        print(f"{bench}\t{name}\t{plusargs}\tzero")
    for bench, name, plusargs in runs:
        if SEED not in plusargs:
            plusargs = f"{SEED} {plusargs}"
        print(f"{bench}\trandom-{name}\t{plusargs} +verilator+rand+reset+2 +lockstep_qualified\trandom")


# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

def read_text(path):
    return path.read_text(errors="replace") if path.exists() else ""


def summarise(arguments):
    work = arguments.work
    runs = [line.rstrip("\n").split("\t") for line in open(work / "runs.tsv")]
    totals = {}
    rule_totals = {}
    rule_rows = []
    problems = []
    first_mismatches = []
    rows = []

    for bench, name, plusargs, start in runs:
        log = read_text(work / "logs" / f"{name}.log")
        status = read_text(work / "logs" / f"{name}.status").strip() or "none"
        results = re.findall(r"^LOCKSTEP (\S+) cycles=(\d+) mismatches=(\d+)", log, flags=re.M)
        verdicts = re.findall(r"^((?:BENCH|CASE) (?:PASS|FAIL)\b.*)$", log, flags=re.M)
        mismatch_lines = re.findall(r"^LOCKSTEP MISMATCH .*$", log, flags=re.M)
        rules = re.findall(r"^LOCKSTEP RULE \S+ (.*)$", log, flags=re.M)
        run_cycles = sum(int(cycles) for _, cycles, _ in results)
        run_mismatches = sum(int(count) for _, _, count in results)

        for instance, cycles, count in results:
            total = totals.setdefault(f"{start}-init {bench}:{instance}", [0, 0, 0])
            total[0] += 1
            total[1] += int(cycles)
            total[2] += int(count)

        # Rule counts of a reference built with LOCKSTEP_RULE_COUNT
        run_rules = {}
        for line in rules:
            for key, value in re.findall(r"(\w+)=(\d+)", line):
                run_rules[key] = run_rules.get(key, 0) + int(value)
        for key, value in run_rules.items():
            total = rule_totals.setdefault(start, {})
            total[key] = total.get(key, 0) + value
        if any(run_rules.values()):
            rule_rows.append(f"  {name:<41} " + " ".join(f"{key}={value}" for key, value in run_rules.items()))

        if len(results) != WRAPPERS[bench]:
            problems.append(f"{name}: {len(results)} LOCKSTEP lines, expected {WRAPPERS[bench]}")
        if status != "0":
            problems.append(f"{name}: exit status {status}")
        if run_mismatches or mismatch_lines:
            problems.append(f"{name}: {run_mismatches} mismatches")
            first_mismatches += [f"{name}: {line}" for line in mismatch_lines[:1]]

        verdict = " | ".join(verdicts) if verdicts else "no verdict"
        rows.append(f"  {name:<41} {len(results)} wrappers {run_cycles:>9} cycles "
                    f"{run_mismatches:>6} mismatches, {verdict}, exit {status}")
    if not runs:
        problems.append("no runs")

    print("runs:")
    print("\n".join(rows))
    print("wrappers:")
    for key in sorted(totals):
        count, cycles, mismatches = totals[key]
        print(f"  {key:<36} {count:>3} runs {cycles:>10} cycles {mismatches:>7} mismatches")

    all_cycles = sum(total[1] for total in totals.values())
    all_mismatches = sum(total[2] for total in totals.values())
    print(f"total: {len(runs)} runs, {all_cycles} cycles compared, {all_mismatches} mismatches")
    for start in sorted({run[3] for run in runs}):
        part = [total for key, total in totals.items() if key.startswith(f"{start}-init ")]
        print(f"  {start}-init pass: {sum(total[0] for total in part)} wrapper runs, "
              f"{sum(total[1] for total in part)} cycles compared, "
              f"{sum(total[2] for total in part)} mismatches")

    if rule_totals:
        print("rules acting in the reference, runs with any:")
        print("\n".join(rule_rows) if rule_rows else "  none")
        for start in sorted(rule_totals):
            print(f"  {start}-init rules: " +
                  " ".join(f"{key}={value}" for key, value in rule_totals[start].items()))

    if first_mismatches:
        print("first mismatch of each run:")
        print("\n".join("  " + line for line in first_mismatches))
    if problems:
        print("problems:")
        print("\n".join("  " + line for line in problems))
        print("LOCKSTEP FAIL")
        return 1
    print("LOCKSTEP PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("reference", type=Path)
    wrapper.add_argument("dut", type=Path)
    wrapper.add_argument("--out", required=True, type=Path)
    wrapper.add_argument("--print-limit", type=int, default=10)

    runs = commands.add_parser("runs")
    runs.add_argument("export", type=Path)

    summary = commands.add_parser("summary")
    summary.add_argument("work", type=Path)

    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        write_wrapper(arguments)
    elif arguments.command == "runs":
        write_runs(arguments)
    else:
        sys.exit(summarise(arguments))


if __name__ == "__main__":
    main()
