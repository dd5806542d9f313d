# The block's GDS holds the kit's SRAM layouts: the top cell places each SRAM, and each SRAM cell,
# with everything below it, covers exactly the kit's geometry on every layer. Geometry is compared
# rather than cells, because the merge joins the SRAMs' subcells that share a name.
# Usage: klayout -b -r scripts/handoff_gds_check.py -rd gds=crozon_fep.gds -rd srams="A.gds B.gds"

import sys

import pya

block = pya.Layout()
block.read(gds)
top = block.top_cell()

failures = 0
for path in srams.split():
    kit = pya.Layout()
    kit.read(path)
    sram = kit.top_cell()
    placed = block.cell(sram.name)
    if placed is None:
        print(f"FAIL {sram.name}: not in {gds}")
        failures += 1
        continue
    copies = sum(1 for instance in top.each_inst() if instance.cell.name == sram.name)

    # Hierarchical XOR on every layer of the kit's layout and of the placed cell
    store = pya.DeepShapeStore()
    store.threads = 4
    layers = {(kit.get_info(index).layer, kit.get_info(index).datatype) for index in kit.layer_indexes()}
    layers |= {(block.get_info(index).layer, block.get_info(index).datatype) for index in block.layer_indexes()
               if not placed.bbox_per_layer(index).empty()}
    differing = []
    for layer, datatype in sorted(layers):
        kit_index = kit.find_layer(layer, datatype)
        block_index = block.find_layer(layer, datatype)
        expected = pya.Region(sram.begin_shapes_rec(kit_index), store) if kit_index is not None else pya.Region()
        found = pya.Region(placed.begin_shapes_rec(block_index), store) if block_index is not None else pya.Region()
        if not (expected ^ found).is_empty():
            differing.append(f"{layer}/{datatype}")

    if copies == 0 or differing:
        failures += 1
        print(f"FAIL {sram.name}: {copies} placed; layers that differ from the kit's: {' '.join(differing) or 'none'}")
    else:
        print(f"ok {sram.name}: {copies} placed, {len(layers)} layers equal to the kit's layout")

sys.exit(1 if failures else 0)
