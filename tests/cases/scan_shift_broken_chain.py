#!/usr/bin/env python3
import re
import sys

source, broken = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

# the first scan flop in the file takes its own output as scan input, so its chain
# toggles there every cycle and no longer carries scan_in
flop = re.compile(r"\bSDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", re.S)
for match in flop.finditer(text):
    pins = match.group(2)
    scan_input = re.search(r"\.SI\(([^()]*)\)", pins)
    output = re.search(r"\.QN\(([^()]*)\)", pins)
    if scan_input and output and scan_input.group(1).strip() != output.group(1).strip():
        break
else:
    sys.exit(f"no scan flop with SI and QN connected in {source}")

start = match.start(2) + scan_input.start()
end = match.start(2) + scan_input.end()
text = text[:start] + f".SI({output.group(1)})" + text[end:]
with open(broken, "w") as handle:
    handle.write(text)
print(f"{match.group(1)}: SI was {scan_input.group(1).strip()}, now {output.group(1).strip()}")
