#!/usr/bin/env python3

import argparse
import json
import lzma
import subprocess
import sys

HEADER_FIELDS = 3
UNKNOWN = set("xXzZ")


def fail(message):
    print(f"PORT TRACE FAIL {message}")
    sys.exit(1)


def open_text(path):
    try:
        if path.endswith(".xz"):
            return lzma.open(path, "rt")
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# comment lines first, then the column names, then one line a rising edge
def read_trace(path):
    comments = []
    lines = []
    with open_text(path) as handle:
        try:
            for line in handle:
                line = line.rstrip("\n")
                if line.startswith("#") and not lines:
                    comments.append(line)
                else:
                    lines.append(line)
        except (OSError, EOFError, lzma.LZMAError) as error:
            fail(f"cannot read {path}: {error}")
    if len(lines) < 2:
        fail(f"{path} holds no edges")
    names = lines[0].split()
    if names[:HEADER_FIELDS] != ["clock", "cycle", "time_ps"]:
        fail(f"{path} does not begin with the column names")
    for number, line in enumerate(lines[1:], start=2 + len(comments)):
        fields = line.split()
        if len(fields) != len(names) or fields[0] not in ("clk", "lnk_clk"):
            fail(f"{path} line {number} is not an edge: {line[:80]}")
    return comments, names, lines[1:]


def cycles(lines):
    clocks = [line.split(" ", 1)[0] for line in lines]
    return clocks.count("clk"), clocks.count("lnk_clk")


def differing_ports(names, expected, simulated, known_only):
    ports = []
    for name, want, got in zip(names[HEADER_FIELDS:], expected[HEADER_FIELDS:], simulated[HEADER_FIELDS:]):
        if len(want) != len(got):
            ports.append((name, want, got))
        elif known_only:
            if any(a != b and a not in UNKNOWN for a, b in zip(want, got)):
                ports.append((name, want, got))
        elif want != got:
            ports.append((name, want, got))
    return ports


# reference against a new trace, edge by edge
# With known_only, a hex digit that has an unknown bit in the reference is not
# compared.
def compare(reference_path, trace_path, known_only=False, verdict="PORT TRACE"):
    _, names, expected = read_trace(reference_path)
    _, simulated_names, simulated = read_trace(trace_path)
    if simulated_names != names:
        fail(f"the ports of {trace_path} differ from the reference's")

    first = None
    differing = 0
    ports = {}
    for expected_line, simulated_line in zip(expected, simulated):
        if expected_line == simulated_line:
            continue
        want = expected_line.split()
        got = simulated_line.split()
        if want[:HEADER_FIELDS] != got[:HEADER_FIELDS]:
            if first is None:
                first = f"at {want[0]} cycle {want[1]} ({want[2]} ps): the trace has {got[0]} cycle {got[1]} ({got[2]} ps)"
            differing += 1
            continue
        found = differing_ports(names, want, got, known_only)
        if not found:
            continue
        differing += 1
        for name, _, _ in found:
            ports[name] = ports.get(name, 0) + 1
        if first is None:
            name, want_value, got_value = found[0]
            first = (f"at {want[0]} cycle {want[1]} ({want[2]} ps): {name} is {got_value}, "
                     f"the reference has {want_value}")

    if len(expected) != len(simulated):
        print(f"the reference has {len(expected)} edges and the trace {len(simulated)}")
        if first is None:
            shorter = min(len(expected), len(simulated))
            first = f"after edge {shorter}: one trace ends"
        differing += abs(len(expected) - len(simulated))
    if first is not None:
        for name, count in sorted(ports.items(), key=lambda item: -item[1]):
            print(f"{name} differs at {count} edges")
        print(f"{verdict} FAIL {differing} of {len(expected)} edges differ, first {first}")
        sys.exit(1)

    clk_cycles, lnk_cycles = cycles(expected)
    print(f"{verdict} PASS {len(expected)} edges, {clk_cycles} clk and {lnk_cycles} lnk_clk cycles, "
          f"every port equal{' on known bits' if known_only else ''}")


def design_files(design, what):
    with open(design) as handle:
        bench = json.load(handle)
    files = list(bench["files"])
    if what == "bench":
        files += bench["bench"]["files"]
    print("\n".join(files))


# the bench's own run of the workload, with the period that design.json states
def bench_arguments(design, run):
    with open(design) as handle:
        bench = json.load(handle)
    runs = [entry for entry in bench["bench"]["plusargs"] if f"+test={run}" in entry.split()]
    if len(runs) != 1:
        fail(f"design.json has {len(runs)} bench runs named {run}")
    print(f"{runs[0]} +period_ns={bench['clocks'][0]['period_ns']}")


def tool_version(command):
    try:
        output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"cannot run {command[0]}: {error}")
    return output.splitlines()[0].strip()


def source_line():
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "tb", "model", "design.json"],
                             capture_output=True, text=True)
    if commit.returncode != 0 or changed.returncode != 0:
        fail("cannot read the commit of the sources")
    state = " with local changes" if changed.stdout.strip() else ""
    return f"commit {commit.stdout.strip()}{state}"


def write_reference(path, comments, lines):
    with lzma.open(path, "wt", preset=9) as handle:
        for comment in comments:
            handle.write(f"# {comment}\n")
        for line in lines:
            handle.write(f"{line}\n")


# The replay's trace becomes the reference only if it agrees with the bench's
# own on every bit that the replay knows. The bench's simulator has two states,
# so it shows unknown bits as chance values.
def record(arguments):
    compare(arguments.replay_trace, arguments.bench_trace, known_only=True, verdict="BENCH AGREEMENT")
    source = source_line()
    simulators = f"{tool_version(['verilator', '--version'])}, {tool_version(['iverilog', '-V'])}"
    generated = "written by make port-trace-record with checks/port_trace/port_trace.py, not to be edited"

    _, names, lines = read_trace(arguments.replay_trace)
    comments = [
        f"ports of skomer_eye at every rising edge of clk and lnk_clk, bench run {arguments.run}",
        f"the bench's inputs replayed on the RTL of {source}",
        simulators,
        generated,
    ]
    write_reference(arguments.trace_out, comments, [" ".join(names)] + lines)

    with open_text(arguments.inputs) as handle:
        events = [line.rstrip("\n") for line in handle]
    if not events or not events[-1].endswith(" finish 0"):
        fail(f"{arguments.inputs} does not end at the bench's finish")
    comments = [
        f"inputs of skomer_eye in bench run {arguments.run}, a line for each change: time in ps, port, value",
        f"from the bench at {source}",
        simulators,
        generated,
    ]
    write_reference(arguments.inputs_out, comments, events)
    print(f"PORT TRACE RECORDED {len(lines)} edges in {arguments.trace_out}, {len(events)} input changes in {arguments.inputs_out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("files")
    command.add_argument("design")
    command.add_argument("what", choices=("rtl", "bench"))

    command = commands.add_parser("bench-arguments")
    command.add_argument("design")
    command.add_argument("run")

    command = commands.add_parser("compare")
    command.add_argument("reference")
    command.add_argument("trace")

    command = commands.add_parser("record")
    command.add_argument("--run", required=True)
    command.add_argument("--bench-trace", required=True)
    command.add_argument("--replay-trace", required=True)
    command.add_argument("--inputs", required=True)
    command.add_argument("--trace-out", required=True)
    command.add_argument("--inputs-out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "files":
        design_files(arguments.design, arguments.what)
    elif arguments.command == "bench-arguments":
        bench_arguments(arguments.design, arguments.run)
    elif arguments.command == "compare":
        compare(arguments.reference, arguments.trace)
    else:
        record(arguments)


if __name__ == "__main__":
    main()
