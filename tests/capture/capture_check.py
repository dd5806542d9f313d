"""Registers behind closed clock gates against free registers beside them, at each capture edge."""

import argparse
import sys

LOG_KEYS = ("gate", "d", "q", "after", "clocked", "gclk")


def read_table(path):
    gates = []
    flops = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 6 and fields[0] == "gate" and fields[1] == str(len(gates)):
                name, unit, scope, parent = fields[2:]
                gates.append({"name": name, "unit": unit, "scope": scope, "parent": parent})
            elif len(fields) == 5 and fields[0] == "flop" and fields[1] == str(len(flops)):
                name, unit, parent = fields[2:]
                flops.append({"name": name, "unit": unit, "parent": parent})
            else:
                raise ValueError(f"{path} line {number} not understood: {line.strip()}")
    for item in gates + flops:
        if item["parent"].isdigit():
            item["parent"] = int(item["parent"])
            if item["parent"] >= len(gates):
                raise ValueError(f"{path}: {item['name']} is behind gate {item['parent']}, which is not listed")
    if not gates or not flops:
        raise ValueError(f"{path}: {len(gates)} gates and {len(flops)} flops")
    return gates, flops


def read_log(path, gate_count, flop_count):
    widths = {"gate": gate_count, "gclk": gate_count, "d": flop_count, "q": flop_count, "after": flop_count,
              "clocked": flop_count}
    with open(path) as handle:
        lines = [line.split() for line in handle]
    if not lines or lines[-1] != ["end"]:
        raise ValueError(f"{path}: simulation log not finished")
    lines.pop()
    block = len(LOG_KEYS) + 1
    if not lines or len(lines) % block:
        raise ValueError(f"{path}: {len(lines)} lines, not whole patterns")

    samples = []
    for start in range(0, len(lines), block):
        if lines[start] != ["pattern", str(len(samples))]:
            raise ValueError(f"{path} line {start + 1} not understood: {' '.join(lines[start])}")
        sample = {"pattern": len(samples)}
        for offset, key in enumerate(LOG_KEYS, 1):
            fields = lines[start + offset]
            if len(fields) != 2 or fields[0] != key or len(fields[1]) != widths[key] or set(fields[1]) - {"0", "1"}:
                raise ValueError(f"{path} line {start + offset + 1}: not {widths[key]} known bits of {key}")
            sample[key] = fields[1]
        samples.append(sample)
    return samples


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("log")
    parser.add_argument("cases", help="every closed gate in every pattern, with its figures")
    arguments = parser.parse_args()

    try:
        gates, flops = read_table(arguments.table)
        samples = read_log(arguments.log, len(gates), len(flops))
    except (OSError, ValueError) as error:
        print(f"capture test: {error}: FAIL")
        return 1

    # Gates on each clock path, nearest first
    def above(parent):
        found = []
        while isinstance(parent, int) and parent not in found:
            found.append(parent)
            parent = gates[parent]["parent"]
        return found

    behind = {number: [] for number in range(len(gates))}
    for index, flop in enumerate(flops):
        for gate in above(flop["parent"]):
            behind[gate].append(index)

    # Free registers share the gate's clock source and unit. The top level's own registers are the enable
    # counters of its two gates, and a closed gate's counter is at rest, so a top-level gate takes any register
    # on its clock as free.
    beside = {}
    for number, gate in enumerate(gates):
        beside[number] = [index for index, flop in enumerate(flops)
                          if flop["parent"] == gate["parent"] and gate["scope"] in ("-", flop["unit"])]

    units = {}
    for gate in gates:
        units.setdefault(gate["unit"], {
            "gates": 0, "used": {}, "captures": 0, "closed": 0, "no_behind": 0, "no_free": 0,
            "held": 0, "gated": 0, "gated_new": 0, "clocked": 0, "took": 0, "free": 0, "loaded": 0, "free_new": 0,
            "hold_misses": [], "load_misses": []})
        units[gate["unit"]]["gates"] += 1

    # A closed gate counts where a free register beside it has D unlike Q, so that the edge is seen to load.
    # A register behind it holds when its clock pin stayed low and Q kept its value.
    with open(arguments.cases, "w") as cases:
        cases.write("pattern gate behind d_unlike_q held beside d_unlike_q loaded gated_clock use\n")
        for sample in samples:
            enable, d, q, after, clocked, gate_clock = (sample[key] for key in LOG_KEYS)
            for number, gate in enumerate(gates):
                if enable[number] != "0" or any(enable[outer] != "1" for outer in above(gate["parent"])):
                    continue
                unit = units[gate["unit"]]
                unit["closed"] += 1
                gated = behind[number]
                free = beside[number]
                gated_new = [index for index in gated if d[index] != q[index]]
                free_new = [index for index in free if d[index] != q[index]]
                held = {index for index in gated if after[index] == q[index] and clocked[index] == "0"}
                loaded = {index for index in free if after[index] == d[index] and clocked[index] == "1"}
                if not gated:
                    unit["no_behind"] += 1
                    use = "no_register_behind"
                elif not free_new:
                    unit["no_free"] += 1
                    use = "no_free_d_unlike_q"
                else:
                    use = "counted"
                cases.write(f"{sample['pattern']} {gate['name']} {len(gated)} {len(gated_new)} {len(held)} "
                            f"{len(free)} {len(free_new)} {len(loaded)} {gate_clock[number]} {use}\n")
                if use != "counted":
                    continue

                unit["captures"] += 1
                unit["used"][number] = unit["used"].get(number, 0) + 1
                unit["held"] += len(held)
                unit["clocked"] += sum(1 for index in gated if clocked[index] == "1")
                unit["took"] += sum(1 for index in gated_new if after[index] != q[index])
                unit["gated"] += len(gated)
                unit["gated_new"] += len(gated_new)
                unit["free"] += len(free)
                unit["loaded"] += len(loaded)
                unit["free_new"] += len(free_new)
                unit["hold_misses"] += [(sample["pattern"], number, index) for index in gated if index not in held]
                unit["load_misses"] += [(sample["pattern"], number, index) for index in free if index not in loaded]

    failed = 0
    for name in sorted(units):
        unit = units[name]
        if unit["captures"] == 0:
            print(f"unit {name}: no usable gate of {unit['gates']} in {len(samples)} patterns, {unit['closed']} "
                  f"captures with a gate closed under open gates ({unit['no_behind']} with no register behind it, "
                  f"{unit['no_free']} with no free register beside it whose D differs from Q): FAIL")
            failed += 1
            continue

        counted = f"{len(unit['used'])} of {unit['gates']} gates closed in {unit['captures']} captures"
        misses = []
        if unit["hold_misses"]:
            pattern, gate, index = unit["hold_misses"][0]
            misses.append(f"gated registers clocked {unit['clocked']} of {unit['gated']} times and took D "
                          f"{unit['took']} of {unit['gated_new']} times with D unlike Q, first "
                          f"{flops[index]['name']} behind {gates[gate]['name']} in pattern {pattern}")
        if unit["load_misses"]:
            pattern, gate, index = unit["load_misses"][0]
            misses.append(f"free registers missed D {len(unit['load_misses'])} of {unit['free']} times, first "
                          f"{flops[index]['name']} beside {gates[gate]['name']} in pattern {pattern}")
        if misses:
            print(f"unit {name}: {counted}, {', '.join(misses)}: FAIL")
            failed += 1
        else:
            # A register group whose own enable also drives its hold muxes shows D equal to Q whenever its gate
            # is closed, so only its clock pins tell an open gate from a closed one
            seen = "" if unit["gated_new"] else ", D equal to Q behind every closed gate, so held at the clock pins only"
            print(f"unit {name}: {counted}, gated registers held {unit['held']} times ({unit['gated_new']} with D "
                  f"unlike Q), free registers loaded {unit['loaded']} times ({unit['free_new']} with D unlike Q)"
                  f"{seen}: PASS")
        chosen = ", ".join(f"{gates[number]['name']} {count}" for number, count in sorted(unit["used"].items()))
        if chosen:
            print(f"  gates and captures: {chosen}")

    if failed:
        print(f"capture test: {failed} of {len(units)} units fail: FAIL")
        return 1
    print(f"capture test: {len(units)} units, registers read in the simulation at {len(samples)} capture edges: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
