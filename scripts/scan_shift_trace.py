"""Scan chains traced in a gate-level netlist, from scan_in[i] through SCD and Q to scan_out[i]."""

import argparse
import re
import sys

from scan_shift_netlist import Netlist, NetlistError

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_(dfrbpq?|dl[hl]r?q?)_\d+$")

# Cells that pass a signal on: input pin, output pin, inverting
PASSING = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_dlygate4sd\d_\d+$"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", 1),
]
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")


def passing(cell):
    for pattern, input_pin, output_pin, inverting in PASSING:
        if pattern.match(cell):
            return input_pin, output_pin, inverting
    return None


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.input_nets = {}
        for name, direction in netlist.top.directions.items():
            if direction == "input":
                for bit in netlist.port_bits(name):
                    self.input_nets[netlist.net(bit)] = bit
        self.roots = {}

    def forward(self, net, parity):
        """Every net reached from net through buffers and inverters, with its inversion."""
        reached = []
        stack = [(net, parity)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            reached.append((net, parity))
            for instance, pin, _ in self.netlist.loads.get(net, []):
                passes = passing(instance.cell)
                if passes and pin == passes[0]:
                    output = self.netlist.pin_net(instance, passes[1])
                    if output is not None:
                        stack.append((output, parity ^ passes[2]))
        return reached

    def root(self, net):
        """The input port behind a net, through buffers, inverters and clock gates, with its inversion."""
        if net in self.roots:
            return self.roots[net]
        path = []
        parity = 0
        result = None
        while result is None:
            if net in self.roots:
                port, rest = self.roots[net]
                result = (port, rest ^ parity)
                break
            path.append((net, parity))
            if net in self.input_nets:
                result = (self.input_nets[net], parity)
                break
            driver = self.netlist.driver.get(net)
            if driver is None:
                result = (f"undriven net {net}", parity)
                break
            instance = driver[0]
            passes = passing(instance.cell)
            if passes:
                net = self.netlist.pin_net(instance, passes[0])
                parity ^= passes[2]
            elif CLOCK_GATE.match(instance.cell):
                net = self.netlist.pin_net(instance, "CLK")
            else:
                result = (f"{instance.cell} {instance.name}", parity)
                break
            if net is None:
                result = (f"unconnected input of {instance.name}", parity)
                break
        port, total = result
        for step, step_parity in path:
            self.roots[step] = (port, total ^ step_parity)
        return result

    def chain(self, index, scan_out_nets):
        """Members, inversion at scan_out, and the first fault found (None when the chain is whole)."""
        net = self.netlist.net(f"scan_in[{index}]")
        parity = 0
        members = []
        seen = set()
        while True:
            reached = self.forward(net, parity)
            links = []
            outputs = []
            for reached_net, reached_parity in reached:
                for instance, pin, _ in self.netlist.loads.get(reached_net, []):
                    if pin == "SCD" and SCAN_FLOP.match(instance.cell):
                        links.append((instance, reached_parity))
                if reached_net in scan_out_nets:
                    outputs.append((scan_out_nets[reached_net], reached_parity))
            last = members[-1].name if members else f"scan_in[{index}]"
            if len(links) > 1:
                names = ", ".join(instance.name for instance, _ in links[:3])
                return members, parity, f"{last} feeds the scan input of {len(links)} flops ({names})"
            if outputs and (links or outputs[0][0] != index):
                return members, parity, f"{last} reaches scan_out[{outputs[0][0]}]"
            if not links:
                if not outputs:
                    return members, parity, f"chain broken after {last}: it reaches no scan input and no scan_out"
                return members, outputs[0][1], None
            instance, parity = links[0]
            if instance.name in seen:
                return members, parity, f"chain loops back to {instance.name}"
            seen.add(instance.name)
            members.append(instance)
            net = self.netlist.pin_net(instance, "Q")
            if net is None:
                return members, parity, f"{instance.name} has no Q net"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain table written for the testbench")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
    except (NetlistError, OSError) as error:
        print(f"netlist not read: {error}")
        return 2

    top = netlist.top
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode", "clk", "hclk"):
        if port not in top.directions:
            print(f"netlist not read: {top.name} has no port {port}")
            return 2
    count = len(netlist.port_bits("scan_in"))
    scan_out_nets = {netlist.net(f"scan_out[{index}]"): index for index in range(count)}
    tracer = Tracer(netlist)

    scan_flops = [instance for instance in top.instances if SCAN_FLOP.match(instance.cell)]
    plain_flops = [instance for instance in top.instances if PLAIN_FLOP.match(instance.cell)]
    print(f"{top.name}: {len(top.instances)} instances, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} flops and latches without scan")

    # The interface puts the hclk chain last
    expected_clocks = ["clk"] * (count - 1) + ["hclk"]

    rows = []
    chained = set()
    for index in range(count):
        members, parity, fault = tracer.chain(index, scan_out_nets)
        chained.update(instance.name for instance in members)
        clocks = {}
        for instance in members:
            clock, inverted = tracer.root(netlist.pin_net(instance, "CLK"))
            clocks.setdefault(("inverted " if inverted else "") + clock, []).append(instance.name)
            enable, inverted = tracer.root(netlist.pin_net(instance, "SCE"))
            if fault is None and (enable != "scan_en" or inverted):
                fault = f"scan enable of {instance.name} comes from {enable}{' inverted' if inverted else ''}"
        if fault is None and len(clocks) > 1:
            found = ", ".join(f"{len(names)} on {clock}" for clock, names in clocks.items())
            fault = f"mixed clocks: {found}"
        clock = next(iter(clocks)) if len(clocks) == 1 else expected_clocks[index]
        if fault is None and clock != expected_clocks[index]:
            fault = f"clocked by {clock}, not {expected_clocks[index]}"
        if clock not in ("clk", "hclk"):
            clock = expected_clocks[index]
        rows.append((index, clock, len(members), parity, fault))
        head = members[0].name if members else "-"
        tail = members[-1].name if members else "-"
        state = fault if fault else "whole"
        print(f"chain {index} {clock}: {len(members)} flops, {head} to {tail}, "
              f"{'inverting, ' if parity else ''}{state}")

    missing = [instance.name for instance in scan_flops if instance.name not in chained]
    print(f"scan flops on no chain: {len(missing)}")

    with open(arguments.chains, "w") as handle:
        for index, clock, length, parity, fault in rows:
            handle.write(f"chain {index} {clock} {length} {parity} {fault or '-'}\n")
        handle.write(f"unchained {len(missing)} {' '.join(missing[:3])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
