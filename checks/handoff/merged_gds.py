import argparse
import hashlib
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="check that a top's GDS holds a block's own GDS, cell for cell, in every instance")
parser.add_argument("top_gds")
parser.add_argument("block_gds")
parser.add_argument("block")
parser.add_argument("instances", type=int)
arguments = parser.parse_args()
failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL: can't read {path}: {error}")
        print("GDS MERGE FAIL")
        sys.exit(1)
    return layout


# a digest of each cell under the named one, from its distinct shapes by layer and its instances by cell name and placement
# the flow's merge reads a standard cell from the kit and again from inside the block's GDS, and KLayout then keeps
# both copies of its shapes, so repeats are counted apart and do not change the digest
def digests(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    found = {}
    for index in [cell.cell_index()] + sorted(cell.called_cells()):
        member = layout.cell(index)
        digest = hashlib.sha256()
        repeats = 0
        for layer in sorted(layout.layer_indexes(), key=lambda layer: str(layout.get_info(layer))):
            shapes = [str(shape) for shape in member.shapes(layer).each()]
            distinct = sorted(set(shapes))
            repeats += len(shapes) - len(distinct)
            if distinct:
                digest.update(f"{layout.get_info(layer)}\n".encode())
                digest.update("\n".join(distinct).encode())
        placements = sorted(set(f"{layout.cell(child.cell_index).name} {child.dcplx_trans} {child.na} {child.nb} {child.da} {child.db}"
                                for child in member.each_inst()))
        digest.update("\n".join(placements).encode())
        found[member.name] = (digest.hexdigest(), repeats, member.bbox().empty())
    return found


top = read(arguments.top_gds)
block = read(arguments.block_gds)
expected = digests(block, arguments.block)
merged = digests(top, arguments.block)
if expected is None:
    fail(f"{arguments.block_gds} has no cell {arguments.block}")
if merged is None:
    fail(f"{arguments.top_gds} has no cell {arguments.block}")
if failures:
    print("GDS MERGE FAIL")
    sys.exit(1)

# the block stands in the top cell, once for each instance
top_cell = top.top_cell()
count = 0
for child in top_cell.each_inst():
    if top.cell(child.cell_index).name == arguments.block:
        count += max(child.na, 1) * max(child.nb, 1)
print(f"FIGURE top_cell {top_cell.name}")
print(f"FIGURE block_instances {count}")
if count != arguments.instances:
    fail(f"{count} instances of {arguments.block} in {top_cell.name}, {arguments.instances} expected")

# every cell of the block's tree as the block's own GDS has it
print(f"FIGURE block_cells {len(expected)}")
missing = sorted(set(expected) - set(merged))
extra = sorted(set(merged) - set(expected))
changed = sorted(name for name in set(expected) & set(merged) if expected[name][0] != merged[name][0])
print(f"FIGURE cells_missing {len(missing)}")
print(f"FIGURE cells_extra {len(extra)}")
print(f"FIGURE cells_changed {len(changed)}")
print(f"FIGURE repeated_shapes {sum(merged[name][1] for name in merged) - sum(expected[name][1] for name in expected)}")
if missing:
    fail(f"{len(missing)} cells of {arguments.block} missing from the top, the first: {missing[:5]}")
if extra:
    fail(f"{len(extra)} cells under {arguments.block} in the top that its own GDS lacks, the first: {extra[:5]}")
if changed:
    fail(f"{len(changed)} cells of {arguments.block} differ from its own GDS, the first: {changed[:5]}")

# cells without layout in either file, such as a kit's abstract-only macro, are named and not judged
empty = sorted(name for name, (digest, repeats, is_empty) in expected.items() if is_empty)
print(f"FIGURE empty_cells {' '.join(empty) if empty else 'none'}")
print(f"GDS MERGE {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
