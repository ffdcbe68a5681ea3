#!/usr/bin/env python3
"""Which of the ECO's new cells lie in the DRC windows that a sign-off run judged.

The sign-off command runs its deck on sampled windows of a level's GDS and leaves each window's clip in its drc
folder (windowN.gds). A clip holds every cell and wire that touches the window, whole, and the vias of the window
only, so the window is taken as the bounding box of the clip's V1 to V4 shapes. A new cell counts as checked in a
window that holds its whole box, and as touched where the two overlap.

For the cluster, give its DEF: each engine slot's placement and orientation then carries the cells into the
cluster's coordinates, and every slot is counted.

Run with the Python that has KLayout's module, for example
  $PYTHON_EXE eco/drc_windows.py --drc build/signoff/dpi_engine_eco/drc --engine-def build/eco/dpi_engine/final.def \
    --cells build/eco/dpi_engine/eco_cells.txt --lef CELLS.lef ...
"""
import argparse
import re
import sys
from pathlib import Path

VIA_LAYERS = (21, 25, 35, 45)


def fail(message):
    sys.exit(f"drc_windows: {message}")


def windows(folder):
    import klayout.db as db

    found = {}
    for path in sorted(Path(folder).glob("window*.gds"), key=lambda p: int(re.sub(r"\D", "", p.stem))):
        layout = db.Layout()
        layout.read(str(path))
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                box += top.dbbox_per_layer(index)
        if box.empty():
            fail(f"{path} holds no via of V1 to V4, so its window is unknown")
        found[path.stem] = (box.left, box.bottom, box.right, box.top)
    if not found:
        fail(f"no window*.gds in {folder}")
    return found


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def placements(def_path, wanted=None, pattern=None):
    text = Path(def_path).read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        name = name.replace("\\", "")
        if (wanted and name in wanted) or (pattern and re.fullmatch(pattern, name)):
            found[name] = (master, int(x) / unit, int(y) / unit, orient)
    return found


def to_slot(box, origin, orient, size):
    """A box in the engine's coordinates, carried into the cluster's by the slot's DEF placement"""
    (x1, y1, x2, y2), (ox, oy), (w, h) = box, origin, size
    if orient == "N":
        return (ox + x1, oy + y1, ox + x2, oy + y2)
    if orient == "S":
        return (ox + w - x2, oy + h - y2, ox + w - x1, oy + h - y1)
    if orient == "FN":
        return (ox + w - x2, oy + y1, ox + w - x1, oy + y2)
    if orient == "FS":
        return (ox + x1, oy + h - y2, ox + x2, oy + h - y1)
    fail(f"slot orientation {orient} is not handled")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--drc", required=True, help="drc folder of a sign-off run")
    parser.add_argument("--engine-def", required=True, help="the ECO engine's final DEF")
    parser.add_argument("--cells", required=True, help="eco_cells.txt of the ECO stage")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the cells")
    parser.add_argument("--cluster-def", help="the cluster's DEF, to count every slot")
    args = parser.parse_args()

    added = []
    for line in Path(args.cells).read_text().splitlines():
        if line.startswith("added "):
            added = line.split()[1:]
    if not added:
        fail(f"{args.cells} names no added cell")
    sizes = macro_sizes(args.lef)
    cells = placements(args.engine_def, wanted=set(added))
    missing = sorted(set(added) - set(cells))
    if missing:
        fail(f"not placed in {args.engine_def}: {' '.join(missing)}")
    boxes = {}
    for name, (master, x, y, orient) in cells.items():
        if master not in sizes:
            fail(f"no LEF size of {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        boxes[name] = (x, y, x + w, y + h)

    if args.cluster_def:
        slots = placements(args.cluster_def, pattern=r"u_engine\[\d+\]")
        engine_size = re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", Path(args.engine_def).read_text())
        engine_size = (int(engine_size.group(1)) / 1000, int(engine_size.group(2)) / 1000)
        if not slots:
            fail(f"no engine slot in {args.cluster_def}")
        targets = {(name, slot): to_slot(box, (sx, sy), orient, engine_size)
                   for name, box in boxes.items() for slot, (_, sx, sy, orient) in sorted(slots.items())}
    else:
        targets = {(name, "-"): box for name, box in boxes.items()}

    found = windows(args.drc)
    print(f"drc_windows: {len(found)} windows in {args.drc}")
    checked_cells = set()
    for (name, slot), (x1, y1, x2, y2) in sorted(targets.items()):
        inside = [w for w, (a, b, c, d) in found.items() if a <= x1 and b <= y1 and x2 <= c and y2 <= d]
        touched = [w for w, (a, b, c, d) in found.items() if x1 < c and a < x2 and y1 < d and b < y2]
        if inside:
            checked_cells.add(name)
        where = f" in {slot}" if slot != "-" else ""
        print(f"{name}{where}: inside {', '.join(inside) or '-'}; touched {', '.join(sorted(set(touched) - set(inside))) or '-'}")
    print(f"drc_windows: {len(checked_cells)} of {len(boxes)} new cells lie wholly inside a judged window"
          f"{' in at least one slot' if args.cluster_def else ''}")


if __name__ == "__main__":
    main()
