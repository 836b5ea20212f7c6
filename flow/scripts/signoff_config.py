import argparse
import os
import pathlib
import re
import sys
import tomllib

parser = argparse.ArgumentParser(description="print the layout files or the modes that a sign-off configuration reads")
parser.add_argument("config", type=pathlib.Path)
parser.add_argument("item", choices=["odb", "gds", "modes"])
arguments = parser.parse_args()


# included files add up: tables merge and lists of tables append
def combine(into, table):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            combine(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value
    return into


def load(path):
    if not path.exists():
        sys.exit(f"{path} does not exist")
    table = tomllib.loads(path.read_text())
    include = table.pop("include", [])
    merged = {}
    for name in [include] if isinstance(include, str) else include:
        combine(merged, load(pathlib.Path(name)))
    return combine(merged, table)


config = load(arguments.config)
names = dict(os.environ) | {key: str(value) for key, value in config.get("vars", {}).items()}


def expand(text):
    def lookup(match):
        name = match.group(1) or match.group(2)
        if name not in names:
            sys.exit(f"{arguments.config}: ${name} is neither an entry of [vars] nor set in the environment")
        return names[name]
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", lookup, text)


if arguments.item in ("odb", "gds"):
    files = config.get("files", {})
    if arguments.item not in files:
        sys.exit(f"{arguments.config} names no files.{arguments.item}")
    print(expand(files[arguments.item]))
    sys.exit()

# one line a mode: its name, then its SDC files in the order that sign-off reads them
modes = config.get("mode", [])
if not modes:
    sys.exit(f"{arguments.config} has no [[mode]] entry")
for mode in modes:
    if "vars" in mode:
        sys.exit(f"{arguments.config}: mode {mode['name']} sets vars, which the hand-off does not pass on")
    sdc = mode["sdc"] if isinstance(mode["sdc"], list) else [mode["sdc"]]
    print(" ".join([mode["name"]] + [expand(name) for name in sdc]))
