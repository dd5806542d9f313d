#!/usr/bin/env python3
# Usage: rerouted_nets.py BASE_DEF PATCHED_DEF PATCH_TABLE

import re
import sys


def segments(wiring):
    """The wiring as a set of segments. A segment routed again keeps its shape but may lose the
    TAPER mark of a non-default rule, which the comparison leaves out."""
    wiring = wiring.split(" + ")[0]
    parts = set()
    for segment in wiring.split(" NEW "):
        segment = re.sub(r"\bTAPERRULE \S+|\bTAPER\b", " ", segment)
        parts.add(" ".join(segment.split()))
    return frozenset(parts)


def length(parts, units):
    """Wire length in um of the straight segments, vias and patches left out."""
    total = 0
    for segment in parts:
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment)
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return total / units


def read_units(path):
    with open(path) as text:
        for line in text:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    sys.exit(f"rerouted_nets: no UNITS in {path}")


def read_nets(path):
    nets = {}
    section = False
    statement = []
    with open(path) as text:
        for line in text:
            if line.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                body = " ".join(statement)
                statement = []
                match = re.match(r"- (\S+)(.*);$", body)
                if not match:
                    sys.exit(f"rerouted_nets: cannot read a net in {path}: {body[:100]}")
                name, rest = match.groups()
                pins, _, wiring = rest.partition("+ ROUTED")
                nets[name] = (pins.split("+")[0].strip(), segments(wiring))
    if not section or not nets:
        sys.exit(f"rerouted_nets: no NETS section in {path}")
    return nets


def main():
    base_def, patched_def, patch_table = sys.argv[1:4]
    base = read_nets(base_def)
    patched = read_nets(patched_def)
    patch_nets = set()
    with open(patch_table) as table:
        next(table)
        for line in table:
            fields = line.rstrip("\n").split("\t")
            patch_nets.update(fields[2:4])
    patch_nets = {name.replace("\\", "") for name in patch_nets}

    status = 0
    if set(base) != set(patched):
        print(f"rerouted_nets: FAIL nets only in one DEF: {sorted(set(base) ^ set(patched))}")
        status = 1
    if not patch_nets:
        print(f"rerouted_nets: FAIL no nets in {patch_table}")
        status = 1
    changed = sorted(name for name in set(base) & set(patched) if base[name][1] != patched[name][1])
    in_patch = [name for name in changed if name.replace("\\", "") in patch_nets]
    moved = [name for name in changed if name.replace("\\", "") not in patch_nets]
    unrouted = sorted(patch_nets - {name.replace("\\", "") for name in changed})

    units = read_units(base_def)

    def row(name):
        before = length(base[name][1], units)
        after = length(patched[name][1], units)
        return f"  {name:<50} {before:9.1f} {after:9.1f} {after - before:+8.1f}"

    header = f"  {'net':<50} {'base um':>9} {'patch um':>9} {'change':>8}"
    print(f"{len(base)} nets in the base, {len(changed)} with other wiring in the patched layout")
    print(f"nets of the patch rerouted: {len(in_patch)}")
    print(header)
    for name in in_patch:
        print(row(name))
    print(f"other nets whose wiring the router moved: {len(moved)}")
    print(header)
    changes = []
    for name in moved:
        print(row(name))
        changes.append(abs(length(patched[name][1], units) - length(base[name][1], units)))
    clock_nets = [name for name in moved if name.startswith("clknet_") or name in ("clk", "hclk")]
    if moved:
        print(f"other nets: {len(moved)}, {len(clock_nets)} of them clock nets, length change "
              f"{sum(changes):.1f} um in total, {max(changes):.1f} um at most")
    if unrouted:
        print(f"rerouted_nets: FAIL nets of the patch with their old wiring: {' '.join(unrouted)}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
