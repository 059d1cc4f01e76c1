# generates drc_sram_pins_bad.gds beside this script: one SRAM in a partition-like cell, with one M4/M5 via plate
# on the SRAM's first VDD stripe and one plate outside any SRAM pin, which alone must give two M4.W.3 markers
import os

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
metal4 = layout.layer(40, 0)

# the SRAM has no layout, as in the flow
sram = layout.create_cell("fakeregfile_64x64")

plate = layout.create_cell("VIA_via4_5_216_96_2_1_250_58")
plate.shapes(metal4).insert(db.DBox(-0.108, -0.048, 0.108, 0.048))

# mirrored SRAM, so its first VDD stripe (0.096 to 8.264 by 0.816 to 0.912) lands at 11.736 to 19.904 by 10.816 to 10.912
partition = layout.create_cell("partition")
macro = partition.insert(db.DCellInstArray(sram.cell_index(), db.DCplxTrans(1, 180, True, 20.0, 10.0)))
macro.set_property(1, "u_macro")
partition.insert(db.DCellInstArray(plate.cell_index(), db.DTrans(15.108, 10.864)))
partition.insert(db.DCellInstArray(plate.cell_index(), db.DTrans(30.108, 10.864)))

top = layout.create_cell("drc_sram_pins_top")
instance = top.insert(db.DCellInstArray(partition.cell_index(), db.DCplxTrans(1, 0, True, 5.0, 60.0)))
instance.set_property(1, "u_partition0")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(os.path.join(os.path.dirname(os.path.abspath(__file__)), "drc_sram_pins_bad.gds"), options)
