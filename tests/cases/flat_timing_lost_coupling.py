#!/usr/bin/env python3
import sys

source, block_cell, target = sys.argv[1:4]

# removes the couplings on the slice pin of the first stitched net that has over 1 fF (in pF units) of them,
# as read_spef -path loses them
changed = None
net = []
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        if net:
            net.append(line)
            if line.startswith("*END"):
                fields = [entry.split() for entry in net]
                pins = {entry[1] for entry in fields if entry[:1] == ["*I"] and block_cell in entry[3:]}
                section = None
                kept = []
                removed = 0.0
                for entry, text in zip(fields, net):
                    if entry[:1] in (["*CONN"], ["*CAP"], ["*RES"]):
                        section = entry[0]
                    if section == "*CAP" and len(entry) == 4 and (entry[1] in pins or entry[2] in pins):
                        removed += float(entry[3])
                        continue
                    kept.append(text)
                if changed is None and removed > 1e-3:
                    changed = (fields[0][1], removed)
                    out.writelines(kept)
                else:
                    out.writelines(net)
                net = []
        elif line.startswith("*D_NET"):
            net = [line]
        else:
            out.write(line)
if changed is None:
    sys.exit(f"no stitched net with over 1 fF of coupling on a {block_cell} pin in {source}")
print(f"*D_NET {changed[0]}: removed {changed[1] * 1e3:.3f} fF of coupling on its slice pin")
