# A damaged copy of the block's GDS for the planted failure of handoff_gds_check.py: one SRAM cell
# loses the first instance placed inside it.
# Usage: klayout -b -r scripts/handoff_plant_gds.py -rd gds=crozon_fep.gds -rd cell=RM_... -rd out=damaged.gds

import pya

layout = pya.Layout()
layout.read(gds)
sram = layout.cell(cell)
first = next(sram.each_inst())
print(f"removing {first.cell.name} from {cell}")
first.delete()
layout.write(out)
