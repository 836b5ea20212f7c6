import sys

import klayout.db as db

source, block, target = sys.argv[1:4]

# drops the block's own shapes on the layer where it has the most, as a merge from an older or partial block GDS would
layout = db.Layout()
layout.read(source)
cell = layout.cell(block)
if cell is None:
    sys.exit(f"no cell {block} in {source}")
layers = [layer for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty()]
if not layers:
    sys.exit(f"{block} has no shapes of its own in {source}")
layer = max(layers, key=lambda layer: cell.shapes(layer).size())
print(f"cleared {cell.shapes(layer).size()} shapes of {block} on {layout.get_info(layer)}")
cell.shapes(layer).clear()
layout.write(target)
