#!/usr/bin/env python3
"""Worst port slack of each port group by corner, from the netlist sessions of the views check."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("est_* inputs", lambda port: port.startswith("est_") and port != "est_ready"),
    ("est_ready", lambda port: port == "est_ready"),
    ("rpt_ready", lambda port: port == "rpt_ready"),
    ("rpt_* outputs", lambda port: port.startswith("rpt_") and port != "rpt_ready"),
    ("cfg_* inputs", lambda port: port.startswith("cfg_") and port not in ("cfg_ack",) and not port.startswith("cfg_rdata")),
    ("cfg_* outputs", lambda port: port == "cfg_ack" or port.startswith("cfg_rdata")),
]
CORNERS = ["SS", "TT", "FF"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("check", type=Path, help="work folder of check_views.py (build/REVISION/views/work/check_GRADE)")
    parser.add_argument("mode", help="functional mode of the views: func or func_fast")
    arguments = parser.parse_args()

    slacks = {}
    for corner in CORNERS:
        log = arguments.check / f"sdc_{arguments.mode}_{corner}.log"
        text = log.read_text() if log.exists() else ""
        if not re.search(r"^end$", text, re.M):
            print(f"port_slack_table: {log} is missing or stops short", file=sys.stderr)
            return 1
        for side, port, slack in re.findall(r"^port_slack (max|min) (\S+) (\S+)$", text, re.M):
            if slack != "none":
                slacks.setdefault((corner, side), {})[port.split("[")[0]] = min(
                    float(slack), slacks.get((corner, side), {}).get(port.split("[")[0], float("inf")))
    if not slacks:
        print("port_slack_table: no port slack in the logs", file=sys.stderr)
        return 1

    header = ["ports"] + [f"setup {corner}" for corner in CORNERS] + [f"hold {corner}" for corner in CORNERS]
    rows = []
    for name, member in GROUPS:
        row = [name]
        for side in ("max", "min"):
            for corner in CORNERS:
                values = [value for port, value in slacks.get((corner, side), {}).items() if member(port)]
                row.append(f"{min(values):,.1f}" if values else "--")
        rows.append(row)
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
