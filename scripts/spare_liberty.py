#!/usr/bin/env python3
"""Writes a Liberty file that holds only the named cells of the given libraries, for mapping a
change onto spare cell types: spare_liberty.py OUT.lib CELL[,CELL..] LIB [LIB..]"""
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def groups(text, start):
    """Yields (name, begin, end) of each cell group at library level, from index start."""
    pattern = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        yield match.group(1), match.start(), index + 1
        position = index + 1


def main():
    if len(sys.argv) < 4:
        print(__doc__)
        return 2
    out_path, wanted, paths = sys.argv[1], set(sys.argv[2].split(",")), sys.argv[3:]
    header = None
    cells = {}
    for path in paths:
        text = read(path)
        first = re.search(r"\bcell\s*\(", text)
        if first is None:
            print(f"spare_liberty: no cell in {path}")
            return 1
        if header is None:
            header = text[:first.start()]
        for name, begin, end in groups(text, first.start()):
            if name in wanted:
                cells[name] = text[begin:end]
    missing = sorted(wanted - set(cells))
    if missing:
        print(f"spare_liberty: not found: {' '.join(missing)}")
        return 1
    with open(out_path, "w") as out:
        out.write(header)
        for name in sorted(cells):
            out.write(cells[name] + "\n")
        out.write("}\n")
    print(f"spare_liberty: {len(cells)} cells to {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
