#!/usr/bin/env python3
"""Writes generated blocks into the documents between their markers."""

import argparse
import re
import sys
from pathlib import Path

COMMAND = "make integration-tables"
BEGIN = re.compile(r"^\.\. begin generated (\S+?),.*$")
END = re.compile(r"^\.\. end generated (\S+)$")


def begin_line(name):
    return f".. begin generated {name}, written by {COMMAND}: do not edit by hand"


def end_line(name):
    return f".. end generated {name}"


def splice(document, blocks, keep=None):
    """The document with every marked block replaced, and the names that it marks. A block that was not written fails,
    or with keep stands as it is and is added to keep."""
    lines = document.read_text().splitlines()
    out = []
    names = []
    index = 0
    while index < len(lines):
        match = BEGIN.match(lines[index])
        if END.match(lines[index]):
            sys.exit(f"generated: {document}:{index + 1}: end marker without a begin marker")
        if not match:
            out.append(lines[index])
            index += 1
            continue
        name = match.group(1)
        if name in names:
            sys.exit(f"generated: {document}:{index + 1}: block {name} is marked twice")
        close = next((number for number in range(index + 1, len(lines)) if END.match(lines[number])), None)
        if close is None or END.match(lines[close]).group(1) != name:
            sys.exit(f"generated: {document}:{index + 1}: block {name} has no end marker of its own")
        names.append(name)
        if name not in blocks and keep is None:
            sys.exit(f"generated: {document}:{index + 1}: no block {name} was written")
        if name not in blocks:
            keep.append(name)
            out += lines[index:close + 1]
        else:
            out += [begin_line(name), ""] + blocks[name].strip("\n").splitlines() + ["", end_line(name)]
        index = close + 1
    return "\n".join(out) + "\n", names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("blocks", type=Path, help="folder of NAME.rst files, one a block")
    parser.add_argument("documents", nargs="+", type=Path)
    parser.add_argument("--keep-unwritten", action="store_true",
                        help="leave the marked blocks that were not written as they stand, and list them")
    args = parser.parse_args()

    if not args.blocks.is_dir():
        sys.exit(f"generated: no folder {args.blocks}")
    blocks = {path.stem: path.read_text() for path in sorted(args.blocks.glob("*.rst"))}
    if not blocks:
        sys.exit(f"generated: {args.blocks} holds no block")

    # Every document is checked before any is written, so a fault leaves them all as they were
    texts = {}
    used = set()
    kept = [] if args.keep_unwritten else None
    for document in args.documents:
        if not document.is_file():
            sys.exit(f"generated: no {document}")
        texts[document], names = splice(document, blocks, kept)
        used.update(names)
    unused = sorted(set(blocks) - used)
    if unused:
        sys.exit(f"generated: no marker for the blocks {', '.join(unused)}")

    for document, text in texts.items():
        if text != document.read_text():
            document.write_text(text)
            print(f"generated: {document} rewritten")
        else:
            print(f"generated: {document} unchanged")
    if kept:
        print(f"generated: {len(kept)} blocks were not written and stand as they were: {', '.join(kept)}")


if __name__ == "__main__":
    main()
