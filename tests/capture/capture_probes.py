"""Probes and a clock path table for the capture testbench, from a gate-level netlist."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from scan_shift_netlist import Netlist, NetlistError  # noqa: E402
from scan_shift_trace import CLOCK_GATE, SCAN_FLOP, passing  # noqa: E402

CLOCK_PORTS = ("clk", "hclk")


class ClockError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    # Escaped names end at white space, so one must follow before the pin
    return f"dut.{name} " if name.startswith("\\") else f"dut.{name}"


def unit_of(name):
    parts = plain(name).split(".")
    return parts[0] if len(parts) > 1 else "-"


def clock_source(netlist, net):
    """The clock port or the clock gate that drives net through buffers and inverters."""
    seen = set()
    while net not in CLOCK_PORTS:
        if net in seen:
            raise ClockError(f"clock net {net} loops")
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise ClockError(f"clock net {net} has no driver")
        instance = driver[0]
        if CLOCK_GATE.match(instance.cell):
            return instance.name
        passes = passing(instance.cell)
        if not passes:
            raise ClockError(f"clock net {net} comes from {instance.cell} {instance.name}")
        net = netlist.pin_net(instance, passes[0])
        if net is None:
            raise ClockError(f"{instance.name} has no input net")
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("probes", help="SystemVerilog include for the testbench")
    parser.add_argument("table", help="gates and flops for the check")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except (NetlistError, OSError) as error:
        print(f"netlist not read: {error}")
        return 1
    top = netlist.top

    gates = [instance for instance in top.instances if CLOCK_GATE.match(instance.cell)]
    flops = [instance for instance in top.instances if SCAN_FLOP.match(instance.cell)]
    if not gates or not flops:
        print(f"{top.name}: {len(gates)} clock gates and {len(flops)} scan flops")
        return 1

    try:
        gate_sources = {gate.name: clock_source(netlist, netlist.pin_net(gate, "CLK")) for gate in gates}
        flop_sources = [clock_source(netlist, netlist.pin_net(flop, "CLK")) for flop in flops]
    except ClockError as error:
        print(f"clock not traced: {error}")
        return 1
    for instance in gates + flops:
        for pin in ("GATE", "GCLK") if instance in gates else ("D", "Q", "CLK"):
            if netlist.pin_net(instance, pin) is None:
                print(f"{instance.name} has no {pin} net")
                return 1

    index = {gate.name: number for number, gate in enumerate(gates)}

    # A gate belongs to the unit that holds its wrapper; the top level's own gates are units of their own
    with open(arguments.table, "w") as handle:
        for number, gate in enumerate(gates):
            parts = plain(gate.name).split(".")
            unit = parts[0]
            scope = parts[0] if len(parts) > 2 else "-"
            source = gate_sources[gate.name]
            parent = index[source] if source in index else source
            handle.write(f"gate {number} {plain(gate.name)} {unit} {scope} {parent}\n")
        for number, (flop, source) in enumerate(zip(flops, flop_sources)):
            parent = index[source] if source in index else source
            handle.write(f"flop {number} {plain(flop.name)} {unit_of(flop.name)} {parent}\n")

    with open(arguments.probes, "w") as handle:
        handle.write(f"localparam int GATES = {len(gates)};\n")
        handle.write(f"localparam int FLOPS = {len(flops)};\n\n")
        handle.write("wire [0:GATES-1] gate_enable;\n")
        handle.write("wire [0:GATES-1] gate_clock;\n")
        handle.write("wire [0:FLOPS-1] flop_d;\n")
        handle.write("wire [0:FLOPS-1] flop_q;\n")
        handle.write("wire [0:FLOPS-1] flop_clock;\n\n")
        for number, gate in enumerate(gates):
            handle.write(f"assign gate_enable[{number}] = {reference(gate.name)}.GATE;\n")
            handle.write(f"assign gate_clock[{number}] = {reference(gate.name)}.GCLK;\n")
        for number, flop in enumerate(flops):
            handle.write(f"assign flop_d[{number}] = {reference(flop.name)}.D;\n")
            handle.write(f"assign flop_q[{number}] = {reference(flop.name)}.Q;\n")
            handle.write(f"assign flop_clock[{number}] = {reference(flop.name)}.CLK;\n")

    print(f"{top.name}: {len(gates)} clock gates, {len(flops)} scan flops, "
          f"{sum(1 for source in flop_sources if source in index)} of them behind a gate")
    return 0


if __name__ == "__main__":
    sys.exit(main())
