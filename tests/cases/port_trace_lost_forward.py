#!/usr/bin/env python3

import sys

# The update loop with its newest forwarding path cut, so that an update of the
# word that the previous cycle updated starts from zero.
ORIGINAL = "        take_result <= match_u3;\n"
MUTATED = "        take_result <= 1'b0;\n"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: port_trace_lost_forward.py BANK_UPDATE BAD_BANK_UPDATE")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    if text.count(ORIGINAL) != 1:
        sys.exit(f"port_trace_lost_forward.py: {source} holds the forwarding line {text.count(ORIGINAL)} times, not once")
    with open(target, "w") as handle:
        handle.write(text.replace(ORIGINAL, MUTATED))


if __name__ == "__main__":
    main()
