#!/usr/bin/env python3
"""Writes design_fast.json, the 1.2 GHz grade's design file, from design.json.

python3 scripts/grade_design.py [--check] [SOURCE [TARGET]]
Only clk_core's period and target and the functional SDC named for the flow differ between the two
files. --check compares TARGET with what would be written and fails on any difference.
"""
import json
import sys

FAST_PERIOD_NS = 0.833
FAST_SDC = "constraints/csi_func_fast.sdc"


def fast_design(design):
    fast = json.loads(json.dumps(design))
    clocks = [clock for clock in fast["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit("grade_design FAIL design.json has no single clk_core clock")
    clocks[0]["period_ns"] = FAST_PERIOD_NS
    clocks[0]["target_ns"] = FAST_PERIOD_NS
    if fast.get("flow", {}).get("sdc") != ["constraints/csi_func.sdc"]:
        sys.exit("grade_design FAIL design.json's flow does not name constraints/csi_func.sdc alone")
    fast["flow"]["sdc"] = [FAST_SDC]
    return fast


def main():
    args = sys.argv[1:]
    check = "--check" in args
    args = [arg for arg in args if arg != "--check"]
    source = args[0] if args else "design.json"
    target = args[1] if len(args) > 1 else "design_fast.json"
    text = json.dumps(fast_design(json.load(open(source))), indent=2) + "\n"
    if check:
        try:
            current = open(target).read()
        except OSError as error:
            sys.exit(f"grade_design FAIL cannot read {target}: {error}")
        if current != text:
            sys.exit(f"grade_design FAIL {target} differs from {source} beyond clk_core's period and the functional SDC")
        print(f"grade_design PASS {target}")
        return
    open(target, "w").write(text)


main()
