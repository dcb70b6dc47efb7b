#!/usr/bin/env python3
"""Targets of the specification that the sign-off command does not measure.

Runs in OpenROAD's Python:
    openroad -python -no_init -no_splash -exit scripts/check_targets.py -- --db build/icache_bank/2_floorplan.odb \
        --setup flow/icache_bank/setup.tcl --check starting_utilization,slvt_share,clock_slew
"""

import argparse
import glob
import os
import re
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Targets of the specification
STARTING_UTILIZATION = {"icache_bank": 0.52}
CHANNEL_LIMIT_UM = 12.0
SLVT_LIMIT = 0.35
SLVT_SUFFIX = "_ASAP7_75t_SL"
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
CORNERS = ["SS", "FF"]

# The starting utilization is a set value, not a ceiling. Rounding the core up to whole rows and sites
# lowers it by about a tenth of a point and the tie cells of the floorplan raise it a little, so half a
# point either way is allowed.
UTILIZATION_TOLERANCE = 0.005

# Physical-only cells, which count neither as logic nor in the Vt mix
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def read_setup(path):
    """Plain 'set NAME VALUE' lines of a setup.tcl."""
    settings = {}
    with open(path) as setup:
        for line in setup:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def physical_only(master):
    return master.getName().startswith(PHYSICAL_ONLY) or master.getType() in ("CORE_WELLTAP", "CORE_SPACER")


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and not physical_only(inst.getMaster())]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


class Result:
    def __init__(self):
        self.failures = 0

    def passed(self, name, note):
        print(f"PASS {name} ({note})")

    def failed(self, name, problems):
        self.failures += 1
        print(f"FAIL {name}")
        for problem in problems[:40]:
            print(f"    {problem}")

    def not_judged(self, name, reason):
        print(f"NOT JUDGED {name}: {reason}")


# Starting utilization
# Standard cells as synthesized and macros, over the core, before taps. The floorplan has already swapped
# the flops for scan flops, so each scan flop is counted at the area of the flop it replaced.
def check_starting_utilization(block, db, settings, result):
    name = "starting_utilization"
    design = block.getName()
    if design not in STARTING_UTILIZATION:
        result.failed(name, [f"the specification sets no starting utilization for {design}"])
        return
    target = STARTING_UTILIZATION[design]
    problems = []

    placed = [inst.getName() for inst in block.getInsts()
              if inst.getMaster().getType() == "CORE" and inst.getPlacementStatus() != "NONE"]
    if placed:
        result.failed(name, [f"{len(placed)} logic cells are placed (first {placed[0]}), so this is not the "
                             "floorplan database"])
        return

    masters = {master.getName(): master for lib in db.getLibs() for master in lib.getMasters()}
    synthesized = 0
    as_placed = 0
    macros = 0
    scan_flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
            continue
        if physical_only(master):
            continue
        as_placed += area
        if master.getName().startswith("SDF"):
            twin = masters.get("DFFHQN" + master.getName()[len("SDFH"):])
            if not master.getName().startswith("SDFH") or twin is None:
                problems.append(f"no flop without scan for {master.getName()}")
                continue
            scan_flops += 1
            area = twin.getWidth() * twin.getHeight()
        synthesized += area
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if core_area <= 0 or macros == 0 or synthesized == 0:
        problems.append("core, macros or cells missing from the database")
    else:
        utilization = (synthesized + macros) / core_area
        with_scan = (as_placed + macros) / core_area
        if abs(utilization - target) > UTILIZATION_TOLERANCE:
            problems.append(f"starting utilization {utilization:.4f}, target {target} "
                            f"within {UTILIZATION_TOLERANCE}")
    setting = settings.get("utilization")
    if setting is None or abs(float(setting) - target) > 1e-9:
        problems.append(f"setup.tcl sets utilization {setting}, target {target}")
    if problems:
        result.failed(name, problems)
    else:
        result.passed(name, f"{utilization:.4f} of a {microns(block, core.dx()):.2f} x "
                            f"{microns(block, core.dy()):.2f} um core, target {target} "
                            f"within {UTILIZATION_TOLERANCE}; {with_scan:.4f} with the {scan_flops} scan flops "
                            "at their own area")


# Channels
# A channel is the gap between facing edges of a bank and another macro, wherever no third macro stands in
# it. The gap between the two bank columns is the spine, which holds logic and is not a plain channel.
def covered_span(low, high, intervals):
    """Length of [low, high] that no interval covers."""
    free = high - low
    cursor = low
    for start, end in sorted(intervals):
        start, end = max(start, cursor), min(end, high)
        if end > start:
            free -= end - start
            cursor = end
    return free


def channel_between(first, second, others):
    """(axis, width, open length) of the channel between two boxes, or None if they do not face."""
    a, b = first.getBBox(), second.getBBox()
    x_overlap = min(a.xMax(), b.xMax()) - max(a.xMin(), b.xMin())
    y_overlap = min(a.yMax(), b.yMax()) - max(a.yMin(), b.yMin())
    if x_overlap > 0 and y_overlap > 0:
        return ("overlap", 0, 0)
    if x_overlap > 0:
        low, high = max(a.xMin(), b.xMin()), min(a.xMax(), b.xMax())
        bottom, top = min(a.yMax(), b.yMax()), max(a.yMin(), b.yMin())
        axis = "between rows"
    elif y_overlap > 0:
        low, high = max(a.yMin(), b.yMin()), min(a.yMax(), b.yMax())
        bottom, top = min(a.xMax(), b.xMax()), max(a.xMin(), b.xMin())
        axis = "between columns"
    else:
        return None
    blocked = []
    for other in others:
        box = other.getBBox()
        if axis == "between rows":
            inside = box.xMax() > low and box.xMin() < high and box.yMax() > bottom and box.yMin() < top
            span = (box.xMin(), box.xMax())
        else:
            inside = box.yMax() > low and box.yMin() < high and box.xMax() > bottom and box.xMin() < top
            span = (box.yMin(), box.yMax())
        if inside:
            blocked.append(span)
    return (axis, top - bottom, covered_span(low, high, blocked))


def check_channels(block, result):
    name = "channels"
    problems = []
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    banks = {inst.getName(): inst for inst in macros if inst.getName() in BANKS}
    missing = [bank for bank in BANKS if bank not in banks]
    if missing:
        result.failed(name, [f"{', '.join(missing)} not in {block.getName()}"])
        return
    unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
    if unplaced:
        result.failed(name, [f"unplaced macros: {', '.join(unplaced[:5])}"])
        return

    judged = []
    spine = []
    for bank_name in BANKS:
        bank = banks[bank_name]
        for other in macros:
            if other is bank or (other.getName() in BANKS and other.getName() <= bank_name):
                continue
            rest = [inst for inst in macros if inst is not bank and inst is not other]
            channel = channel_between(bank, other, rest)
            if channel is None:
                continue
            axis, width, length = channel
            pair = f"{bank_name} / {other.getName()}"
            if axis == "overlap":
                problems.append(f"{pair} overlap")
                continue
            if length <= 0:
                continue
            width_um, length_um = microns(block, width), microns(block, length)
            if other.getName() in BANKS and axis == "between columns":
                spine.append(f"{pair} {width_um:.3f} um")
                continue
            judged.append((width_um, pair, length_um))
            if width_um > CHANNEL_LIMIT_UM + 1e-6:
                problems.append(f"{pair}: {width_um:.3f} um wide over {length_um:.1f} um, limit {CHANNEL_LIMIT_UM} um")
    between_banks = [entry for entry in judged if entry[1].split(" / ")[1] in BANKS]
    if len(between_banks) < 2:
        problems.append(f"{len(between_banks)} channels between bank rows found, expected one in each column")
    for width_um, pair, length_um in sorted(judged, reverse=True):
        if pair.split(" / ")[1] in BANKS:
            print(f"    {pair}: {width_um:.3f} um over {length_um:.1f} um")
    others = [entry for entry in judged if entry not in between_banks]
    if others:
        widest = max(others)
        print(f"    {len(others)} gaps between a bank and another macro, widest {widest[1]} {widest[0]:.3f} um")
    for entry in spine:
        print(f"    spine {entry}, a logic region and not a plain channel")
    if problems:
        result.failed(name, problems)
    else:
        result.passed(name, f"{len(judged)} channels, widest {max(judged)[0]:.3f} um, limit {CHANNEL_LIMIT_UM} um")


# Vt mix
def check_slvt_share(block, result):
    name = "slvt_share"
    cells = standard_cells(block)
    if not cells:
        result.failed(name, ["no standard cells in the database"])
        return
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith(SLVT_SUFFIX))
    share = slvt / len(cells)
    note = f"{slvt} of {len(cells)} cells of {block.getName()} are SLVT, {share:.1%}, limit {SLVT_LIMIT:.0%}"
    if share > SLVT_LIMIT:
        result.failed(name, [note])
    else:
        result.passed(name, note)


# Clock slew
# A limit is taken from set_max_transition in the SDC and the files it sources. A line that cannot be read
# fails, so that a limit is never missed.
def sdc_files(path, seen=None):
    seen = seen if seen is not None else []
    if path in seen:
        return seen
    seen.append(path)
    with open(path) as sdc:
        for line in sdc:
            match = re.match(r"\s*source\s+(\S+)\s*$", line)
            if match:
                target = match.group(1)
                if "$" in target or "[" in target:
                    raise ValueError(f"{path}: cannot follow '{line.strip()}'")
                sdc_files(target if os.path.isabs(target) else os.path.join(ROOT, target), seen)
    return seen


def clock_slew_limits(sdc):
    """[(clocks or ['*'], limit in ps, source line)] of one mode."""
    limits = []
    for path in sdc_files(sdc):
        with open(path) as text:
            lines = text.read().replace("\\\n", " ").splitlines()
        for number, line in enumerate(lines, 1):
            if line.lstrip().startswith("#") or "set_max_transition" not in line:
                continue
            where = f"{os.path.relpath(path, ROOT)}:{number}"
            match = re.match(r"\s*set_max_transition\s+(.*)$", line)
            if not match:
                raise ValueError(f"{where}: cannot read '{line.strip()}'")
            arguments = match.group(1)
            options = re.findall(r"(?<!\S)-(\w+)", arguments)
            values = re.findall(r"(?<![\w\[{$-])(\d+(?:\.\d+)?)(?![\w\]}])", arguments)
            if len(values) != 1 or set(options) - {"clock_path", "data_path", "rise", "fall"}:
                raise ValueError(f"{where}: cannot read '{line.strip()}'")
            if "data_path" in options and "clock_path" not in options:
                continue
            clocks = re.search(r"\[\s*get_clocks\s+\{?([^\]}]*)\}?\s*\]", arguments)
            if clocks:
                names = clocks.group(1).split()
            elif re.search(r"\[\s*(all_clocks|current_design)\s*\]", arguments):
                names = ["*"]
            elif "clock_path" in options:
                raise ValueError(f"{where}: cannot tell which clocks '{line.strip()}' limits")
            else:
                continue
            limits.append((names, float(values[0]), where))
    return limits


def check_clock_slew(args, block, result):
    name = "clock_slew"
    design = block.getName()
    sdcs = args.sdc or sorted(glob.glob(os.path.join(ROOT, "constraints", f"{design}_*.sdc")))
    if not sdcs:
        result.failed(name, [f"no SDC of {design} in constraints/"])
        return
    problems = []
    modes = []
    for sdc in sdcs:
        try:
            limits = clock_slew_limits(sdc)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        if limits:
            modes.append((sdc, limits))
    if problems:
        result.failed(name, problems)
        return
    if not modes:
        listed = ", ".join(os.path.relpath(sdc, ROOT) for sdc in sdcs)
        result.not_judged(name, f"no SDC of {design} sets set_max_transition on a clock ({listed}), "
                                "and the specification sets no clock slew limit, so there is no limit to hold "
                                "the clock tree to")
        return

    # One session for each mode and corner, so that every slew is read with one set of views
    worst = []
    for sdc, limits in modes:
        for corner in CORNERS:
            command = ["openroad", "-python", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                       os.path.abspath(__file__), "--", "--db", args.db, "--setup", args.setup,
                       "--measure-slew", sdc, "--corner", corner]
            if args.parasitics:
                command += ["--parasitics", args.parasitics]
            run = subprocess.run(command, capture_output=True, text=True)
            lines = run.stdout.splitlines()
            if run.returncode != 0 or "MEASURED" not in lines:
                tail = (run.stdout + run.stderr).strip().splitlines()[-5:]
                problems.append(f"{os.path.basename(sdc)} {corner}: measurement did not finish: " + " | ".join(tail))
                continue
            slews = {}
            notes = set()
            for line in lines:
                fields = line.split()
                if fields[:1] == ["SLEW"]:
                    slews.setdefault(fields[1], []).append((float(fields[3]), fields[2]))
                elif fields[:1] == ["NOTE"]:
                    notes.add(" ".join(fields[1:]))
            for clocks, limit, where in limits:
                names = sorted(slews) if clocks == ["*"] else clocks
                for clock in names:
                    if clock not in slews:
                        problems.append(f"{where}: clock {clock} has no tree in {os.path.basename(sdc)} {corner}")
                        continue
                    over = [(slew, pin) for slew, pin in slews[clock] if slew > limit]
                    slew, pin = max(slews[clock])
                    worst.append(f"{os.path.basename(sdc)} {corner} {clock}: {len(slews[clock])} pins, "
                                 f"worst {slew:.1f} ps at {pin}, limit {limit:g} ps")
                    for slew, pin in sorted(over, reverse=True)[:5]:
                        problems.append(f"{os.path.basename(sdc)} {corner} {clock}: {pin} {slew:.1f} ps over "
                                        f"{limit:g} ps ({where})")
                    if len(over) > 5:
                        problems.append(f"    and {len(over) - 5} more pins of {clock} over the limit")
            for note in sorted(notes):
                print(f"    note: {os.path.basename(sdc)} {corner}: {note}")
    for line in worst:
        print(f"    {line}")
    if problems:
        result.failed(name, problems)
    else:
        result.passed(name, f"{len(worst)} clocks over modes and corners")


def tcl(design, command):
    """Result of a Tcl command, raising on a Tcl error, which evalTclString would return as text."""
    status = design.evalTclString(f"catch {{{command}}} check_result")
    value = design.evalTclString("set check_result")
    if status != "0":
        raise RuntimeError(f"{command}: {value}")
    return value


def measure_clock_slew(args):
    """Inside a session of its own: the slew at every pin of each clock tree, in one mode and one corner."""
    from openroad import Design, Tech, Timing

    settings = read_setup(args.setup)
    tech = Tech()
    design = Design(tech)
    flavours = settings.get("vt_flavours", "").split()
    macros = settings.get("macros", "").split()
    tcl(design, f"source {ROOT}/flow/lib/platform.tcl")
    tcl(design, "suppress_message STA 1212")
    libraries = tcl(design, f"stdcell_libs {args.corner} {{{' '.join(flavours)}}}").split()
    libraries += [tcl(design, f"macro_lib {name}") for name in macros]
    if "hardened_blocks" in settings:
        views = {"SS": "slow", "TT": "typical", "FF": "fast"}
        for name in settings["hardened_blocks"].split():
            libraries.append(f"{ROOT}/build/{name}/views/{name}_{views[args.corner]}.lib")
    for library in libraries:
        if not os.path.exists(library):
            raise FileNotFoundError(library)
        tcl(design, f"read_liberty {library}")
    tcl(design, f"read_db {args.db}")
    tcl(design, f"read_sdc {args.measure_slew}")
    tcl(design, "set_propagated_clock [all_clocks]")
    if args.parasitics:
        # The sign-off run writes its extracted parasitics as parasitics/SS.spef and parasitics/FF.spef.
        spef = os.path.join(args.parasitics, args.corner + ".spef")
        if not os.path.exists(spef):
            raise FileNotFoundError(spef)
        tcl(design, f"read_spef {spef}")
    else:
        tcl(design, "source $layer_rc_tcl")
        tcl(design, "estimate_parasitics -placement")
        print("NOTE wires estimated from the placement, not extracted")

    block = design.getBlock()
    timing = Timing(design)
    clocks = tcl(design, "lmap clock [all_clocks] {get_name $clock}").split()
    if not clocks:
        raise ValueError("the SDC defines no clock")
    for clock in clocks:
        sources = tcl(design, f"lmap pin [get_property [get_clocks {clock}] sources] {{get_full_name $pin}}").split()
        pins = []
        pending = []
        for source in sources:
            port = block.findBTerm(source)
            if port is None:
                raise ValueError(f"clock {clock} starts at {source}, not at a port")
            pins.append((source, port))
            pending.append(port.getNet())

        # Forward through buffers, inverters, gates and muxes to the clock pins of registers and macros
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pins.append((design.getITermName(iterm), iterm))
                sink = master.isBlock() or (design.isSequential(master) and not master.getName().startswith("ICG"))
                if sink:
                    continue
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pins.append((design.getITermName(output), output))
                        pending.append(output.getNet())
        for pin_name, pin in pins:
            slew = timing.getPinSlew(pin, Timing.Max)
            print(f"SLEW {clock} {pin_name} {slew * 1e12:.2f}")
    print("MEASURED")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--check", help="starting_utilization, channels, slvt_share, clock_slew, comma separated")
    parser.add_argument("--sdc", action="append", help="SDC of a mode for clock_slew, default every SDC of the block")
    parser.add_argument("--parasitics", help="folder with SS.spef and FF.spef (a sign-off run's parasitics) for clock_slew")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--measure-slew", help=argparse.SUPPRESS)
    parser.add_argument("--corner", choices=CORNERS, help=argparse.SUPPRESS)
    args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

    if args.measure_slew:
        measure_clock_slew(args)
        return 0

    checks = {
        "starting_utilization": lambda: check_starting_utilization(block, db, settings, result),
        "channels": lambda: check_channels(block, result),
        "slvt_share": lambda: check_slvt_share(block, result),
        "clock_slew": lambda: check_clock_slew(args, block, result),
    }
    names = [name for name in (args.check or "").split(",") if name]
    unknown = [name for name in names if name not in checks]
    if not names or unknown:
        print(f"FAIL unknown or no check: {', '.join(unknown) or '(none)'}; choose from {', '.join(checks)}")
        return 1
    for path in (args.db, args.setup):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            return 1

    result = Result()
    settings = read_setup(args.setup)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    if db.getChip() is None or db.getChip().getBlock() is None:
        print(f"FAIL {args.db} holds no design")
        return 1
    block = db.getChip().getBlock()
    if settings.get("design") != block.getName():
        print(f"FAIL {args.setup} is for {settings.get('design')}, the database holds {block.getName()}")
        return 1
    print(f"Targets of {block.getName()} on {args.db}")
    for name in names:
        try:
            checks[name]()
        except Exception as error:
            result.failed(name, [f"could not run: {type(error).__name__}: {error}"])

    if result.failures:
        print(f"FAIL {result.failures} of {len(names)} target checks of {block.getName()}")
        return 1
    print(f"Target checks of {block.getName()} done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
