#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets.

Runs in OpenROAD's Python:
    openroad -python -no_init -exit scripts/check_floorplan.py -- --db build/icache_bank/3_place.odb \
        --setup flow/icache_bank/setup.tcl --scan stitched
"""

import argparse
import fnmatch
import re
import sys

import odb

# Targets of the specification, by block
TARGETS = {
    "icache_bank": {
        "utilization": 0.52,
        "top_layer": "M6",
        "chains": 8,
        "sides": {
            "north": ["rsp_*"],
            "south": ["req_*"],
            "west": ["miss_*", "fill_*", "ring_*", "clk", "rst_n", "ring_clk", "ring_rst_n",
                     "cfg_ready", "scan_*"],
            "east": [],
        },
        # data SRAMs from west to east: each pair faces its shared pin channel
        "sram_pairs": "fakeram_256x128",
        "pin_sides": {"fakeram7_64x256": "west"},
    },
    "icache_top": {
        "utilization": None,
        "top_layer": "M7",
        "chains": 8,
        "sides": {
            "north": ["ret_*"],
            "south": ["fetch_*"],
            "west": ["l2_*", "ring_*", "clk", "rst_n", "ring_clk", "ring_rst_n", "scan_*"],
            "east": [],
        },
        "sram_pairs": "fakeregfile_32x46",
        "pin_sides": {},
    },
}

# A placed block may sit this far above its starting utilization once taps and repair buffers are in
UTILIZATION_GROWTH = 0.08
UTILIZATION_SLACK = 0.02


def read_setup(path):
    """Plain 'set NAME VALUE' lines of a setup.tcl."""
    settings = {}
    with open(path) as setup:
        for line in setup:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, problems, note=""):
        if problems:
            self.failures += 1
            print(f"FAIL {name} ({len(problems)})")
            for problem in problems[:30]:
                print(f"    {problem}")
        else:
            print(f"PASS {name}{' ' + note if note else ''}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_side(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def macro_pin_side(inst):
    """Edge of the macro that its signal pins lie on, after orientation."""
    box = inst.getBBox()
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        distances = {
            "west": pin.xMin() - box.xMin(),
            "east": box.xMax() - pin.xMax(),
            "south": pin.yMin() - box.yMin(),
            "north": box.yMax() - pin.yMax(),
        }
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


# Cells that a scan path or a clock path may pass through
PASS_THROUGH = {"BUF": "A", "HB": "A", "INV": "A", "CKINV": "A"}

# First flop of an icache_sync, and the reset synchronizers that stay out of the chains
SYNC_FIRST_STAGE = re.compile(r"_sync[./]stage\\?\[0\\?\]")
KEPT_OUT = re.compile(r"_reset_sync[./]")


def pass_through_input(master):
    for prefix, pin in PASS_THROUGH.items():
        if master.startswith(prefix):
            return pin
    return None


def clock_port(inst):
    """Clock port that reaches a flop's CLK pin through clock gates and buffers."""
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else pass_through_input(master)
        if pin is None:
            return None
        net = driver.getInst().findITerm(pin).getNet()
    return None


def scan_loads(net):
    """Scan inputs and scan_out ports that a net reaches directly or through buffers and inverters."""
    loads = []
    pending = [net]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                loads.append(bterm)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("SDF") and pin == "SI":
                loads.append(iterm)
            elif master.isBlock() and pin.startswith("scan_in"):
                loads.append(iterm)
            elif pass_through_input(master.getName()) == pin:
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return loads


def trace_chain(block, start):
    """Flops and blocks of the chain that starts at a scan_in port, the scan_out port that it reaches
    (None if it breaks), and what went wrong."""
    index = start.getName()[len("scan_in"):]
    stages = []
    net = start.getNet()
    limit = len(list(block.getInsts()))
    while len(stages) <= limit:
        loads = scan_loads(net) if net is not None else []
        if len(loads) != 1:
            where = stages[-1].getName() if stages else start.getName()
            return stages, None, f"{len(loads)} scan loads after {where}"
        load = loads[0]
        if isinstance(load, odb.dbBTerm):
            if load.getName() != "scan_out" + index:
                return stages, None, f"reaches {load.getName()}"
            return stages, load.getName(), None
        inst = load.getInst()
        stages.append(inst)
        if inst.getMaster().isBlock():
            if load.getMTerm().getName() != "scan_in" + index:
                return stages, None, f"enters {inst.getName()} at {load.getMTerm().getName()}"
            output = inst.findITerm("scan_out" + index)
            net = output.getNet() if output is not None else None
        else:
            net = inst.findITerm("QN").getNet()
    return stages, None, "loops"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--scan", choices=["unstitched", "stitched"], required=True)
    args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])

    settings = read_setup(args.setup)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.db)
    block = db.getChip().getBlock()
    tech = db.getTech()
    design = block.getName()
    if design not in TARGETS:
        print(f"FAIL no targets for block {design}")
        return 1
    targets = TARGETS[design]
    checker = Checker()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # Utilization
    problems = []
    if targets["utilization"] is not None:
        setting = float(settings.get("utilization", "nan"))
        if abs(setting - targets["utilization"]) > 1e-6:
            problems.append(f"setup.tcl starts at {setting}, the target is {targets['utilization']}")
        area = 0
        for inst in insts:
            master = inst.getMaster()
            name = master.getName()
            logic = master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")
            if master.isBlock() or (logic and not name.startswith(("DECAP", "FILLER"))):
                area += master.getWidth() * master.getHeight()
        utilization = area / (core.dx() * core.dy())
        low = targets["utilization"] - UTILIZATION_SLACK
        high = targets["utilization"] + UTILIZATION_GROWTH
        if not low <= utilization <= high:
            problems.append(f"placed utilization {utilization:.3f} outside {low:.2f} to {high:.2f}")
        checker.check("utilization", problems, f"({utilization:.3f} placed, {setting} starting)")

    # Keep-outs: no cell within the halo of a macro
    halo = float(settings.get("macro_halo", "0"))
    halo_dbu = int(round(halo * block.getDbUnitsPerMicron()))
    problems = []
    keep_outs = []
    for macro in macros:
        box = macro.getBBox()
        keep_outs.append((macro.getName(), box.xMin() - halo_dbu, box.yMin() - halo_dbu,
                          box.xMax() + halo_dbu, box.yMax() + halo_dbu))
    for inst in insts:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        x0, y0, x1, y1 = cell.xMin(), cell.yMin(), cell.xMax(), cell.yMax()
        for name, left, bottom, right, top in keep_outs:
            if x0 < right and left < x1 and y0 < top and bottom < y1:
                problems.append(f"{inst.getName()} within {halo} um of {name}")
    if halo <= 0:
        problems.append("setup.tcl sets no macro_halo")
    checker.check("macro keep-outs", problems, f"({halo} um around {len(macros)} macros)")

    # Pin sides
    problems = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = [side for side, patterns in targets["sides"].items()
                    if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
        if len(expected) != 1:
            problems.append(f"{name} has no side in the interface")
            continue
        pins = list(bterm.getBPins())
        if not pins:
            problems.append(f"{name} is not placed")
            continue
        for pin in pins:
            side = pin_side(pin.getBBox(), die)
            if side != expected[0]:
                problems.append(f"{name} on the {side} edge, expected {expected[0]}")
    checker.check("pin sides", problems)

    # Macro orientation: mirrored pairs facing a shared channel
    problems = []
    pair_master = targets["sram_pairs"]
    # pairs side by side in a row, and rows of pairs stacked from south to north
    paired = sorted((inst for inst in macros if inst.getMaster().getName() == pair_master),
                    key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    if len(paired) % 2:
        problems.append(f"odd number of {pair_master}")
    for west, east in zip(paired[0::2], paired[1::2]):
        west_side, east_side = macro_pin_side(west), macro_pin_side(east)
        if west.getOrient() == east.getOrient():
            problems.append(f"{west.getName()} and {east.getName()} not mirrored ({west.getOrient()})")
        if (west_side, east_side) != ("east", "west"):
            problems.append(f"{west.getName()} pins {west_side}, {east.getName()} pins {east_side}: "
                            "not facing one channel")
        channel = um(block, east.getBBox().xMin() - west.getBBox().xMax())
        if channel <= 2 * halo:
            problems.append(f"channel between {west.getName()} and {east.getName()} is {channel:.2f} um")
    for inst in macros:
        master = inst.getMaster().getName()
        if master in targets["pin_sides"] and macro_pin_side(inst) != targets["pin_sides"][master]:
            problems.append(f"{inst.getName()} pins face {macro_pin_side(inst)}, "
                            f"expected {targets['pin_sides'][master]}")
    checker.check("macro orientation", problems, f"({len(paired) // 2} pairs of {pair_master})")

    # Routing layers
    problems = []
    top_layer = tech.findLayer(targets["top_layer"])
    if settings.get("max_routing_layer") != targets["top_layer"]:
        problems.append(f"setup.tcl routes to {settings.get('max_routing_layer')}, "
                        f"the target is {targets['top_layer']}")
    max_level = block.getMaxRoutingLayer()
    if max_level != top_layer.getRoutingLevel():
        problems.append(f"database routes to level {max_level}, the target is {targets['top_layer']}")
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top_layer.getRoutingLevel():
                    problems.append(f"pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top_layer.getRoutingLevel():
                problems.append(f"net {net.getName()} wired on {layer.getName()}")
                break
    checker.check("routing layers", problems, f"(M1 to {targets['top_layer']})")

    # Scan chains
    problems = []
    scan_ins = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                      key=lambda bterm: bterm.getName())
    scan_outs = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out")]
    if len(scan_ins) != targets["chains"] or len(scan_outs) != targets["chains"]:
        problems.append(f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports, "
                        f"expected {targets['chains']}")
    scan_flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
    scan_blocks = sorted(inst.getName() for inst in macros if inst.findITerm("scan_in[0]") is not None)
    if args.scan == "unstitched":
        if scan_flops:
            problems.append(f"{len(scan_flops)} scan flops in a database checked as unstitched")
        checker.check("scan ports", problems, "(chains not stitched yet, so not counted)")
    else:
        chained = {}
        lengths = []
        for bterm in scan_ins:
            k = int(bterm.getName()[len("scan_in["):-1])
            stages, end, fault = trace_chain(block, bterm)
            if fault:
                problems.append(f"{bterm.getName()}: {fault}")
                continue
            flops = [inst for inst in stages if not inst.getMaster().isBlock()]
            blocks = [inst.getName() for inst in stages if inst.getMaster().isBlock()]
            if not flops and not blocks:
                problems.append(f"{bterm.getName()} reaches {end} through no scan flop")
                continue
            clock = "ring_clk" if k == 0 else "clk"
            for inst in flops:
                if clock_port(inst) != clock:
                    problems.append(f"chain {k}: {inst.getName()} clocked by {clock_port(inst)}, "
                                    f"expected {clock}")
                if inst.getName() in chained:
                    problems.append(f"{inst.getName()} in chains {chained[inst.getName()]} and {k}")
                chained[inst.getName()] = k
            # A segment of this level's flops ends where a block or the scan_out port follows.
            for position, inst in enumerate(stages):
                segment_end = position + 1 == len(stages) or stages[position + 1].getMaster().isBlock()
                if not inst.getMaster().isBlock() and segment_end and SYNC_FIRST_STAGE.search(inst.getName()):
                    problems.append(f"chain {k} segment ends on synchronizer first stage {inst.getName()}")
            if sorted(blocks) != scan_blocks:
                problems.append(f"chain {k} passes through {', '.join(blocks) or 'no block'}, "
                                f"expected each of {', '.join(scan_blocks)} once")
            if k > 0:
                lengths.append(len(flops))
            print(f"    chain {k} ({clock}): {len(flops)} flops"
                  + (f", then {', '.join(blocks)}" if blocks else ""))
        for inst in scan_flops:
            if inst.getName() not in chained:
                problems.append(f"scan flop {inst.getName()} is in no chain")
        for inst in insts:
            master = inst.getMaster().getName()
            if master.startswith(("DFF", "DHL", "DLL")) and not KEPT_OUT.search(inst.getName()):
                problems.append(f"{inst.getName()} ({master}) is not a scan flop")
        if lengths and max(lengths) - min(lengths) > 1:
            problems.append(f"clk chains from {min(lengths)} to {max(lengths)} flops, not balanced")
        checker.check("scan chains", problems,
                      f"({len(scan_ins)} chains, {len(chained)} of {len(scan_flops)} scan flops)")

    if checker.failures:
        print(f"{checker.failures} floorplan checks failed for {design}")
        return 1
    print(f"Floorplan checks passed for {design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
