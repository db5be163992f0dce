#!/usr/bin/env python3
"""Puts the loads that a metal-only ECO moved back on the nets they left, in a copy of the ECO
netlist, so that it can be proved equal to the start netlist: the cone then drives nothing.

eco_restore.py ECO.v LOADS.txt OUT.v
LOADS.txt has one line per moved pin: INSTANCE PIN NET, names as the layout database gives them.
"""
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    eco_path, loads_path, out_path = sys.argv[1:]
    loads = []
    for line in open(loads_path):
        fields = line.split()
        if len(fields) == 3:
            loads.append(tuple(plain(field) for field in fields))
        elif fields:
            print(f"eco_restore FAIL unread line in {loads_path}: {line.strip()}")
            return 1
    if not loads:
        print(f"eco_restore FAIL no moved load in {loads_path}")
        return 1
    text = open(eco_path).read()
    for instance, pin, net in loads:
        # An instance statement: CELL NAME ( ... ); with NAME escaped where it needs it
        pattern = re.compile(r"(\n\s*\w+\s+\\?" + re.escape(instance) + r"\s*\()(.*?)(\);)", re.S)
        match = pattern.search(text)
        if not match:
            print(f"eco_restore FAIL no instance {instance} in {eco_path}")
            return 1
        connection = re.compile(r"\.(" + re.escape(pin) + r")\(([^()]*)\)")
        body, count = connection.subn(lambda found: f".{found.group(1)}({net if re.match(r'^[A-Za-z_][A-Za-z0-9_$]*$', net) else chr(92) + net + ' '})", match.group(2))
        if count != 1:
            print(f"eco_restore FAIL {instance} has {count} connections of pin {pin}")
            return 1
        text = text[:match.start(2)] + body + text[match.end(2):]
        print(f"eco_restore {instance}/{pin} back on {net}")
    open(out_path, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
