# SRAM layouts in one file

import os
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "gds")
macros = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]

# Read both SRAMs into one layout
# They share ten leaf cells of the same name and content. Streamed as two files, the second copy is added to the first and
# every shape of those cells is drawn twice, so the second copy is skipped here.
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout = pya.Layout()
for macro in macros:
    layout.read(os.path.join(kit, macro + ".gds"), options)

# Check that both are whole
for macro in macros:
    cell = layout.cell(macro)
    if cell is None or cell.bbox().empty():
        raise RuntimeError(f"merge_sram_gds: {macro} is missing")

os.makedirs(os.path.dirname(out_file), exist_ok=True)
layout.write(out_file)
print(f"merge_sram_gds: {out_file} with {len(macros)} SRAMs in {layout.cells()} cells")
