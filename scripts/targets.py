#!/usr/bin/env python3
# =============================================================================
# targets.py: flow targets that sign-off does not measure
# =============================================================================

# Layer capacitance is fitted, not read. Every routed net longer than 20 um
# that has no non-default rule gives one equation: its extracted capacitance
# equals the sum, over the layers, of its length on the layer times that
# layer's capacitance per um. The least-squares solution over all such nets,
# with each row weighted by 1/sqrt(length) because the scatter of a net's
# capacitance grows with its length, gives the extracted capacitance per um
# of M1 to M7 (M1 pin access and the vias fold into the layers). Each of M2
# to M7 is compared with the set_layer_rc value of the estimate. A layer
# that fewer than 20 such nets use, or whose fitted value has a standard
# error above 2.5%, cannot be judged and fails.

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
TECH = Path(os.environ.get("TECH_DIR", ROOT / "build/tech"))

sys.path.insert(0, str(ROOT / "flow"))
from units import UnitError, read_units, unit_label, unit_of

# Folders, constraints and units of the block, set by locate()
BUILD   = None
VARS    = None
OUTPUT  = None
SIGNOFF = None
SDC     = None
SCRIPTS = []
UNITS   = []

# -----------------------------------------------------------------------------
# Bars
# -----------------------------------------------------------------------------

UTILIZATION_PCT      = 53.0
UTILIZATION_TOL_PCT  = 1.0
SLVT_MAX_PCT         = 35.0
MARGIN_MAX_PCT       = 8.0
OPTIMISTIC_MAX_PCT   = 5.0
WORST_ENDPOINTS      = 1000
LAYER_CAP_TOL_PCT    = 10.0
NET_MIN_UM           = 20.0
FIT_MAX_ERROR_PCT    = 2.5
FIT_MIN_NETS         = 20
JUDGED_LAYERS        = ["M2", "M3", "M4", "M5", "M6", "M7"]
TREE_INSERTION_MAX_PS = 500.0
TREE_LEAD_PS          = (40.0, 90.0)
TREE_SLEW_MAX_PS      = 60.0
TREE_CHAIN_MAX        = 3

# -----------------------------------------------------------------------------
# Databases
# -----------------------------------------------------------------------------

STAGES = [
    ("synth",     "1_synth.odb"),
    ("floorplan", "2_floorplan.odb"),
    ("place",     "3_place.odb"),
    ("scan",      "4_1_scan.odb"),
    ("cts",       "4_cts.odb"),
    ("grt",       "5_1_grt.odb"),
    ("route",     "5_route.odb"),
    ("final",     "6_final.odb"),
]
DATABASE = dict(STAGES)

# Pre-route stages, with the database each one saves and its margin
PRE_ROUTE = {
    "place": ("3_place.odb", "PLACE_SETUP_MARGIN_PS"),
    "cts":   ("4_cts.odb",   "CTS_SETUP_MARGIN_PS"),
    "grt":   ("5_1_grt.odb", "GRT_SETUP_MARGIN_PS"),
}

STAGE_LIST_LEAD_S = 300
SIGNOFF_MODE      = "func"
SIGNOFF_CORNERS   = {"slow": "SS", "fast": "FF"}


class Unreadable(Exception):
    pass


failures = 0


def target(name, value, bar, passed, notes=()):
    global failures
    if not passed:
        failures += 1
    print(f"TARGET {name} {value} {bar} {'PASS' if passed else 'FAIL'}")
    for note in notes:
        print(f"    {note}")


def show(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def fresh(path, inputs):
    """True when path exists and is no older than any of its inputs."""
    return path.exists() and all(path.stat().st_mtime >= source.stat().st_mtime for source in inputs)


# -----------------------------------------------------------------------------
# OpenROAD sessions
# -----------------------------------------------------------------------------

def openroad(step, output, inputs, force=False, **settings):
    """Runs one step of scripts/targets.tcl unless its output is up to date."""
    if not force and fresh(output, [*inputs, *SCRIPTS]):
        return output
    log = output.with_suffix(".openroad.log")
    environment = os.environ | {
        "BUILD_DIR": str(BUILD), "TECH_DIR": str(TECH), "SDC_FILE": str(SDC),
        "ORFS_VARS": str(VARS), "QT_QPA_PLATFORM": "offscreen",
        "TARGETS_STEP": step, "TARGETS_OUTPUT": str(output),
    } | {key: str(value) for key, value in settings.items()}
    output.unlink(missing_ok=True)
    with open(log, "w") as channel:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/targets.tcl")],
                                cwd=ROOT, env=environment, stdout=channel, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not output.exists():
        raise Unreadable(f"{step} on {settings.get('TARGETS_DATABASE', 'the databases')} failed, see {show(log)}")
    return output


def signoff_file(*parts):
    """A file of the sign-off run, provided that the run read the present 6_final.odb."""
    path = SIGNOFF.joinpath(*parts)
    final = BUILD / DATABASE["final"]
    if not path.exists():
        raise Unreadable(f"no {show(path)}: the sign-off run is missing")
    if not final.exists() or path.stat().st_mtime < final.stat().st_mtime:
        raise Unreadable(f"{show(path)} is older than {DATABASE['final']}")
    return path


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_make_settings(path, exported=True):
    """{name: value} of the plain assignments, only the exported ones unless exported is False."""
    settings = {}
    if not path.exists():
        raise Unreadable(f"no {path}")
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        words = line.split("=", 1)
        if len(words) != 2:
            continue
        name = words[0].split()
        if len(name) == 2 and name[0] == "export":
            settings[name[1]] = words[1].strip()
        elif len(name) == 1 and not exported and name[0].isidentifier():
            settings[name[0]] = words[1].strip()
    return settings


def read_slacks(path):
    """{pin: setup slack in ps} from a list of pins and slacks."""
    slacks = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise Unreadable(f"{path}: cannot read '{line}'")
        slacks[words[0]] = min(float(words[1]), slacks.get(words[0], float("inf")))
    if not slacks:
        raise Unreadable(f"{path} lists no endpoint")
    return slacks


def read_signoff_slacks(path):
    """{pin: setup slack in ps} from the slack rows of sign-off's timing facts."""
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 6 or fields[0] != "slack" or fields[1] != "max" or not fields[2].endswith("setup"):
            continue
        pin, slack = fields[5], float(fields[4]) * 1000.0
        slacks[pin] = min(slack, slacks.get(pin, float("inf")))
    if not slacks:
        raise Unreadable(f"{path} holds no setup slack")
    return slacks


def read_spef_capacitance(path):
    """{net: total capacitance in fF}; names lose their escapes."""
    scale = {"PF": 1000.0, "FF": 1.0, "NF": 1.0e6}
    names = {}
    capacitance = {}
    unit = None
    in_map = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("*D_NET"):
                _, reference, value = line.split()[:3]
                name = names.get(reference, reference)
                capacitance[name.replace("\\", "")] = float(value) * unit
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                reference, name = line.split(maxsplit=1)
                names[reference] = name.strip()
            elif line.startswith("*C_UNIT"):
                _, amount, word = line.split()[:3]
                unit = float(amount) * scale[word.upper()]
            elif line.startswith("*"):
                in_map = line.startswith("*NAME_MAP")
    if unit is None or not capacitance:
        raise Unreadable(f"{path} holds no net")
    return capacitance


def read_wire_lengths(path):
    """{net: {layer: um}} from report_wire_length -verbose."""
    lines = path.read_text().splitlines()
    header = lines[0].split() if lines else []
    layers = [word[:-3] for word in header if word.endswith("_wl") and word != "total_wl"]
    if not layers:
        raise Unreadable(f"{path} has no layer columns")
    first = header.index(f"{layers[0]}_wl")
    lengths = {}
    for line in lines[1:]:
        words = line.split()
        if words[:1] != ["drt:"] or len(words) < first + len(layers):
            raise Unreadable(f"{path}: cannot read '{line}'")
        lengths[words[1].replace("\\", "")] = dict(zip(layers, map(float, words[first:first + len(layers)])))
    if not lengths:
        raise Unreadable(f"{path} lists no net")
    return lengths


def read_layer_capacitance(path):
    """{layer: fF/um} from the set_layer_rc lines of the technology set-up."""
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"] and "-capacitance" in words:
            values[words[2]] = float(words[words.index("-capacitance") + 1])
    return values


# -----------------------------------------------------------------------------
# 1 and 2: starting utilization and SLVT share
# -----------------------------------------------------------------------------

def cells_targets(only):
    present = [(stage, BUILD / name) for stage, name in STAGES if (BUILD / name).exists()]
    databases = " ".join(f"{stage} {path}" for stage, path in present)
    rows = {}
    for force in (False, True):
        if not present:
            break
        output = openroad("cell_counts", OUTPUT / "cells.txt", [path for _, path in present], force, TARGETS_DATABASES=databases)
        for line in output.read_text().splitlines():
            stage, cells, slvt, cell_area, macro_area, core_area = line.split()
            rows[stage] = (int(cells), int(slvt), float(cell_area), float(macro_area), float(core_area))
        if set(rows) == {stage for stage, _ in present}:
            break
        rows = {}

    # Synthesized cells and macros over the core, as the floorplan is sized
    if "utilization" in only:
        if "synth" in rows and "floorplan" in rows:
            cell_area = rows["synth"][2]
            _, _, floorplan_cells, macro_area, core_area = rows["floorplan"]
            share = 100.0 * (cell_area + macro_area) / core_area
            with_scan = 100.0 * (floorplan_cells + macro_area) / core_area
            target("utilization_pct", f"{share:.2f}", f"[{UTILIZATION_PCT - UTILIZATION_TOL_PCT:g},{UTILIZATION_PCT + UTILIZATION_TOL_PCT:g}]",
                   abs(share - UTILIZATION_PCT) <= UTILIZATION_TOL_PCT,
                   [f"{cell_area:.1f} um2 of synthesized cells and {macro_area:.1f} um2 of macros in a core of {core_area:.1f} um2",
                    f"with the scan flops of {DATABASE['floorplan']}, taps left out: {with_scan:.2f}%"])
        else:
            target("utilization_pct", "-", "-", False, [f"needs {DATABASE['synth']} and {DATABASE['floorplan']}"])

    # Standard cells of the SL flavour over all standard cells, fill and taps aside
    if "slvt" in only:
        for stage, _ in STAGES[:-1]:
            if stage in rows:
                cells, slvt = rows[stage][:2]
                target(f"slvt_{stage}_pct", f"{100.0 * slvt / cells:.2f}", "-", True)
        if "final" in rows:
            cells, slvt = rows["final"][:2]
            share = 100.0 * slvt / cells
            target("slvt_pct", f"{share:.2f}", f"<={SLVT_MAX_PCT:g}", share <= SLVT_MAX_PCT, [f"{slvt} of {cells} cells"])
        else:
            target("slvt_pct", "-", f"<={SLVT_MAX_PCT:g}", False, [f"no {DATABASE['final']}"])


# -----------------------------------------------------------------------------
# 3: stage setup margins
# -----------------------------------------------------------------------------

def margins(tech_mk):
    settings = read_make_settings(tech_mk)
    if "CLOCK_PERIOD_PS" not in settings:
        raise Unreadable(f"{tech_mk} sets no CLOCK_PERIOD_PS")
    period = float(settings["CLOCK_PERIOD_PS"])
    found = {}
    for stage, (_, name) in PRE_ROUTE.items():
        if name not in settings:
            raise Unreadable(f"{tech_mk} sets no {name}")
        found[stage] = float(settings[name])
    return period, found


def margin_targets(tech_mk):
    try:
        period, found = margins(tech_mk)
    except Unreadable as error:
        for stage in PRE_ROUTE:
            target(f"margin_{stage}_pct", "-", f"<={MARGIN_MAX_PCT:g}", False, [str(error)])
        return
    for stage, margin in found.items():
        share = 100.0 * margin / period
        target(f"margin_{stage}_pct", f"{share:.1f}", f"<={MARGIN_MAX_PCT:g}", 0.0 <= share <= MARGIN_MAX_PCT,
               [f"{margin:g} ps of {period:g} ps"])


# -----------------------------------------------------------------------------
# 4: endpoint correlation
# -----------------------------------------------------------------------------

def stage_slacks(stage, given):
    """The stage's own list, or else one timed again from the database that the stage saved."""
    if stage in given:
        return read_slacks(given[stage]), str(given[stage])
    listed = BUILD / "reports" / f"{stage}_endpoints.txt"
    database = PRE_ROUTE[stage][0]

    # The stage writes its list shortly before its database, so a list more
    # than a few minutes older than the database comes from an earlier run.
    if listed.exists():
        if not (BUILD / database).exists() or listed.stat().st_mtime >= (BUILD / database).stat().st_mtime - STAGE_LIST_LEAD_S:
            return read_slacks(listed), show(listed)
    if not (BUILD / database).exists():
        raise Unreadable(f"no {show(listed)} and no {database}")

    # The clock tree stage reads its port budgets again after the tree, against
    # arrivals that the database cannot give back, so its own SDC is needed.
    constraints = BUILD / f"{Path(database).stem}.sdc"
    if stage == "cts" and not constraints.exists():
        raise Unreadable(f"no {show(listed)} and no {constraints.name} to time {database} again")
    if not constraints.exists():
        constraints = SDC
    output = openroad("endpoint_slacks", OUTPUT / f"{stage}_endpoints.txt", [BUILD / database, constraints],
                      TARGETS_DATABASE=database, TARGETS_STAGE=stage, SDC_FILE=constraints)
    return read_slacks(output), f"{database} (no stage list)"


def endpoint_kinds():
    """{kind: names} from the final database: clock gates, SRAMs, and port registers with the output ports."""
    database = BUILD / DATABASE["final"]
    if not database.exists():
        raise Unreadable(f"no {DATABASE['final']} to sort the endpoints by kind")
    output = openroad("endpoint_kinds", OUTPUT / "endpoint_kinds.txt", [database], TARGETS_DATABASE=database.name)
    kinds = {"gate": set(), "sram": set(), "port": set()}
    for line in output.read_text().splitlines():
        words = line.split()
        if len(words) != 2 or words[0] not in kinds:
            raise Unreadable(f"{show(output)}: cannot read '{line}'")
        kinds[words[0]].add(words[1])
    for kind, names in kinds.items():
        if not names:
            raise Unreadable(f"{show(output)} names no {kind}")
    return kinds


def endpoint_kind(pin, kinds):
    instance, _, port = pin.rpartition("/")
    if instance in kinds["gate"] and port == "ENA":
        return "gate"
    if instance in kinds["sram"]:
        return "sram"
    if instance in kinds["port"] or pin in kinds["port"]:
        return "port"
    return "other"


def endpoint_unit(pin):
    """(unit number, index) of a pin in the order of UNITS, the top level last."""
    number, index = unit_of(pin, UNITS) or (len(UNITS), None)
    return number, -1 if index is None else index


def unit_name(unit):
    number, index = unit
    if number == len(UNITS):
        return "top"
    return unit_label(UNITS, number, None if index < 0 else index)


def breakdown(remaining, kinds):
    """Table rows of the optimistic endpoints of each stage, by unit and kind."""
    columns = ["gate", "sram", "port", "other"]
    tables = {}
    for stage, pins in remaining.items():
        counts = {}
        for pin in pins:
            unit = counts.setdefault(endpoint_unit(pin), dict.fromkeys(columns, 0))
            unit[endpoint_kind(pin, kinds)] += 1
        tables[stage] = counts
    width = max([10] + [len(unit_name(unit)) + 1 for counts in tables.values() for unit in counts])

    rows = [f"{'stage':<6} {'unit':<{width}}" + "".join(f"{column:>7}" for column in columns) + f"{'total':>7}"]
    for stage, counts in tables.items():
        counts = [(unit_name(unit), counts[unit]) for unit in sorted(counts)]
        counts.append(("all", {column: sum(by_kind[column] for _, by_kind in counts) for column in columns}))
        for name, by_kind in counts:
            rows.append(f"{stage:<6} {name:<{width}}" + "".join(f"{by_kind[column]:>7}" for column in columns)
                        + f"{sum(by_kind.values()):>7}")
    return rows


def endpoint_targets(tech_mk, given, signoff_list, pool):
    bar = f"<={OPTIMISTIC_MAX_PCT:g}"

    # Stage lists first, so that those that can be had are written even
    # before sign-off has run
    jobs = {stage: pool.submit(stage_slacks, stage, given) for stage in PRE_ROUTE}
    kinds_job = pool.submit(endpoint_kinds)
    stages = {}
    for stage, job in jobs.items():
        try:
            stages[stage] = job.result()
        except Unreadable as error:
            stages[stage] = error

    try:
        if signoff_list:
            signoff, source = read_slacks(signoff_list), str(signoff_list)
        else:
            path = signoff_file("timing", SIGNOFF_MODE, SIGNOFF_CORNERS["slow"], "sta.tsv")
            signoff, source = read_signoff_slacks(path), show(path)
        _, found = margins(tech_mk)
    except Unreadable as error:
        for stage, listed in stages.items():
            state = str(listed) if isinstance(listed, Unreadable) else f"stage list of {len(listed[0])} endpoints from {listed[1]}"
            target(f"optimistic_{stage}_pct", "-", bar, False, [str(error), state])
        return
    worst = sorted(signoff, key=signoff.get)[:WORST_ENDPOINTS]

    remaining = {}
    for stage, listed in stages.items():
        if isinstance(listed, Unreadable):
            target(f"optimistic_{stage}_pct", "-", bar, False, [str(listed)])
            continue
        slacks, origin = listed

        # An endpoint that the stage did not time counts as optimistic
        missing = [pin for pin in worst if pin not in slacks]
        optimistic = [pin for pin in worst if pin in slacks and slacks[pin] - found[stage] > signoff[pin]]
        remaining[stage] = optimistic + missing
        share = 100.0 * (len(optimistic) + len(missing)) / len(worst)
        notes = [f"{len(optimistic)} of the {len(worst)} worst sign-off endpoints beat sign-off with the "
                 f"{found[stage]:g} ps margin, {len(missing)} untimed; stage {origin}, sign-off {source}"]
        if optimistic:
            pin = max(optimistic, key=lambda one: slacks[one] - found[stage] - signoff[one])
            notes.append(f"largest: {pin} {slacks[pin]:.1f} ps at the stage, {signoff[pin]:.1f} ps at sign-off")
        target(f"optimistic_{stage}_pct", f"{share:.1f}", bar, share <= OPTIMISTIC_MAX_PCT, notes)

    # Those counted above, untimed ones included, by unit and kind: clock-gate
    # enable, SRAM input, port register (or output port), other
    try:
        kinds = kinds_job.result()
    except Unreadable as error:
        target("optimistic_kinds", "-", "-", False, [str(error)])
        return
    if remaining:
        target("optimistic_kinds", sum(map(len, remaining.values())), "-", True, breakdown(remaining, kinds))


# -----------------------------------------------------------------------------
# 5: layer capacitance
# -----------------------------------------------------------------------------

def routed_parasitics():
    """The routed database, with sign-off's SPEF or else an extraction of its own."""
    try:
        return BUILD / DATABASE["final"], signoff_file("parasitics", f"{SIGNOFF_CORNERS['slow']}.spef")
    except Unreadable:
        pass
    for stage in ("final", "route"):
        database = BUILD / DATABASE[stage]
        if database.exists():
            spef = OUTPUT / f"{database.stem}.spef"
            if not fresh(spef, [database]):
                spef.unlink(missing_ok=True)
            return database, spef
    raise Unreadable(f"no {DATABASE['route']} or {DATABASE['final']}")


def capacitance_targets():
    bar = f"[-{LAYER_CAP_TOL_PCT:g},{LAYER_CAP_TOL_PCT:g}]"
    try:
        database, spef = routed_parasitics()
        extract = not spef.exists()
        wires = openroad("layer_wires", OUTPUT / f"{database.stem}_wires.txt", [database] + ([] if extract else [spef]), extract,
                         TARGETS_DATABASE=database.name, TARGETS_EXTRACT=int(extract), TARGETS_SPEF=spef)
        if not spef.exists():
            raise Unreadable(f"the extraction wrote no {spef}")
        lengths = read_wire_lengths(wires)
        capacitance = read_spef_capacitance(spef)
        estimate = read_layer_capacitance(TECH / "layer_rc.tcl")
    except Unreadable as error:
        for layer in JUDGED_LAYERS:
            target(f"capacitance_{layer}_pct", "-", bar, False, [str(error)])
        return

    # Every routed net must be found in the SPEF, or the two describe different layouts
    unmatched = [net for net in lengths if net not in capacitance]
    nets = [net for net, by_layer in lengths.items() if sum(by_layer.values()) > NET_MIN_UM and net in capacitance]
    if unmatched or len(nets) <= len(JUDGED_LAYERS):
        problem = f"{len(unmatched)} routed nets, {unmatched[0]} first, are not in {show(spef)}" if unmatched \
            else f"only {len(nets)} nets over {NET_MIN_UM:g} um"
        for layer in JUDGED_LAYERS:
            target(f"capacitance_{layer}_pct", "-", bar, False, [problem])
        return
    layers = [layer for layer in next(iter(lengths.values())) if any(lengths[net][layer] > 0 for net in nets)]
    matrix = numpy.array([[lengths[net][layer] for layer in layers] for net in nets])
    values = numpy.array([capacitance[net] for net in nets])
    weights = 1.0 / numpy.sqrt(matrix.sum(axis=1))
    fitted, _, rank, _ = numpy.linalg.lstsq(matrix * weights[:, None], values * weights, rcond=None)
    residual = (values - matrix @ fitted) * weights
    variance = residual @ residual / max(len(nets) - len(layers), 1)
    errors = numpy.sqrt(numpy.diag(variance * numpy.linalg.pinv((matrix * weights[:, None]).T @ (matrix * weights[:, None]))))
    per_layer = {layer: (fitted[index], errors[index], matrix[:, index].sum(), int((matrix[:, index] > 0).sum()))
                 for index, layer in enumerate(layers)}
    fit = [f"fit over {len(nets)} of {len(lengths)} routed nets, rank {rank}; {show(database)} with {show(spef)}"]

    for layer in JUDGED_LAYERS:
        name = f"capacitance_{layer}_pct"
        if layer not in estimate:
            target(name, "-", bar, False, fit + [f"layer_rc.tcl gives {layer} no capacitance"])
        elif layer not in per_layer:
            target(name, "-", bar, False, fit + [f"no net over {NET_MIN_UM:g} um runs on {layer}"])
        else:
            value, error, length, count = per_layer[layer]
            note = f"estimate {estimate[layer]:.4f} fF/um, extracted {value:.4f} +- {error:.4f} fF/um over {length:.0f} um of {count} nets"
            if count < FIT_MIN_NETS or value <= 0 or error > FIT_MAX_ERROR_PCT / 100.0 * value:
                target(name, "-", bar, False, fit + [note, f"too little {layer} wire to fit within {FIT_MAX_ERROR_PCT:g}%"])
            else:
                deviation = 100.0 * (estimate[layer] - value) / value
                target(name, f"{deviation:+.1f}", bar, abs(deviation) <= LAYER_CAP_TOL_PCT, fit + [note])
        fit = []


# -----------------------------------------------------------------------------
# 6: clocks at the port registers
# -----------------------------------------------------------------------------

def clock_sessions():
    """[(label, corner, database, spef)] after the tree and on the routed design."""
    sessions = []
    for corner in SIGNOFF_CORNERS:
        sessions.append(("cts", corner, DATABASE["cts"], None))
    for corner, signoff_corner in SIGNOFF_CORNERS.items():
        sessions.append(("routed", corner, DATABASE["final"], ("parasitics", f"{signoff_corner}.spef")))
    return sessions


def clock_arrivals(label, corner, database, spef_parts):
    if not (BUILD / database).exists():
        raise Unreadable(f"no {database}")
    spef = signoff_file(*spef_parts) if spef_parts else ""
    output = openroad("port_clocks", OUTPUT / f"clocks_{label}_{corner}.txt", [BUILD / database] + ([spef] if spef else []),
                      TARGETS_DATABASE=database, TARGETS_CORNER=corner, TARGETS_SPEF=spef)
    arrivals = {}
    for line in output.read_text().splitlines():
        clock, side, pin, arrival = line.split()
        arrivals.setdefault(clock, []).append(float(arrival))
    if not arrivals:
        raise Unreadable(f"{output} lists no port register")
    return arrivals


def clock_targets(results):
    for (label, corner, database, _), (arrivals, error) in results:
        if error:
            for figure in ("skew", "insertion"):
                target(f"port_{figure}_{label}_{corner}_ps", "-", "-", False, [error])
            continue
        for clock, values in sorted(arrivals.items()):
            skew = max(values) - min(values)
            mean = sum(values) / len(values)
            target(f"port_skew_{clock}_{label}_{corner}_ps", f"{skew:.1f}", "-", True,
                   [f"{len(values)} port registers on {database}, late arrival {min(values):.1f} to {max(values):.1f} ps"])
            target(f"port_insertion_{clock}_{label}_{corner}_ps", f"{mean:.1f}", "-", True)


# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

TREE_ROWS = {
    "insertion, registers": r"^insertion, \S+ registers \(\d+\)\s+(\S+)\s+(\S+)",
    "insertion, SRAMs":     r"^insertion, SRAMs \(\d+\)\s+(\S+)\s+(\S+)",
    "SRAM lead":            r"^SRAM lead over lane flops\s+(\S+)\s+(\S+)",
    "SRAM clock-pin slew":  r"^SRAM clock-pin slew\s+(\S+)\s+(\S+)",
    "delay-buffer chains":  r"^delay-buffer chains, longest\s+(\S+)\s+(\S+)",
}


def tree_targets(report):
    """The tree stage's figures at SS against the specification's tree targets."""
    if not report.exists():
        target("tree", "-", "-", False, [f"no {show(report)}"])
        return
    text = report.read_text()
    rows = {}
    for name, pattern in TREE_ROWS.items():
        found = re.findall(pattern, text, re.MULTILINE)
        try:
            if len(found) != 1:
                raise ValueError(f"{len(found)} rows")
            rows[name] = tuple(float(value) for value in found[0])
        except ValueError as error:
            target("tree", "-", "-", False, [f"{show(report)}: row '{name}' unreadable ({error})"])
            return
    insertion = max(rows["insertion, registers"][1], rows["insertion, SRAMs"][1])
    target("tree_insertion_ps", f"{insertion:.1f}", f"{TREE_INSERTION_MAX_PS:.0f}", insertion <= TREE_INSERTION_MAX_PS)
    low, high = rows["SRAM lead"]
    target("tree_sram_lead_ps", f"{low:.1f}..{high:.1f}", f"{TREE_LEAD_PS[0]:.0f}..{TREE_LEAD_PS[1]:.0f}",
           TREE_LEAD_PS[0] <= low and high <= TREE_LEAD_PS[1])
    slew = rows["SRAM clock-pin slew"][1]
    target("tree_sram_slew_ps", f"{slew:.1f}", f"{TREE_SLEW_MAX_PS:.0f}", slew <= TREE_SLEW_MAX_PS)
    chains, longest = rows["delay-buffer chains"]
    target("tree_delay_chain", f"{longest:.0f}", f"{TREE_CHAIN_MAX}", longest <= TREE_CHAIN_MAX,
           [f"{chains:.0f} chains of delay buffers"])


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def locate(block):
    """Folders, constraints and units of a block from flow/blocks/BLOCK.mk."""
    global BUILD, VARS, OUTPUT, SIGNOFF, SDC, SCRIPTS, UNITS
    settings = read_make_settings(ROOT / "flow/blocks" / f"{block}.mk", exported=False)
    if not settings.get("BLOCK_SDC"):
        raise Unreadable(f"flow/blocks/{block}.mk sets no BLOCK_SDC")
    try:
        UNITS = read_units(settings.get("UNITS"), settings.get("UNIT_LABELS"))
    except UnitError as error:
        raise Unreadable(f"flow/blocks/{block}.mk: {error}")
    BUILD   = Path(os.environ.get("BUILD_DIR", ROOT / "build" / block))
    VARS    = Path(os.environ.get("ORFS_VARS", BUILD / "objects/vars.tcl"))
    OUTPUT  = ROOT / "build/targets" / block
    SIGNOFF = ROOT / "build/signoff" / block
    SDC     = ROOT / settings["BLOCK_SDC"]
    SCRIPTS = [ROOT / "scripts/targets.tcl", ROOT / "flow/endpoints.tcl", ROOT / "flow/common.tcl", SDC, VARS]
    for path in (SDC, VARS):
        if not path.exists():
            raise Unreadable(f"no {show(path)}")


def main():
    groups = ["utilization", "slvt", "margins", "tree", "endpoints", "capacitance", "clocks"]
    parser = argparse.ArgumentParser(description="Checks the flow targets that sign-off does not measure.")
    parser.add_argument("--block", default=os.environ.get("BLOCK"), help="block settings flow/blocks/BLOCK.mk (default $BLOCK)")
    parser.add_argument("--only", default=",".join(groups), help="comma-separated groups: " + ", ".join(groups))
    parser.add_argument("--tech-mk", type=Path, default=TECH / "tech.mk", help="technology settings with the stage margins")
    parser.add_argument("--endpoints", action="append", default=[], metavar="STAGE=FILE",
                        help="a stage's endpoint list in place of the flow's (place, cts or grt)")
    parser.add_argument("--signoff-endpoints", type=Path, metavar="FILE", help="sign-off endpoint slacks in place of the sign-off run's")
    parser.add_argument("--tree-report", type=Path, metavar="FILE", help="tree stage report in place of the flow's reports/cts.txt")
    parser.add_argument("--jobs", type=int, default=4, help="OpenROAD sessions at once, one thread each")
    arguments = parser.parse_args()

    only = set(arguments.only.split(","))
    if only - set(groups):
        parser.error(f"unknown group {sorted(only - set(groups))[0]}")
    if not arguments.block:
        parser.error("no block: set BLOCK or give --block")
    try:
        locate(arguments.block)
    except Unreadable as error:
        parser.error(str(error))
    given = {}
    for entry in arguments.endpoints:
        stage, _, path = entry.partition("=")
        if stage not in PRE_ROUTE or not path:
            parser.error(f"--endpoints takes STAGE=FILE with STAGE one of {', '.join(PRE_ROUTE)}")
        given[stage] = Path(path)
    OUTPUT.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Sessions of the pool run beside those of the main thread
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(arguments.jobs - 1, 1)) as pool:
        clock_jobs = []
        if "clocks" in only:
            for session in clock_sessions():
                clock_jobs.append((session, pool.submit(clock_arrivals, *session)))
        if only & {"utilization", "slvt"}:
            try:
                cells_targets(only)
            except Unreadable as error:
                for group in sorted(only & {"utilization", "slvt"}):
                    target(f"{group}_pct", "-", "-", False, [str(error)])
        if "margins" in only:
            margin_targets(arguments.tech_mk)
        if "tree" in only:
            tree_targets(arguments.tree_report or BUILD / "reports/cts.txt")
        if "endpoints" in only:
            endpoint_targets(arguments.tech_mk, given, arguments.signoff_endpoints, pool)
        if "capacitance" in only:
            capacitance_targets()
        results = []
        for session, job in clock_jobs:
            try:
                results.append((session, (job.result(), None)))
            except Unreadable as error:
                results.append((session, (None, str(error))))
        clock_targets(results)

    print(f"targets: {failures} failed, {time.time() - start:.0f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
