#!/usr/bin/env python3
"""Writes cluster_seven_slots.gds: a dpi_cluster top with seven instances of an empty dpi_engine cell."""

from pathlib import Path

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("dpi_cluster")
engine = layout.create_cell("dpi_engine")
top.shapes(layout.layer(10, 0)).insert(db.DBox(0, 0, 740.88, 321.84))
for slot in range(7):
    top.insert(db.DCellInstArray(engine.cell_index(), db.DTrans(25.056 + slot * 180.576, 0)))
layout.write(str(Path(__file__).with_name("cluster_seven_slots.gds")))
