"""Copy of a netlist in which the register behind one output port has its reset tied off."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from scan_shift_netlist import Netlist  # noqa: E402
from scan_shift_trace import passing  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("port")
    parser.add_argument("damaged")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)

    # Back from the port through buffers to its register
    net = netlist.net(arguments.port)
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            sys.exit(f"{arguments.port}: no driving cell")
        instance = driver[0]
        passes = passing(instance.cell)
        if not passes:
            break
        net = netlist.pin_net(instance, passes[0])
    if "RESET_B" not in instance.pins:
        sys.exit(f"{arguments.port} is driven by {instance.cell} {instance.name}, which has no reset")

    text = netlist.text
    statement = text[instance.start:instance.end]
    damaged, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", statement)
    if count != 1:
        sys.exit(f"{instance.name}: RESET_B connection not found")
    with open(arguments.damaged, "w") as handle:
        handle.write(text[:instance.start] + damaged + text[instance.end:])
    print(f"{arguments.port}: reset of {instance.cell} {instance.name} tied off in {arguments.damaged}")


if __name__ == "__main__":
    main()
