"""Small parent of crozon_fep for reading the integration SDC: one register of the parent on each pin.

Usage: python3 scripts/handoff_parent.py LIBERTY OUT.v

Each block input is driven by a parent register and each block output is captured by one, both on
the parent clock that reaches the pin's own clock (hclk for the bus and chain 7, clk otherwise).
"""

import re
import sys

BUS_CLOCK = re.compile(r"^(ahb_|hresetn$|scan_in\[7\]$|scan_out\[7\]$)")
CLOCKS = ("clk", "hclk")


def block_pins(liberty):
    text = open(liberty).read()
    pins = re.findall(r'^    pin\("([^"]+)"\) \{\n\s+direction : (\w+);', text, re.M)
    if not pins:
        sys.exit(f"handoff_parent.py: no pin found in {liberty}")
    return sorted(pins, key=lambda pin: [int(part) if part.isdigit() else part
                                         for part in re.split(r"\[|\]", pin[0])])


def main():
    liberty, out = sys.argv[1:3]
    pins = block_pins(liberty)
    wires = {name: "w_" + re.sub(r"\W", "_", name).strip("_") for name, _ in pins}
    lines = ["// Small parent of crozon_fep, written by scripts/handoff_parent.py",
             "module crozon_parent (input clk, input hclk, input rst_n);"]
    lines += [f"  wire {wire};" for wire in wires.values()]

    count = 0
    for name, direction in pins:
        if name in CLOCKS:
            continue
        clock = "hclk" if BUS_CLOCK.match(name) else "clk"
        count += 1
        if direction == "input":
            lines.append(f"  sg13g2_dfrbpq_1 drive{count} (.CLK({clock}), .D({wires[name]}), .RESET_B(rst_n), "
                         f".Q({wires[name]}));")
        else:
            lines.append(f"  wire c{count};")
            lines.append(f"  sg13g2_dfrbpq_1 capture{count} (.CLK({clock}), .D({wires[name]}), .RESET_B(rst_n), "
                         f".Q(c{count}));")

    buses = {}
    for name, _ in pins:
        base = name.split("[")[0]
        buses.setdefault(base, []).append(name)
    connections = [f".clk(clk)", f".hclk(hclk)"]
    for base, names in buses.items():
        if base in CLOCKS:
            continue
        bits = ", ".join(wires[name] for name in reversed(names))
        connections.append(f".{base}({{{bits}}})" if len(names) > 1 or "[" in names[0] else f".{base}({bits})")
    lines.append("  crozon_fep u_fep (" + ", ".join(connections) + ");")
    lines.append("endmodule")
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"handoff_parent.py: {out} written, {count} parent registers")


if __name__ == "__main__":
    main()
