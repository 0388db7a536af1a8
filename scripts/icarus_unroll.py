#!/usr/bin/env python3
# ============================================================================
# icarus_unroll.py: unrolled RTL copies that Icarus can elaborate
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

# Icarus 13 rejects a loop variable as the index of a multi-dimensional
# packed array (crossbar and merge). Each such loop is copied once per value
# into a named block that holds the value as a local parameter, which keeps
# the procedure's meaning and makes every index constant.
LOOP = re.compile(
    r"^(?P<indent>[ \t]*)for \(int (?P<name>\w+) = (?P<start>\w+); "
    r"(?P=name) (?P<compare><=?) (?P<limit>\w+); (?P=name)\+\+\) begin[ \t]*$"
)
TOKEN = re.compile(r"\b(begin|end)\b")


def package_constants(package):
    constants = {}
    for match in re.finditer(r"localparam int (\w+) = (\d+);", package.read_text()):
        constants[match.group(1)] = int(match.group(2))
    return constants


def resolve(word, constants):
    if word.isdigit():
        return int(word)
    return constants.get(word)


def block_end(lines, first):
    depth = 0
    for index in range(first, len(lines)):
        code = lines[index].split("//")[0]
        for token in TOKEN.findall(code):
            depth += 1 if token == "begin" else -1
            if depth == 0:
                return index
    raise ValueError(f"no end for the loop at line {first + 1}")


def unroll(lines, constants, counter):
    result = []
    index = 0
    while index < len(lines):
        match = LOOP.match(lines[index])
        if not match:
            result.append(lines[index])
            index += 1
            continue
        start = resolve(match.group("start"), constants)
        limit = resolve(match.group("limit"), constants)
        if start is None or limit is None:
            result.append(lines[index])
            index += 1
            continue
        if match.group("compare") == "<=":
            limit += 1
        last = block_end(lines, index)
        body = unroll(lines[index + 1:last], constants, counter)
        indent = match.group("indent")
        name = match.group("name")
        for value in range(start, limit):
            counter[0] += 1
            result.append(f"{indent}begin : unroll_{name}_{counter[0]}\n")
            result.append(f"{indent}  localparam int {name} = {value};\n")
            result.extend(body)
            result.append(f"{indent}end\n")
        index = last + 1
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("sources", nargs="+", type=Path)
    arguments = parser.parse_args()

    constants = package_constants(arguments.package)
    arguments.out.mkdir(parents=True, exist_ok=True)
    for source in arguments.sources:
        counter = [0]
        lines = source.read_text().splitlines(keepends=True)
        (arguments.out / source.name).write_text("".join(unroll(lines, constants, counter)))
        print(f"icarus_unroll: {source.name}, {counter[0]} loop bodies")
        if counter[0] == 0:
            sys.exit(f"icarus_unroll: no loop to unroll in {source}")


if __name__ == "__main__":
    main()
