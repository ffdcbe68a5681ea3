#!/usr/bin/env python3
"""Writes the small six-engine layouts of the lane table's cases and the engine abstract that they place."""

from pathlib import Path

HERE = Path(__file__).parent
WIDTH, HEIGHT = 168.912, 155.52
DIE = (560.304, 321.84)
COLUMNS = (25.056, 205.632, 386.208)
ROWS = {"north": 166.32, "south": 0.0}
LANES = 3
SLOTS = 6


def um(value):
    return round(value * 1000)


def engine_lef():
    pins = []
    for lane in range(LANES):
        for name, direction, edge, y in (("dlane_in_valid", "INPUT", "west", 10), ("dlane_in_credit", "OUTPUT", "west", 20),
                                         ("dlane_out_valid", "OUTPUT", "east", 10),
                                         ("dlane_out_credit", "INPUT", "east", 20)):
            x0 = 0 if edge == "west" else WIDTH - 0.084
            pins += [f"  PIN {name}[{lane}]", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                     "      LAYER M4 ;", f"        RECT {x0:.3f} {y + lane:.3f} {x0 + 0.084:.3f} {y + lane + 0.024:.3f} ;",
                     "    END", f"  END {name}[{lane}]"]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "# The engine's lane pins alone, one bit of each field in every lane", "MACRO dpi_engine",
             "  FOREIGN dpi_engine 0 0 ;", "  CLASS BLOCK ;", f"  SIZE {WIDTH} BY {HEIGHT} ;"] + pins + \
            ["END dpi_engine", "", "END LIBRARY"]
    path = HERE / "dpi_engine/views/dpi_engine.lef"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def place(slot):
    north = slot < SLOTS // 2
    column = slot if north else SLOTS - 1 - slot
    return COLUMNS[column], ROWS["north" if north else "south"], "N" if north else "FS", column


def gap(slot, edge):
    x, _, _, column = place(slot)
    if edge == "west":
        low = COLUMNS[column - 1] + WIDTH if column else 0.0
        return (low + x) / 2
    high = COLUMNS[column + 1] if column + 1 < len(COLUMNS) else DIE[0]
    return (x + WIDTH + high) / 2


def layout(name, places=None, changes=None):
    """A six-engine layout with every unused lane tied beside its slot; changes replaces the nets of some pins"""
    places = places or {}
    changes = changes or {}
    components = []
    nets = []
    for slot in range(SLOTS):
        x, y, orientation, column = places.get(slot, place(slot))
        components.append(f"    - u_engine\\[{slot}\\] dpi_engine + FIXED ( {um(x)} {um(y)} ) {orientation} ;")
    for slot in range(SLOTS):
        _, y, _, column = place(slot)
        for lane in range(LANES):
            if column + lane + 1 < len(COLUMNS):
                continue
            for edge, pin in (("west", "dlane_in_valid"), ("east", "dlane_out_credit")):
                tie = f"tie_{slot}_{lane}_{edge}"
                key = (slot, pin, lane)
                if key in changes and changes[key][0] == "net":
                    nets.append(changes[key][1])
                    continue
                tie_x = changes[key][1] if key in changes else gap(slot, edge) - 0.1
                components.append(f"    - {tie} TIELOx1_ASAP7_75t_L + PLACED ( {um(tie_x)} {um(y + 10 + 10 * lane)} ) N ;")
                nets.append(f"    - {tie}_net ( {tie} L ) ( u_engine\\[{slot}\\] {pin}\\[{lane}\\] ) ;")
    for key, (kind, text) in changes.items():
        if kind == "extra":
            components.append(text[0])
            nets.append(text[1])
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dpi_cluster6 ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {um(DIE[0])} {um(DIE[1])} ) ;",
             f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", f"NETS {len(nets)} ;"] + nets + \
            ["END NETS", "END DESIGN"]
    path = HERE / name / "dpi_cluster6/final.def"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


engine_lef()

# Every unused lane tied beside its slot, and nothing else connected
layout("good")

# N1's unused lane 1 fed across the channel from N0's unused lane 2, a tie of S2 standing in the top strip, and
# N0's lane 0, which carries link 1, tied
layout("bad", changes={
    (1, "dlane_in_valid", 1): ("net", "    - crossing ( u_engine\\[0\\] dlane_out_valid\\[2\\] ) "
                                      "( u_engine\\[1\\] dlane_in_valid\\[1\\] ) ;"),
    (3, "dlane_out_credit", 0): ("tie", 12.0),
    (0, "dlane_in_valid", 0): ("extra", ("    - tie_used TIELOx1_ASAP7_75t_L + PLACED ( 12000 176320 ) N ;",
                                         "    - tie_used_net ( tie_used L ) ( u_engine\\[0\\] dlane_in_valid\\[0\\] ) ;")),
})

# Slots 3 and 5 swapped, so that the south row runs the wrong way
layout("swapped", places={3: place(5), 5: place(3)})
