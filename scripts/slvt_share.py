#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter", "localparam"}


def modules(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    found = {}
    for name, body in re.findall(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, flags=re.S):
        counts = {"L": 0, "R": 0, "SL": 0}
        children = {}
        for statement in body.split(";")[1:]:
            match = INSTANCE.match(statement.strip())
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            flavour = CELL.search(cell)
            if flavour:
                counts[flavour.group(1)] += 1
            else:
                children[cell] = children.get(cell, 0) + 1
        found[name] = (counts, children)
    return found


def flatten(levels, name, depth=0):
    counts, children = levels[name]
    total = dict(counts)
    for child, copies in children.items():
        if child in levels and depth < 32:
            inner = flatten(levels, child, depth + 1)
            for key in total:
                total[key] += copies * inner[key]
    return total


def tops(levels):
    instantiated = {child for counts, children in levels.values() for child in children}
    return [name for name in levels if name not in instantiated]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    # a level is the top module of one netlist, with the submodules that the same netlist holds
    every = {}
    misses = 0
    for path in arguments.netlists:
        try:
            found = modules(path)
        except OSError as error:
            print(f"FAIL  slvt_share cannot read {path}: {error.strerror}")
            return 2
        for name in tops(found):
            counts = flatten(found, name)
            total = sum(counts.values())
            if total == 0:
                print(f"FAIL  slvt_share {name} in {path} holds no standard cells")
                return 2
            share = 100.0 * counts["SL"] / total
            verdict = "pass" if share <= arguments.limit else "FAIL"
            misses += verdict == "FAIL"
            print(f"{verdict}  slvt_share {name} {share:.1f}% ({counts['SL']:,} of {total:,} cells,"
                  f" LVT {counts['L']:,}, RVT {counts['R']:,}) limit {arguments.limit:g}%")
        if not found:
            print(f"FAIL  slvt_share {path} holds no module")
            return 2
        every.update(found)

    # the whole block, each partition counted once per instance
    for name in tops(every):
        if any(child in every for child in every[name][1]):
            counts = flatten(every, name)
            total = sum(counts.values())
            print(f"info  slvt_share {name} with its partitions {100.0 * counts['SL'] / total:.1f}%"
                  f" ({counts['SL']:,} of {total:,} cells)")

    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
