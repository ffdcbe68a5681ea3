#!/usr/bin/env python3
"""Checks the hand-off folder and writes its manifest: every file with the stage, run and commit that made it."""

import argparse
import hashlib
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

BLOCK = "dpi_engine"


class HandoffError(Exception):
    pass


# Files of one level: name, stage that made it, the step whose commit record it takes, what it is for
def level_files(level, slots, sdc_name):
    views = "hand-off views session"
    return [
        (f"{level}.gds", "final", "copy_gds", "layout, fillers placed and merged with the cell layouts" +
         (f", the engine in each of the {slots} slots" if slots else "")),
        (f"{level}.lef", f"{views}, slow", "views_slow", "abstract: pins by layer, obstructions, supply pins"),
        (f"{level}_slow.lib", f"{views}, slow", "views_slow", "timing model at SS, functional mode"),
        (f"{level}_typical.lib", f"{views}, typical", "views_typical", "timing model at TT, functional mode"),
        (f"{level}_fast.lib", f"{views}, fast", "views_fast", "timing model at FF, functional mode"),
        (f"{level}_lvs.v", f"{views}, slow", "views_slow", "netlist with supplies and physical-only cells, for LVS"),
        (f"{level}_sim.v", f"{views}, slow", "views_slow",
         "netlist without supplies and physical-only cells, for simulation"),
        (f"{level}_SS.spef", f"{views}, slow", "views_slow", "parasitics, SS extraction corner"),
        (f"{level}_FF.spef", f"{views}, fast", "views_fast", "parasitics, FF extraction corner"),
        (f"{level}_func.sdc", "hand-off constraints session, func", "sdc_func",
         "functional mode, as resolved on the routed level"),
        (f"{level}_shift.sdc", "hand-off constraints session, shift", "sdc_shift",
         "scan shift mode, as resolved on the routed level"),
        (f"constraints/{sdc_name}.func.sdc", "constraints, copied", f"copy_{sdc_name}.func",
         "functional mode as written, sources the sign-off helper"),
        (f"constraints/{sdc_name}.shift.sdc", "constraints, copied", f"copy_{sdc_name}.shift",
         "scan shift mode as written, sources the sign-off helper"),
    ]


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def check_gds(path, top, slots):
    """The top cell is the level, and the cluster holds a non-empty engine in every slot."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        faults.append(f"{path}: top cells {tops}, {top} expected")
        return faults
    cell = layout.cell(top)
    if not slots:
        if cell.is_empty():
            faults.append(f"{path}: {top} is empty")
        return faults
    count = sum(inst.size() for inst in cell.each_inst() if layout.cell(inst.cell_index).name == BLOCK)
    if count != slots:
        faults.append(f"{path}: {count} {BLOCK} instances, {slots} expected")
    block = layout.cell(BLOCK)
    if block is None or block.is_empty() or not block.child_cells():
        faults.append(f"{path}: the {BLOCK} cell holds no layout")
    return faults


def stale_inputs(stamps):
    """Inputs whose content differs from the checksum that a stamp took before its sessions ran."""
    faults = []
    for stamp in stamps:
        for line in stamp.read_text().splitlines():
            digest, _, name = line.partition("  ")
            path = Path(name)
            if not path.is_file():
                faults.append(f"{stamp}: input {name} is gone")
            elif hashlib.md5(path.read_bytes()).hexdigest() != digest:
                faults.append(f"{stamp}: input {name} changed after its sessions started, run the hand-off again")
    return faults


def estimate_note(path):
    with path.open() as stream:
        head = stream.read(4096)
    match = re.search(r"^/\* estimate: (.*?) \*/", head, re.M)
    return match.group(1) if match else None


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode:
        raise HandoffError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


def quote(text):
    return '"' + str(text).replace("\\", "\\\\").replace('"', '\\"') + '"'


def pairs(values, option, kind=str):
    """LEVEL=VALUE arguments as a dict"""
    found = {}
    for value in values or []:
        level, _, item = value.partition("=")
        if not level or not item:
            raise HandoffError(f"{option} {value}: LEVEL=VALUE expected")
        try:
            found[level] = kind(item)
        except ValueError:
            raise HandoffError(f"{option} {value}: {item} is not a number") from None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds", help="check one GDS alone")
    gds.add_argument("path", type=Path)
    gds.add_argument("--top", required=True)
    gds.add_argument("--slots", type=int, default=0)
    stamps = commands.add_parser("stamps", help="check that the inputs of some stamps are unchanged")
    stamps.add_argument("stamps", nargs="+", type=Path)
    write = commands.add_parser("write", help="check the hand-off folder and write its manifest")
    write.add_argument("--handoff", type=Path, required=True)
    write.add_argument("--level", action="append", required=True,
                       help="LEVEL=FOLDER, a level to hand off and the build folder of its routed layout")
    write.add_argument("--slots", action="append", help="LEVEL=N, the engine instances that a cluster must hold")
    write.add_argument("--constraints", action="append",
                       help="LEVEL=NAME, where the level reads constraints/NAME.MODE.sdc")
    write.add_argument("--run", required=True)
    write.add_argument("--source-run", default="")
    write.add_argument("--flat-run", default="")
    args = parser.parse_args()

    if args.command in ("gds", "stamps"):
        if args.command == "gds":
            faults = check_gds(args.path, args.top, args.slots)
        else:
            faults = stale_inputs(args.stamps)
        for fault in faults:
            print(f"FAIL {fault}")
        print("FAIL" if faults else "PASS")
        return 1 if faults else 0

    try:
        commit = git("rev-parse", "HEAD")
        dirty = bool(git("status", "--porcelain", "--untracked-files=no"))
        sources = {level: Path(folder) for level, folder in pairs(args.level, "--level").items()}
        slots = pairs(args.slots, "--slots", int)
        sdc_names = pairs(args.constraints, "--constraints")
    except HandoffError as error:
        print(f"FAIL {error}")
        return 1
    clusters = [level for level in sources if level != BLOCK]
    if len(clusters) != 1 or sorted(slots) != clusters:
        print(f"FAIL one cluster level with its engine count expected, got levels {', '.join(sources)} and slots "
              f"for {', '.join(slots) or 'none'}")
        return 1
    cluster = clusters[0]

    faults = []
    entries = []
    for level, source in sources.items():
        database = source / level / "final.odb"
        if not database.is_file():
            faults.append(f"no routed database {database}")
            continue
        for name, stage, step, content in level_files(level, slots.get(level, 0), sdc_names.get(level, level)):
            path = args.handoff / level / name
            if not path.is_file() or path.stat().st_size == 0:
                faults.append(f"missing or empty: {path}")
                continue
            entry = {"path": f"{level}/{name}", "level": level, "content": content, "stage": stage,
                     "sha256": sha256(path)}
            record = args.handoff / level / "logs" / f"{step}.commit"
            if not record.is_file() or not record.read_text().split():
                faults.append(f"no commit record {record} for {path}")
                continue
            step_commit, *mark = record.read_text().split()
            if stage == "final":
                entry["source"] = str(source / level / "final.gds")
                entry["source_run"] = args.source_run or "not named"
                faults.extend(check_gds(path, level, slots.get(level, 0)))
                if sha256(source / level / "final.gds") != entry["sha256"]:
                    faults.append(f"{path}: the flow's GDS changed after it was copied, run the hand-off again")
            else:
                entry["source"] = str(database)
            entry["run"] = args.run
            entry["commit"] = step_commit
            entry["dirty"] = mark == ["dirty"]
            if name.endswith(".lib"):
                note = estimate_note(path)
                entry["estimate"] = note is not None
                if note:
                    entry["note"] = note
            entries.append(entry)

    # The routed databases may be rebuilt while the hand-off runs
    faults.extend(stale_inputs(sorted(args.handoff.glob("*/stamps/*.md5"))))

    # Flat timing reports, if any were copied in
    for path in sorted((args.handoff / "flat").glob("*")):
        entries.append({"path": f"flat/{path.name}", "level": f"{cluster} with every slot flat",
                        "content": "flat timing " + ("report" if path.suffix == ".rpt" else "table"),
                        "stage": "flat timing",
                        "run": args.flat_run or "not named", "commit": "that of the flat run",
                        "sha256": sha256(path)})

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1

    databases = {level: sha256(source / level / "final.odb") for level, source in sources.items()}
    lines = [
        f"# Hand-off of {' and '.join(sources)}, written by flow/handoff_manifest.py",
        "# Timing through the SRAMs rests on their typical-only views: models with estimate = true are estimates.",
        "# Every model was written from the functional SDC without set_driving_cell. In the cluster's model the checks",
        "# at the inputs carry the functional OCV derates and the clock-to-output arcs do not, so a reader must derate",
        "# the instance's cell delays (0.95 early, 1.05 late), as the project's own SDCs do.",
        "# The kit has one set of extraction rules, so the SS and FF SPEF files carry the same net capacitances.",
        "",
        "# A file's commit is that of the step that made it; [run] gives the commit at the manifest's writing.",
        "",
        "[run]",
        f"name = {quote(args.run)}",
        f"commit = {quote(commit)}",
        f"dirty = {'true' if dirty else 'false'}",
        f"written = {quote(datetime.now(timezone.utc).strftime('%Y-%m-%dT%H:%M:%SZ'))}",
    ]
    if len(set(sources.values())) == 1:
        lines.append(f"source = {quote(next(iter(sources.values())))}")
    else:
        lines += [f"source.{level} = {quote(source)}" for level, source in sources.items()]
    lines.append(f"source_run = {quote(args.source_run or 'not named')}")
    for level, digest in databases.items():
        lines.append(f"source_sha256.{level} = {quote(digest)}")
    for entry in entries:
        lines += ["", "[[file]]"]
        for key, value in entry.items():
            lines.append(f"{key} = {('true' if value else 'false') if isinstance(value, bool) else quote(value)}")
    manifest = args.handoff / "manifest.toml"
    manifest.write_text("\n".join(lines) + "\n")
    estimates = sum(1 for entry in entries if entry.get("estimate"))
    print(f"PASS {manifest}: {len(entries)} files, {estimates} models marked as estimates, commit {commit[:7]}"
          f"{' (dirty)' if dirty else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
