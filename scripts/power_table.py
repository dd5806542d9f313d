#!/usr/bin/env python3
"""Power by group and by unit from sign-off's power/instances.tsv, for run records.

Usage: scripts/power_table.py RUN=INSTANCES.tsv [RUN=INSTANCES.tsv]
"""
import collections
import sys

FLOPS = ("sg13g2_sdfrbpq", "sg13g2_dfrbp", "sg13g2_sdfbbp", "sg13g2_dllrq", "sg13g2_dlhq")


def group_of(instance, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAMs"
    if cell.startswith("sg13g2_slgcp"):
        return "Clock gates"
    if instance.startswith("clkload"):
        return "Dummy clock loads"
    if instance.startswith(("delaybuf_", "clkm_delay", "clkr_delay")) or "_balance" in instance:
        # the builder's latency-balancing buffers (release 1.1), the lead's delay cells and the
        # cells that flow/clock_balance.tcl puts ahead of a branch (named after its first cell)
        return "Clock tree delay cells"
    if instance.startswith(("clkbuf_", "clkm_", "clkr_")) or instance.endswith("_feed"):
        return "Clock tree buffers"
    if cell.startswith(FLOPS):
        return "Flops"
    return "Other logic"


def unit_of(instance):
    head = instance.split(".")[0]
    return head if head.startswith("u_") and "." in instance else "top and flow cells"


def read(path):
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0.0])
    total = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table.py: {path} has the header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_table.py: {path}:{number} has {len(fields)} fields")
            instance, cell = fields[:2]
            internal, switching, leakage, power = (float(value) * 1e3 for value in fields[2:])
            group = groups[group_of(instance, cell)]
            group[0] += 1
            group[1] += power
            group[2] += switching
            total += power
            if cell.startswith(FLOPS):
                units[unit_of(instance)][0] += 1
                units[unit_of(instance)][1] += power
    return groups, units, total


def rows(title, keys, columns):
    width = max(len(title), *(len(key) for key in keys))
    rule = "=" * width + "  " + "  ".join("=" * 22 for _ in columns)
    print(rule)
    print(title.ljust(width) + "  " + "  ".join(name.ljust(22) for name, _ in columns))
    print(rule)
    for key in keys:
        print(key.ljust(width) + "  " + "  ".join(value(key).ljust(22) for _, value in columns))
    print(rule)
    print()


def main():
    if len(sys.argv) < 2 or not all("=" in argument for argument in sys.argv[1:]):
        sys.exit(__doc__)
    names = [argument.split("=", 1)[0] for argument in sys.argv[1:]]
    runs = [read(argument.split("=", 1)[1]) for argument in sys.argv[1:]]

    groups = sorted({key for run in runs for key in run[0]})
    columns = []
    for name, (group_table, _, total) in zip(names, runs):
        columns.append((f"{name}: cells, mW", lambda key, table=group_table: f"{table[key][0]:,}, {table[key][1]:.2f}"))
    rows("Group", groups, columns)

    units = sorted({key for run in runs for key in run[1]})
    columns = []
    for name, (_, unit_table, _) in zip(names, runs):
        columns.append((f"{name}: flops, mW", lambda key, table=unit_table: f"{table[key][0]:,}, {table[key][1]:.2f}"))
    rows("Unit (flops only)", units, columns)

    for name, (_, _, total) in zip(names, runs):
        print(f"{name}: {total:.2f} mW over all instances")


if __name__ == "__main__":
    main()
