#!/usr/bin/env python3
"""Logical patch of a metal-only ECO: which cell pins move to which net.

The new RTL's synthesized netlist is compared with the base's, cell by cell. The two must hold the
same cells of the same types, so that every difference is a pin that moves from one net to another.
A moved pin must end on a port net, since only a port's net (or the buffer tree behind it) can be
found again in the routed database. With --final, each moved pin is also found in the base's final
netlist, on a net that reaches the old port through buffers alone.

Usage: patch_logic.py BASE_SYNTH NEW_SYNTH [--final FINAL_NETLIST] [--out TABLE]
"""

import argparse
import re
import sys

STATEMENT_SKIP = ("module", "endmodule", "input", "output", "inout", "wire", "reg", "assign")


def read_netlist(path):
    """Cells as {name: (type, {pin: net})}, assignments as a set of text, ports as a set."""
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    cells = {}
    assigns = set()
    ports = set()
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if statement.startswith("module"):
            statement = statement.split(")", 1)[-1].strip()
            if not statement:
                continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            names = statement.split("]")[-1] if "]" in statement else statement[len(keyword):]
            ports.update(name.strip() for name in names.split(","))
            continue
        if keyword == "assign":
            assigns.add(statement)
            continue
        if keyword in STATEMENT_SKIP:
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not match:
            sys.exit(f"patch_logic: cannot read statement in {path}: {statement[:120]}")
        cell_type, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        cells[name.strip()] = (cell_type, pins)
    return cells, assigns, ports


def compare(base, new):
    base_cells, base_assigns, base_ports = base
    new_cells, new_assigns, new_ports = new
    faults = []
    if base_ports != new_ports:
        faults.append(f"ports differ: {sorted(base_ports ^ new_ports)}")
    if base_assigns != new_assigns:
        faults.append(f"{len(base_assigns ^ new_assigns)} assignments differ")
    for name in sorted(set(base_cells) ^ set(new_cells)):
        faults.append(f"cell {name} is in only one netlist")
    moves = []
    for name in sorted(set(base_cells) & set(new_cells)):
        base_type, base_pins = base_cells[name]
        new_type, new_pins = new_cells[name]
        if base_type != new_type:
            faults.append(f"cell {name} changes type from {base_type} to {new_type}")
            continue
        if set(base_pins) != set(new_pins):
            faults.append(f"cell {name} changes its connected pins")
            continue
        for pin in sorted(base_pins):
            if base_pins[pin] != new_pins[pin]:
                moves.append((name, base_type, pin, base_pins[pin], new_pins[pin]))
    for name, _, pin, old, target in moves:
        if target not in new_ports:
            faults.append(f"{name}/{pin} moves to {target}, which is not a port")
        if old not in base_ports:
            faults.append(f"{name}/{pin} leaves {old}, which is not a port")
    return moves, faults


def trace_to_port(cells, net, port):
    """Follows buffers from a net back to a port; returns the nets on the way, or None."""
    drivers = {}
    for name, (cell_type, pins) in cells.items():
        if cell_type.startswith("sg13g2_buf_") and "X" in pins:
            drivers[pins["X"]] = pins.get("A")
    path = [net]
    while net != port:
        net = drivers.get(net)
        if net is None or net in path:
            return None
        path.append(net)
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_synth")
    parser.add_argument("new_synth")
    parser.add_argument("--final")
    parser.add_argument("--out")
    args = parser.parse_args()

    moves, faults = compare(read_netlist(args.base_synth), read_netlist(args.new_synth))
    if not moves:
        faults.append("the netlists are equal: no pin moves")

    final_nets = {}
    if args.final and not faults:
        final_cells, _, _ = read_netlist(args.final)
        for name, cell_type, pin, old, target in moves:
            if name not in final_cells:
                faults.append(f"{name} is not in the final netlist")
                continue
            final_type, final_pins = final_cells[name]
            if final_type != cell_type or pin not in final_pins:
                faults.append(f"{name}/{pin} is not a {cell_type} pin in the final netlist")
                continue
            path = trace_to_port(final_cells, final_pins[pin], old)
            if path is None:
                faults.append(f"{name}/{pin} on {final_pins[pin]} does not reach port {old} through buffers")
                continue
            final_nets[(name, pin)] = final_pins[pin]

    for fault in faults:
        print(f"patch_logic: FAIL {fault}")
    if faults:
        sys.exit(1)

    lines = ["cell\tpin\tfrom\tto\tfinal_net"]
    for name, _, pin, old, target in moves:
        lines.append(f"{name}\t{pin}\t{old}\t{target}\t{final_nets.get((name, pin), '-')}")
    if args.out:
        with open(args.out, "w") as table:
            table.write("\n".join(lines) + "\n")
    summary = {}
    for _, cell_type, pin, old, target in moves:
        key = f"{cell_type}/{pin} from {old} to {target}"
        summary[key] = summary.get(key, 0) + 1
    for key, count in sorted(summary.items()):
        print(f"patch_logic: {count} pins move: {key}")
    print(f"patch_logic: every other cell and connection is equal"
          + (", and every moved pin reaches its old port in the final netlist" if args.final else ""))


if __name__ == "__main__":
    main()
