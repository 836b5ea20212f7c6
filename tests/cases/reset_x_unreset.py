#!/usr/bin/env python3

import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    if len(sys.argv) not in (4, 5) or sys.argv[4:] not in ([], ["high"]):
        sys.exit("usage: reset_x_unreset.py NETLIST OUTPUT_PORT BAD_NETLIST [high]")
    source, port, target = sys.argv[1:4]
    high = sys.argv[4:] == ["high"]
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
    inverters = 0
    for _ in range(16):
        if net not in driver:
            sys.exit(f"reset_x_unreset.py: no driver for {net}")
        match, pins = driver[net]
        cell = match.group(1)
        if re.match(r"(DFF|SDF)", cell):
            if pins.get("QN") == net:
                inverters += 1
            break
        if not re.match(r"(BUF|INV|HB)", cell):
            sys.exit(f"reset_x_unreset.py: {port} is driven through {cell}, not a flop")
        if cell.startswith("INV"):
            inverters += 1
        net = pins["A"]
    else:
        sys.exit(f"reset_x_unreset.py: no flop behind {port}")

    # The flop loads its own QN, so it keeps the unknown value that it starts with,
    # or with high the constant that holds the port at 1 from the first edge.
    # Escaped names keep the space that ends them.
    body = match.group(3)
    qn = re.search(r"\.QN\(([^()]*)\)", body).group(1)
    load = ("1'b0" if inverters % 2 else "1'b1") if high else qn
    new_body, count = re.subn(r"\.D\([^()]*\)", lambda _: f".D({load})", body)
    if count != 1:
        sys.exit(f"reset_x_unreset.py: no D pin on {match.group(2).strip()}")
    start, end = match.span(3)
    with open(target, "w") as handle:
        handle.write(text[:start] + new_body + text[end:])
    loaded = f"{load}, which holds {port} at 1" if high else "its own QN"
    print(f"reset_x_unreset.py: {cell} {match.group(2).strip()} behind {port} now loads {loaded}, {target}")


if __name__ == "__main__":
    main()
