#!/usr/bin/env python3

import re
import sys

# The top without its taps check, which then elaborates at any TAPS and hands
# its slices windows wider than they take.
CHECK = re.compile(r"\n  if \(TAPS != SLICE_TAPS\) begin : taps_mismatch\n.*?\n  end\n", re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: taps_unchecked.py TOP BAD_TOP")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    found = len(CHECK.findall(text))
    if found != 1:
        sys.exit(f"taps_unchecked.py: {source} holds the taps check {found} times, not once")
    with open(target, "w") as handle:
        handle.write(CHECK.sub("\n", text))


if __name__ == "__main__":
    main()
