#!/usr/bin/env python3
import sys

source, block_cell, target = sys.argv[1:4]

# drops the top's part of the first net that a slice output drives, so that net has nothing to stitch the slice's part to
dropped = None
net = []
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if net:
            net.append(line)
            if line.startswith("*END"):
                fields = [entry.split() for entry in net]
                if dropped is None and any(entry[:1] == ["*I"] and entry[2:4] == ["O", "*D"] and entry[4:5] == [block_cell]
                                           for entry in fields):
                    dropped = net[0].split()[1]
                else:
                    out.writelines(net)
                net = []
        elif line.startswith("*D_NET"):
            net = [line]
        else:
            out.write(line)
if dropped is None:
    sys.exit(f"no net driven by a {block_cell} pin in {source}")
print(f"dropped *D_NET {dropped}")
