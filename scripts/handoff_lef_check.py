# The abstract LEF against the layout: every shape of the GDS on a routing layer of the block lies
# under a pin of that layer or under an obstruction, and TopMetal2 and TopVia2 hold nothing.
# Usage: klayout -b -r scripts/handoff_lef_check.py -rd gds=crozon_fep.gds -rd lef=crozon_fep.lef

import re
import sys

import pya

# GDS layer numbers of the kit's layer map; drawing and pin purposes
LAYERS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopVia2": 133,
    "TopMetal2": 134,
}
PURPOSES = (0, 2)


def read_lef(path, dbu):
    size = None
    pins = {}
    obstructions = {}
    target = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = pya.Box(0, 0, round(float(words[1]) / dbu), round(float(words[3]) / dbu))
        elif words[0] == "PIN":
            target = pins
        elif words[0] == "OBS":
            target = obstructions
        elif words[0] == "LAYER" and target is not None:
            layer = words[1]
        elif words[0] == "RECT" and target is not None:
            x1, y1, x2, y2 = (round(float(value) / dbu) for value in words[1:5])
            target.setdefault(layer, pya.Region()).insert(pya.Box(x1, y1, x2, y2))
    return size, pins, obstructions


layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
size, pins, obstructions = read_lef(lef, layout.dbu)
if size is None:
    sys.exit(f"FAIL lef: no SIZE in {lef}")
if top.bbox().width() > size.width() or top.bbox().height() > size.height():
    sys.exit(f"FAIL lef: the layout's box {top.bbox()} is larger than the abstract's SIZE {size}")

failures = 0
for name, number in LAYERS.items():
    covered = pins.get(name, pya.Region()) + obstructions.get(name, pya.Region())
    free = pya.Region(size) - covered
    shapes = pya.Region()
    for purpose in PURPOSES:
        index = layout.find_layer(number, purpose)
        if index is None:
            continue
        for box in free.each_merged():
            shapes.insert(pya.Region(pya.RecursiveShapeIterator(layout, top, index, box.bbox(), True)))
    bare = (shapes & free).merged()
    if bare.is_empty():
        print(f"ok {name}: every shape lies under a pin or an obstruction")
    else:
        failures += 1
        first = bare.bbox()
        print(f"FAIL {name}: {bare.count()} pieces of metal outside the pins and obstructions, within "
              f"({first.left * layout.dbu:.3f}, {first.bottom * layout.dbu:.3f}) to "
              f"({first.right * layout.dbu:.3f}, {first.top * layout.dbu:.3f}) um")

sys.exit(1 if failures else 0)
