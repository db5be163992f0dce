#!/usr/bin/env python3
"""Own check of the hand-off views of csi_top against the layout and its sign-off run."""

import argparse
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
# Modes as the sign-off names them. The views of the 1.2 GHz grade call the functional mode func_fast.
MODES = ["func", "shift"]
LIBERTY_MODE = "func"
KIT_VARIABLES = {"SS": "WC_NLDM_LIB_FILES", "TT": "TC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
PORT_GROUPS = ["est_", "rpt_", "cfg_"]

# A view's port slack against the netlist's with the same SDC; both take the same derates, so only
# table lookup and the model's merging of paths part them.
LIBERTY_TOLERANCE_PS = 5.0
# The shipped SDC carries one reference pin per clock for all corners, and the sign-off picks its own
# at each corner, so worst slacks may also differ by the two pins' difference in early or late arrival.
SDC_TOLERANCE_PS = 2.0
# A view's least period of a clock against the netlist's, in the session that matched the sign-off
PERIOD_TOLERANCE_PS = 2.0
SESSION_TIMEOUT_S = 1200

failures = []


def verdict(name, passed, text):
    print(f"{name} {'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures.append(name)


def run_session(command, env, log):
    """Runs one tool session and returns its output; a crash, time-out or missing end line fails."""
    full_env = dict(os.environ, **env)
    try:
        result = subprocess.run(command, env=full_env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=SESSION_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        Path(log).write_text("timed out\n")
        return None, f"timed out after {SESSION_TIMEOUT_S} s"
    Path(log).write_text(result.stdout)
    if result.returncode != 0 or not re.search(r"^end$", result.stdout, re.M):
        return None, f"exit {result.returncode}, see {log}"
    return result.stdout, ""


def read_kit(path):
    kit = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\w+): ?(.*)$", line)
        if match:
            kit[match.group(1)] = match.group(2).split()
    return kit


def ungated_libraries(libraries, folder):
    """The kit's Liberty files, those with clock gates as run-time copies without the condition on the
    gate's clock arc. With scan_en held at 1 in shift mode, the timer otherwise passes no rising edge
    through the gates and leaves their registers untimed; the sign-off times them so too."""
    folder.mkdir(parents=True, exist_ok=True)
    result = []
    for library in libraries:
        opener = gzip.open if library.endswith(".gz") else open
        with opener(library, "rt") as handle:
            text = handle.read()
        condition = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n', re.M)
        if not condition.search(text):
            result.append(library)
            continue
        copy = folder / Path(library).name.removesuffix(".gz")
        if not copy.exists():
            copy.write_text(condition.sub("", text))
        result.append(str(copy))
    return result


def read_signoff_timing(signoff, mode, corner):
    """Per-port worst slacks (ps) of the sign-off, its reference pins and their mean latency (ps)."""
    facts = signoff / "timing" / mode / corner / "sta.tsv"
    slacks = {"max": {}, "min": {}}
    references = {}
    ended = False
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack":
            _, side, role, is_port, slack, pin, start = fields
            if is_port == "1" and role.startswith("output"):
                port = pin
            elif "/" not in start:
                port = start
            else:
                continue
            value = float(slack) * 1000.0
            slacks[side][port] = min(slacks[side].get(port, value), value)
        elif fields[0] == "reference":
            references[fields[1]] = (fields[2], float(fields[3]) * 1000.0)
        elif fields[0] == "end":
            ended = True
    if not ended:
        raise ValueError(f"{facts} stops short")
    return slacks, references


def parse_arrivals(text):
    """Early and late rise arrival (ps) of each pin that the sdc session reported."""
    arrivals = {}
    for line in text.splitlines():
        if not line.startswith("arrival "):
            continue
        pin, report = line[len("arrival "):].split(" ", 1)
        match = re.search(r"\((\w+) \^\) r (-?[\d.]+):(-?[\d.]+)", report)
        if match:
            arrivals[pin] = (match.group(1), float(match.group(2)), float(match.group(3)))
    return arrivals


def shipped_reference_pins(sdc_text):
    return sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", sdc_text)))


def port_declarations(netlist):
    """(direction, range, name) of the top module's ports, from the netlist's declarations."""
    declarations = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
            if match:
                declarations.append(match.groups())
            elif declarations and re.match(r"^\s*(wire|[A-Za-z]\w+\s+\S+\s*\()", line):
                break
    return declarations


def write_wrapper(declarations, path):
    names = [name for _, _, name in declarations]
    lines = [f"module csi_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''} {name};" for direction, width, name in declarations]
    lines.append(f"  csi_top u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def write_budgets(sdc_text, arrivals, path):
    """The shipped SDC's clocks, drivers, loads, global derates and port delays for the wrapper. Each
    delay counts from the sign-off's reference pin as the sign-off counts it: from its late arrival
    in setup checks and its early one in hold checks, inputs and outputs alike, with no reconvergence
    credit. The netlist session measured both arrivals."""
    lines = []
    for line in sdc_text.splitlines():
        if re.match(r"^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_load|set_driving_cell)\s", line):
            lines.append(line)
        elif re.match(r"^set_timing_derate\s[^\[]*$", line):
            lines.append(line)
    delay = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay "
                       r"-reference_pin \[get_pins \{[^}]*\}\] (\[get_ports \{[^}]*\}\])\s*$")
    count = 0
    for line in sdc_text.splitlines():
        if not line.startswith(("set_input_delay", "set_output_delay")):
            continue
        match = delay.match(line)
        if not match:
            raise ValueError(f"unread port delay in the shipped SDC: {line}")
        kind, value, clock, side, ports = match.groups()
        early, late = arrivals[clock]
        reference = late if side == "max" else early
        value = float(value) + (reference if kind == "input" else -reference)
        lines.append(f"set_{kind}_delay {value:.3f} -clock [get_clocks {{{clock}}}] -{side} -add_delay {ports}")
        count += 1
    if count == 0:
        raise ValueError("the shipped SDC sets no port delay")
    Path(path).write_text("\n".join(lines) + "\n")


def judge_lef(text):
    lines = text.splitlines()
    size = next(line.split()[1:] for line in lines if line.startswith("size "))
    width, height, die_width, die_height, die_x, die_y = map(float, size)
    verdict("lef size", (width, height) == (die_width, die_height) and (die_x, die_y) == (0.0, 0.0),
            f"{width} x {height} um, database die {die_width} x {die_height} um at ({die_x}, {die_y})")

    pins = [line.split() for line in lines if line.startswith("pin ")]
    missing = [fields[1] for fields in pins if fields[2] == "missing"]
    wrong = [fields[1] for fields in pins if fields[2] != "missing" and
             (fields[2] != fields[3] or fields[4] != fields[5] or fields[8] != "1")]
    extra = [line.split()[1] for line in lines if line.startswith("extra_pin ")]
    verdict("lef pins", pins and not missing and not wrong and not extra,
            f"{len(pins)} ports of the database; missing {missing[:5]}, other direction, use or shapes "
            f"{wrong[:5]}, not in the database {extra[:5]}")

    supply = [line.split() for line in lines if line.startswith("supply_pin ")]
    off_strap = [fields[1] for fields in supply if fields[2] != "1"]
    layers = sorted({fields[1] for fields in supply})
    straps = {fields[1]: int(fields[2]) for fields in (line.split() for line in lines if line.startswith("straps "))}
    unpinned = [f"{layer} {straps.get(layer, 0) - sum(fields[1] == layer for fields in supply)}" for layer in layers
                if straps.get(layer, 0) != sum(fields[1] == layer for fields in supply)]
    verdict("lef supply_pins", supply and not off_strap and not unpinned,
            f"{len(supply)} shapes on {' '.join(layers)}, each a strap of its net; {len(off_strap)} elsewhere; "
            f"straps that are no pin: {unpinned or 'none'}")

    for line in lines:
        if not line.startswith("obstruction "):
            continue
        _, layer, share, whole, use, straps = line.split()
        share = float(share)
        if use != "none":
            verdict(f"lef obstruction {layer}", whole == "1",
                    f"{share:.1%} of the outline blocked, whole outline in one shape: {whole == '1'} (signal {use})")
        elif int(straps) > 0:
            verdict(f"lef obstruction {layer}", share == 0.0,
                    f"{share:.1%} blocked; the layer holds only {straps} supply strap shapes, which are the pins")
        else:
            print(f"lef obstruction {layer} unused, {share:.1%} blocked")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--grade", default="", help="speed grade of the views: empty for 1.0 GHz, fast for 1.2 GHz")
    parser.add_argument("--layout", required=True, type=Path, help="folder of the final layout (6_final.odb)")
    parser.add_argument("--signoff", required=True, type=Path, help="output folder of a whole sign-off run")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--layout-tool", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", default="lef,liberty,sdc")
    arguments = parser.parse_args()
    parts = arguments.only.split(",")
    views = arguments.views
    view_modes = {"func": "func" + (f"_{arguments.grade}" if arguments.grade else ""), "shift": "shift"}
    arguments.work.mkdir(parents=True, exist_ok=True)
    here = Path(__file__).resolve().parent
    tcl = str(here / "check_views.tcl")

    # The sign-off run must be of the layout that the views came from
    report_path = arguments.signoff / "report.json"
    try:
        report = json.loads(report_path.read_text())
        figures = report["figures"]
        source = dict(reversed(line.split()) for line in (views / "source.txt").read_text().splitlines()[1:])
        # A revision's run also lists the base's DEF, the start of its frozen table
        layout_def = os.path.normpath(os.path.join(str(arguments.layout), "6_final.def"))
        judged = [digest for path, digest in report["inputs"].items() if os.path.normpath(path) == layout_def]
    except (OSError, ValueError, KeyError) as error:
        verdict("signoff run", False, f"cannot read {report_path} or {views}/source.txt: {error}")
        print("check_views: FAIL")
        return 1
    verdict("signoff run", judged == [source.get("6_final.def")],
            f"{report_path} judged the DEF {judged[0][:12] if judged else 'none'}, the views come from "
            f"{source.get('6_final.def', 'none')[:12]}")

    # It must also have timed each mode with the constraint file that the views were written with
    for mode in MODES:
        constraints = f"constraints/csi_{view_modes[mode]}.sdc"
        try:
            digest = hashlib.sha256((here.parent / constraints).read_bytes()).hexdigest()
        except OSError as error:
            verdict(f"signoff constraints {view_modes[mode]}", False, str(error))
            continue
        timed = report["inputs"].get(constraints)
        verdict(f"signoff constraints {view_modes[mode]}", timed == digest,
                f"{report_path} timed {constraints} {timed[:12] if timed else 'not at all'}, the views were written with {digest[:12]}")

    kit = read_kit(arguments.kit)
    sdc_text = {mode: (views / f"csi_top_{view_modes[mode]}.sdc").read_text() for mode in MODES}
    signoff_timing = {}
    for mode in MODES:
        for corner in CORNERS:
            try:
                signoff_timing[mode, corner] = read_signoff_timing(arguments.signoff, mode, corner)
            except (OSError, ValueError) as error:
                verdict(f"signoff timing {mode} {corner}", False, str(error))
    if failures:
        print("check_views: FAIL")
        return 1

    ungated = {corner: ungated_libraries(kit[KIT_VARIABLES[corner]], arguments.work / "liberty") for corner in CORNERS}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs)

    # Sessions: the abstract, then the netlist with each mode's SDC at each corner
    lef_job = None
    if "lef" in parts:
        lef_job = pool.submit(run_session, [arguments.layout_tool, "-exit", "-no_init", tcl],
                              {"CHECK_PART": "lef", "CHECK_DB": str(arguments.layout / "6_final.odb"),
                               "CHECK_LEF": str(views / "csi_top.lef")}, arguments.work / "lef.log")
    sdc_jobs = {}
    for mode in MODES:
        if "sdc" not in parts and mode != LIBERTY_MODE:
            continue
        for corner in CORNERS:
            pins = [pin for pin, _ in signoff_timing[mode, corner][1].values()] + shipped_reference_pins(sdc_text[mode])
            libraries = ungated[corner] + kit["ADDITIONAL_LIBS"]
            sdc_jobs[mode, corner] = pool.submit(
                run_session, [arguments.timer, "-no_splash", "-exit", tcl],
                {"CHECK_PART": "sdc", "CHECK_LIBERTY": " ".join(libraries),
                 "CHECK_NETLIST": str(views / "csi_top.v"), "CHECK_SPEF": str(views / f"csi_top_{corner}.spef"),
                 "CHECK_SDC": str(views / f"csi_top_{view_modes[mode]}.sdc"),
                 "CHECK_REFERENCE_PINS": " ".join("{" + pin + "}" for pin in pins),
                 **({"CHECK_PORT_SLACKS": "1"} if "liberty" in parts and mode == LIBERTY_MODE else {})},
                arguments.work / f"sdc_{view_modes[mode]}_{corner}.log")

    # Shipped SDC: worst setup and hold against the sign-off's
    arrivals = {}
    allowances = {}
    for (mode, corner), job in sdc_jobs.items():
        text, error = job.result()
        name = f"sdc {view_modes[mode]} {corner}"
        if text is None:
            verdict(name, False, error)
            continue
        arrivals[mode, corner] = parse_arrivals(text)
        references = signoff_timing[mode, corner][1]
        shipped = shipped_reference_pins(sdc_text[mode])
        measured = arrivals[mode, corner]
        missing = [pin for pin in [pin for pin, _ in references.values()] + shipped if pin not in measured]
        if missing:
            verdict(name, False, f"no clock arrival at {missing[:3]}")
            continue
        # Port paths move by the early or late arrival between the shipped reference pin and the sign-off's
        allowance = SDC_TOLERANCE_PS
        for clock, (pin, mean) in references.items():
            _, early, late = measured[pin]
            if abs((early + late) / 2 - mean) > 1.0:
                verdict(name, False, f"the timer puts {clock} at {pin} at {(early + late) / 2:.1f} ps, the sign-off at {mean:.1f}")
            for other in shipped:
                if measured[other][0] == clock:
                    moved = max(abs(measured[other][1] - early), abs(measured[other][2] - late))
                    allowance = max(allowance, SDC_TOLERANCE_PS + moved)
        allowances[mode, corner] = allowance - SDC_TOLERANCE_PS
        if "sdc" not in parts:
            continue
        worst = dict(re.findall(r"^worst (setup|hold) (-?[\d.]+)$", text, re.M))
        for check, figure in (("setup", f"setup_slack_{mode}_{corner}_ns"), ("hold", f"hold_slack_{mode}_{corner}_ns")):
            if check not in worst or figure not in figures:
                verdict(f"{name} {check}", False, f"no {'timer result' if check not in worst else figure + ' in the report'}")
                continue
            signoff_ps = figures[figure] * 1000.0
            view_ps = float(worst[check])
            verdict(f"{name} {check}", abs(view_ps - signoff_ps) <= allowance,
                    f"{view_ps:.1f} ps, sign-off {signoff_ps:.1f} ps, allowed {allowance:.1f} ps apart")

    # Liberty views under the wrapper, port by port against the sign-off
    if "liberty" in parts:
        wrapper = arguments.work / "wrapper.v"
        write_wrapper(port_declarations(views / "csi_top.v"), wrapper)
        liberty_jobs = {}
        for corner in CORNERS:
            name = f"liberty {corner}"
            view = views / f"csi_top_{view_modes[LIBERTY_MODE]}_{corner}.lib"
            if (LIBERTY_MODE, corner) not in arrivals or not view.exists():
                verdict(name, False, f"no view {view} or no clock arrivals from the netlist session")
                continue
            references = signoff_timing[LIBERTY_MODE, corner][1]
            at_reference = {clock: arrivals[LIBERTY_MODE, corner][pin][1:] for clock, (pin, _) in references.items()}
            budgets = arguments.work / f"budgets_{corner}.tcl"
            try:
                write_budgets(sdc_text[LIBERTY_MODE], at_reference, budgets)
            except (ValueError, KeyError) as error:
                verdict(name, False, str(error))
                continue
            buffers = [library for library in kit[KIT_VARIABLES[corner]] if "INVBUF" in library]
            liberty_jobs[corner] = pool.submit(
                run_session, [arguments.timer, "-no_splash", "-exit", tcl],
                {"CHECK_PART": "liberty", "CHECK_LIBERTY": " ".join(buffers + [str(view)]),
                 "CHECK_WRAPPER": str(wrapper), "CHECK_BUDGETS": str(budgets)},
                arguments.work / f"liberty_{corner}.log")
        for corner, job in liberty_jobs.items():
            text, error = job.result()
            if text is None:
                verdict(f"liberty {corner}", False, error)
                continue
            view_slacks = {"max": {}, "min": {}}
            for side, start, end, slack in re.findall(r"^slack (max|min) (\S+) (\S+) (\S+)$", text, re.M):
                port = start if end.startswith("u_block/") else end
                view_slacks[side][port] = float(slack)
            # Least period of each clock, which the timer finds from the netlist's own paths
            view_text = (views / f"csi_top_{view_modes[LIBERTY_MODE]}_{corner}.lib").read_text()
            view_periods = dict(re.findall(r'related_pin : "(\w+)";\s*timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([\d.]+)"\)',
                                           view_text))
            netlist_periods = dict(re.findall(r"^(\w+) period_min = ([\d.]+)", sdc_jobs[LIBERTY_MODE, corner].result()[0], re.M))
            for clock in sorted(set(view_periods) | set(netlist_periods)):
                name = f"liberty {corner} period {clock}"
                if clock not in view_periods or clock not in netlist_periods:
                    verdict(name, False, f"view {view_periods.get(clock, 'none')}, netlist {netlist_periods.get(clock, 'none')}")
                    continue
                gap = float(view_periods[clock]) - float(netlist_periods[clock])
                verdict(name, abs(gap) <= PERIOD_TOLERANCE_PS,
                        f"least period {float(view_periods[clock]):.1f} ps in the view, {float(netlist_periods[clock]):.1f} ps "
                        f"from the netlist, allowed {PERIOD_TOLERANCE_PS:g} ps apart")

            # Each port's view slack against the netlist's worst slack over all the port's paths, both
            # with the shipped SDC. The sign-off lists each endpoint once, with its worst start point,
            # so a port whose worst path ends where another start is worse has no figure of its own
            # there (est_valid to ready_q, which est_last limits). Against the sign-off's figures,
            # where it gives them, the view may only be more pessimistic.
            signoff_slacks = signoff_timing[LIBERTY_MODE, corner][0]
            netlist_slacks = {"max": {}, "min": {}}
            for side, port, slack in re.findall(r"^port_slack (max|min) (\S+) (\S+)$", sdc_jobs[LIBERTY_MODE, corner].result()[0], re.M):
                if slack != "none":
                    netlist_slacks[side][port] = float(slack)
            allowance = LIBERTY_TOLERANCE_PS + allowances.get((LIBERTY_MODE, corner), 0.0)
            for side in ("max", "min"):
                for group in PORT_GROUPS:
                    ports = sorted(port for port in netlist_slacks[side] if port.startswith(group))
                    name = f"liberty {corner} {'setup' if side == 'max' else 'hold'} {group}*"
                    if not ports:
                        verdict(name, False, "the netlist session times no port of the group")
                        continue
                    gaps = []
                    bad = []
                    for port in ports:
                        if port not in view_slacks[side]:
                            bad.append(f"{port} has no arc")
                            continue
                        view = view_slacks[side][port]
                        gap = view - netlist_slacks[side][port]
                        if abs(gap) > allowance:
                            bad.append(f"{port} {view:.1f} ps against {netlist_slacks[side][port]:.1f} in the netlist")
                        if port in signoff_slacks[side] and view - signoff_slacks[side][port] > LIBERTY_TOLERANCE_PS:
                            bad.append(f"{port} {view:.1f} ps against {signoff_slacks[side][port]:.1f} at sign-off")
                        gaps.append((gap, port))
                    missing = sorted(port for port in signoff_slacks[side] if port.startswith(group) and port not in netlist_slacks[side])
                    bad += [f"{port} untimed in the netlist" for port in missing]
                    summary = f"{len(ports)} ports"
                    if gaps:
                        low, high = min(gaps), max(gaps)
                        summary += f", view less netlist {low[0]:+.1f} ps ({low[1]}) to {high[0]:+.1f} ps ({high[1]})"
                    verdict(name, not bad, f"{summary}; allowed {allowance:.1f} ps either way, and no more than "
                            f"{LIBERTY_TOLERANCE_PS:g} ps above the sign-off" + (f"; off: {'; '.join(bad[:4])}" if bad else ""))

    if lef_job is not None:
        text, error = lef_job.result()
        if text is None:
            verdict("lef", False, error)
        else:
            judge_lef(text)

    pool.shutdown()
    print(f"check_views: {'FAIL (' + ', '.join(failures) + ')' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
