#!/usr/bin/env python3

import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: reset_x_early_bit.py NETLIST OUTPUT_BIT BAD_NETLIST")
    source, port, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    driver = {}
    for match in INSTANCE.finditer(text):
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        for name in OUTPUT_PINS:
            if name in pins:
                driver[pins[name]] = (match, pins)

    # back from the port through buffers and inverters to its flop
    net = port
    chain = []
    for _ in range(16):
        if net not in driver:
            sys.exit(f"reset_x_early_bit.py: no driver for {net}")
        match, pins = driver[net]
        cell = match.group(1)
        if re.match(r"(DFF|SDF)", cell):
            break
        if not re.match(r"(BUF|INV|HB)", cell):
            sys.exit(f"reset_x_early_bit.py: {port} is driven through {cell}, not a flop")
        chain.append(match)
        net = pins["A"]
    else:
        sys.exit(f"reset_x_early_bit.py: no flop behind {port}")
    if not chain:
        sys.exit(f"reset_x_early_bit.py: {port} comes straight from its flop")

    # The first cell after the flop takes the flop's D, inverted as QN would be, so
    # this one bit leaves a cycle ahead of the rest of its word.
    flop_d = pins["D"] + (" " if pins["D"].startswith("\\") else "")
    first = chain[-1]
    early = "early_bit_net"
    new_body = re.sub(r"\.A\([^()]*\)", f".A({early})", first.group(3), count=1)
    start, end = first.span(3)
    text = text[:start] + new_body + text[end:]
    declaration = re.search(r"^ wire ", text, re.M).start()
    text = text[:declaration] + f" wire {early};\n" + text[declaration:]
    ending = text.rindex("endmodule")
    text = text[:ending] + f" INVx1_ASAP7_75t_R early_bit_inverter (.A({flop_d}),\n    .Y({early}));\n" + text[ending:]
    with open(target, "w") as handle:
        handle.write(text)
    print(f"reset_x_early_bit.py: {port} now follows the D pin of {match.group(2).strip()}, {target}")


if __name__ == "__main__":
    main()
