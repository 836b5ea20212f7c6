#!/usr/bin/env python3

import re
import sys

DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\b(?:\s*\[[^\]]*\])?\s*(\\\S+|[A-Za-z_][\w$]*)\s*;")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: prepare_netlist.py NETLIST OUTPUT")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.readlines()

    # nets of each module
    nets = {}
    module = None
    for line in lines:
        start = re.match(r"^\s*module\s+(\S+)", line)
        if start:
            module = start.group(1)
            nets[module] = set()
            continue
        declared = DECLARATION.match(line)
        if declared and module is not None:
            nets[module].add(declared.group(1))

    # Verilog gives nets and instances one name space, and Icarus refuses a tie cell
    # named after the net it drives. Only the instance is renamed, since no other
    # statement refers to it.
    renamed = 0
    module = None
    output = []
    for line in lines:
        start = re.match(r"^\s*module\s+(\S+)", line)
        if start:
            module = start.group(1)
        instance = INSTANCE.match(line)
        if instance and module is not None and instance.group(2) not in ("module", "wire", "input", "output", "inout", "assign"):
            name = instance.group(4)
            if name in nets[module]:
                new_name = name + "_instance"
                while new_name in nets[module]:
                    new_name += "_"
                line = instance.group(1) + instance.group(2) + instance.group(3) + new_name + line[instance.end(4):]
                renamed += 1
        output.append(line)

    if not nets:
        sys.exit(f"prepare_netlist.py: no module in {source}")
    with open(target, "w") as handle:
        handle.writelines(output)
    print(f"prepare_netlist.py: {len(nets)} modules, {renamed} instances renamed, {target}")


if __name__ == "__main__":
    main()
