"""Pin table for the integration notes, one row for each port or bus, from the pin file.

Usage: python3 scripts/handoff_pin_table.py views/crozon_fep.pins doc/integration_pins.rst
"""

import re
import sys


def main(pin_file, table_file):
    groups = []
    for line in open(pin_file):
        if line.startswith("#") or not line.strip():
            continue
        name, edge, order, layer, x, y, width = line.split()
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        along = float(y) if edge in ("west", "east") else float(x)
        last = groups[-1] if groups else None
        if last and last["base"] == base and bit is not None and last["edge"] == edge:
            last["bits"].append(bit)
            last["orders"].append(int(order))
            last["along"].append(along)
        else:
            groups.append({"base": base, "bits": [] if bit is None else [bit], "edge": edge, "layer": layer,
                           "orders": [int(order)], "along": [along], "width": float(width)})

    rows = []
    for group in groups:
        bits = group["bits"]
        name = f"{group['base']}[{max(bits)}:{min(bits)}]" if bits else group["base"]
        orders = group["orders"]
        order = f"{orders[0]} to {orders[-1]}" if len(orders) > 1 else str(orders[0])
        along = group["along"]
        place = f"{along[0]:.2f} to {along[-1]:.2f}" if len(along) > 1 else f"{along[0]:.2f}"
        rows.append((f"``{name}``", group["edge"], order, group["layer"], place))

    header = ("Pin", "Edge", "Order", "Layer", "Centre along the edge (um)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    with open(table_file, "w") as out:
        out.write(f".. Written by scripts/handoff_pin_table.py from {pin_file}\n\n")
        out.write(rule + "\n")
        out.write("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n")
        out.write(rule + "\n")
        for row in rows:
            out.write("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() + "\n")
        out.write(rule + "\n")


if __name__ == "__main__":
    main(*sys.argv[1:])
