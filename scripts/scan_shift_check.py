"""Each chain's scan_out against its scan_in, delayed by the traced chain length."""

import argparse
import sys

# Bits compared at the largest delay tried
MARGIN = 64


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("shift_log")
    parser.add_argument("cycles", type=int)
    arguments = parser.parse_args()

    rows = []
    unchained = None
    with open(arguments.chains) as handle:
        for line in handle:
            kind, rest = line.rstrip("\n").split(" ", 1)
            if kind == "chain":
                index, clock, length, parity, fault = rest.split(" ", 4)
                rows.append((int(index), clock, int(length), int(parity), None if fault == "-" else fault))
            elif kind == "unchained":
                unchained = rest.split()
    if not rows or unchained is None:
        print(f"{arguments.chains}: no chain table")
        return 1

    streams = {index: ([], []) for index, *_ in rows}
    with open(arguments.shift_log) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if (len(fields) != 4 or not fields[0].isdigit() or int(fields[0]) not in streams or not fields[1].isdigit()
                    or fields[2] not in ("0", "1") or fields[3] not in ("0", "1")):
                print(f"shift log line {number} not understood: {line.strip()}")
                return 1
            chain, cycle = int(fields[0]), int(fields[1])
            bits_in, bits_out = streams[chain]
            if cycle != len(bits_in):
                print(f"shift log line {number}: chain {chain} cycle {cycle} out of order")
                return 1
            bits_in.append(fields[2])
            bits_out.append(fields[3])

    invert = str.maketrans("01", "10")
    sent = {index: "".join(bits_in) for index, (bits_in, _) in streams.items()}

    status = 0
    for index, clock, length, parity, fault in rows:
        bits_in, bits_out = streams[index]
        if len(bits_in) != arguments.cycles:
            print(f"chain {index} {clock}: {len(bits_in)} of {arguments.cycles} cycles shifted: FAIL")
            status = 1
            continue
        received = "".join(bits_out)

        # Smallest delay at which scan_out repeats some chain's input, own chain first
        match = None
        for source in [index] + [other for other in sent if other != index]:
            for inverted in (parity, 1 - parity):
                stream = sent[source].translate(invert) if inverted else sent[source]
                for delay in range(0, len(stream) - MARGIN + 1):
                    if received[delay:] == stream[:len(stream) - delay]:
                        if match is None or delay < match[1]:
                            match = (source, delay, inverted)
                        break
            if match and match[0] == index:
                break

        traced = f"traced {length} flops" + (f" ({fault})" if fault else "")
        if match is None:
            found = f"no delay up to {arguments.cycles - MARGIN} cycles reproduces any scan_in"
        else:
            source, delay, inverted = match
            found = (f"scan_out is {'inverted ' if inverted else ''}scan_in"
                     f"{'' if source == index else f'[{source}]'} delayed by {delay} cycles")
        if fault is None and match == (index, length, parity):
            print(f"chain {index} {clock}: {traced}, {found}: PASS")
        else:
            print(f"chain {index} {clock}: {traced}, {found}: FAIL")
            status = 1

    if unchained[0] != "0":
        names = unchained[1:] + (["..."] if int(unchained[0]) > len(unchained) - 1 else [])
        print(f"scan flops on no chain: {unchained[0]} ({', '.join(names)}): FAIL")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
