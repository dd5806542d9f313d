"""Copy of a scan-stitched netlist with one link of one chain broken: the scan input of the chain's
middle flop is moved from its predecessor to scan_en, as if the stitch had left it out."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from scan_shift_netlist import Netlist  # noqa: E402
from scan_shift_trace import Tracer  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chain", type=int)
    parser.add_argument("damaged")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist)
    count = len(netlist.port_bits("scan_in"))
    scan_out_nets = {netlist.net(f"scan_out[{index}]"): index for index in range(count)}
    members, _, fault = Tracer(netlist).chain(arguments.chain, scan_out_nets)
    if fault or len(members) < 3:
        sys.exit(f"chain {arguments.chain} is not whole before the damage: {fault or len(members)}")
    middle = members[len(members) // 2]

    text = netlist.text
    statement = text[middle.start:middle.end]
    damaged, replaced = re.subn(r"\.SCD\s*\([^()]*\)", ".SCD(scan_en)", statement)
    if replaced != 1:
        sys.exit(f"{middle.name}: SCD connection not found")
    with open(arguments.damaged, "w") as handle:
        handle.write(text[:middle.start] + damaged + text[middle.end:])
    print(f"chain {arguments.chain}: scan input of {middle.name}, flop {len(members) // 2 + 1} of {len(members)}, "
          f"moved to scan_en in {arguments.damaged}")


if __name__ == "__main__":
    main()
