#!/usr/bin/env python3
"""Writes the bad cluster GDS files of the hand-off's GDS check."""

from pathlib import Path

import klayout.db as db

HERE = Path(__file__).parent


def write(name, top_name, width, slots, engine_layout):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(top_name)
    engine = layout.create_cell("dpi_engine")
    if engine_layout:
        engine.shapes(layout.layer(10, 0)).insert(db.DBox(0, 0, 168.912, 155.52))
        engine.insert(db.DCellInstArray(layout.create_cell("TAPCELL_ASAP7_75t_R").cell_index(), db.DTrans()))
    top.shapes(layout.layer(10, 0)).insert(db.DBox(0, 0, width, 321.84))
    columns = (slots + 1) // 2
    for slot in range(slots):
        column = slot if slot < columns else slots - 1 - slot
        y = 166.32 if slot < columns else 0
        top.insert(db.DCellInstArray(engine.cell_index(), db.DTrans(25.056 + column * 180.576, y)))
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(HERE / f"{name}.gds"), options)


# Seven empty engines in the eight-engine cluster
write("cluster_seven_slots", "dpi_cluster", 740.88, 7, False)

# A six-engine layout whose top cell keeps the eight-engine cluster's name
write("cluster6_named_dpi_cluster", "dpi_cluster", 560.304, 6, True)

# The six-engine cluster with eight engines
write("cluster6_eight_slots", "dpi_cluster6", 560.304, 8, True)
