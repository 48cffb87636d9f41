#!/usr/bin/env python3
"""Netlist with two scan inputs crossed, for the scan flush's bad case"""

# The first flops of two chains swap their scan data nets, so each chain is
# entered from the other's pin. Both chains keep their lengths, and only the
# data that comes out shows the fault.

import argparse
import re
import sys


def pad_net(text, index):
    pattern = re.compile(r"\\g_pad_emu_in_data\[" + str(index) + r"\]\.u_pad\s*\(\.p2c\(([^)]+)\)")
    match = pattern.search(text)
    if match is None:
        sys.exit(f"no scan input pad for emu_in_data[{index}]")
    return match.group(1).strip()


# Follow the pad's net through any buffers that timing repair put after it
def scan_pin(text, net):
    for _ in range(16):
        pattern = re.compile(r"\.SCD\(" + re.escape(net) + r"\)")
        found = list(pattern.finditer(text))
        if len(found) == 1:
            return found[0], net
        if found:
            sys.exit(f"{len(found)} scan data pins on {net}, expected one")
        buffer = re.search(r"sg13g2_buf_\d+\s+\S+\s*\(\.A\(" + re.escape(net) + r"\),\s*\.X\(([^)]+)\)", text)
        if buffer is None:
            sys.exit(f"no scan data pin and no buffer on {net}")
        net = buffer.group(1).strip()
    sys.exit(f"no scan data pin within 16 buffers of {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, nargs=2, default=[0, 1])
    args = parser.parse_args()

    print(f"reading {args.netlist}")
    with open(args.netlist) as netlist:
        text = netlist.read()
    first_net, second_net = (pad_net(text, chain) for chain in args.chains)
    (first_pin, first_net), (second_pin, second_net) = scan_pin(text, first_net), scan_pin(text, second_net)

    # Swap the two pins, the later one first so the earlier offset holds
    edits = sorted([(first_pin, second_net), (second_pin, first_net)], key=lambda edit: edit[0].start(),
                   reverse=True)
    for pin, net in edits:
        text = text[:pin.start()] + f".SCD({net})" + text[pin.end():]
    with open(args.output, "w") as out:
        out.write(text)
    print(f"scan inputs of chains {args.chains[0]} and {args.chains[1]} crossed ({first_net}, {second_net}), "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
