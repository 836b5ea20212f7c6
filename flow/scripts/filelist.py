import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser(description="print a design's RTL files for synthesis")
parser.add_argument("design", type=pathlib.Path)
parser.add_argument("--drop", action="append", default=[], help="a folder whose files are left out")
arguments = parser.parse_args()

root = pathlib.Path(__file__).resolve().parents[2]
if not arguments.design.exists():
    sys.exit(f"{arguments.design} does not exist")
files = json.loads(arguments.design.read_text())["files"]
kept = [name for name in files if not any(name.startswith(drop.rstrip("/") + "/") for drop in arguments.drop)]
print(" ".join(str(root / name) for name in kept))
