#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a netlist written from a database.

    tests/scan/scan_sim.py --design icache_bank --db build/icache_bank/3_place.odb \\
        --chains build/icache_bank/scan_chains.txt --work build/scan/icache_bank

A hardened block in the chains is simulated from its own database's netlist, and its chain table gives
the flops inside it:

    tests/scan/scan_sim.py --design icache_top --db build/icache_top/3_place.odb \\
        --chains build/icache_top/scan_chains.txt \\
        --block icache_bank build/icache_bank/3_place.odb build/icache_bank/scan_chains.txt \\
        --work build/scan/icache_top
"""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8

# The kit's Liberty has no function for the clock gate, so read_liberty leaves it out. Transparent-low
# latch on ENA or SE, ANDed with the clock.
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log, env=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env=env, cwd=ROOT)
    if result.returncode != 0:
        with open(log) as output:
            print(output.read()[-3000:])
        fail(f"{command[0]} stopped with exit code {result.returncode} (see {log})")


def read_chains(path, blocks):
    """Flops of each chain in order from scan_in, each as its instance path from the top of the
    netlist. A block's stage is replaced by that block's own chain of the same number."""
    if not os.path.exists(path):
        fail(f"no chain table {path}")
    chains = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            chain, position, name = int(fields[0]), int(fields[1]), fields[2]
            if fields[3] == "block":
                if len(fields) != 5 or fields[4] not in blocks:
                    fail(f"chain {chain} passes through block {name}, and no --block gives its chains")
                stage = [(name, *path) for path in blocks[fields[4]]["chains"][chain]]
            else:
                stage = [(name,)]
            chains.setdefault(chain, []).append((position, stage))
    for chain in range(CHAINS):
        if not chains.get(chain):
            fail(f"chain {chain} is missing from {path}")
    ordered = {}
    for chain, stages in chains.items():
        stages.sort()
        if [position for position, _ in stages] != list(range(len(stages))):
            fail(f"positions of chain {chain} are not 0 to {len(stages) - 1}")
        ordered[chain] = [path for _, stage in stages for path in stage]
        if not ordered[chain]:
            fail(f"chain {chain} holds no flop")
    return ordered


def verilog_name(name):
    """Escaped Verilog identifier of a database instance name."""
    return "\\" + re.sub(r"\\(.)", r"\1", name) + " "


def verilog_path(path):
    return ".".join(verilog_name(name) for name in path)


def write_chain_table(chains, path):
    with open(path, "w") as table:
        table.write(f"localparam int CHAINS = {CHAINS};\n")
        table.write(f"localparam int LONGEST = {max(len(flops) for flops in chains.values())};\n\n")
        table.write("function automatic int chain_length(int chain);\n  case (chain)\n")
        for chain in range(CHAINS):
            table.write(f"    {chain}: return {len(chains[chain])};\n")
        table.write("    default: return 0;\n  endcase\nendfunction\n\n")
        table.write("task automatic check_chain_flops();\n")
        for chain in range(CHAINS):
            for position, path in enumerate(chains[chain]):
                label = "/".join(re.sub(r"\\(.)", r"\1", name) for name in path).replace('"', "")
                table.write(f'  check_flop({chain}, {position}, dut.{verilog_path(path)}.QN, "{label}");\n')
        table.write("endtask\n")


def write_cell_models(work):
    libs = []
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        for flavour in ("L", "R", "SL"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavour}VT_TT_nldm_*.lib*")))
            if len(found) != 1:
                fail(f"expected one {group} {flavour}VT Liberty file in {lib_dir}, found {len(found)}")
            libs.append(found[0])
    models = os.path.join(work, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs)
    script += f"write_verilog -noattr {models}.tmp"
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"))

    gates = set()
    for lib in libs:
        if "_SEQ_" in lib:
            with open(lib) as liberty:
                gates.update(re.findall(r"cell \((ICG\w+)\)", liberty.read()))
    with open(models, "w") as output:
        output.write("`timescale 1ns / 1ps\n")
        with open(f"{models}.tmp") as generated:
            output.write(generated.read())
        for gate in sorted(gates):
            output.write(CLOCK_GATE.format(name=gate))
    os.remove(f"{models}.tmp")
    return models


def write_netlist(database, design, work):
    netlist = os.path.join(work, f"{design}.v")
    env = dict(os.environ, SCAN_DB=os.path.abspath(database), SCAN_NETLIST=netlist)
    run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(HERE, "write_netlist.tcl")],
        os.path.join(work, f"netlist_{design}.log"), env)
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--db", help="database to write the netlist from")
    parser.add_argument("--netlist", help="netlist to simulate in place of one written from --db")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block", nargs=3, action="append", default=[], metavar=("MASTER", "DB", "CHAINS"),
                        help="hardened block in the chains: its master, database and chain table")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if not args.db and not args.netlist:
        fail("give --db or --netlist")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    start = time.time()

    blocks = {}
    for master, database, table in args.block:
        blocks[master] = {"chains": read_chains(table, {}), "netlist": write_netlist(database, master, work)}
    chains = read_chains(args.chains, blocks)
    write_chain_table(chains, os.path.join(work, "scan_chains.svh"))

    netlist = args.netlist or write_netlist(args.db, args.design, work)
    for path in [netlist] + [block["netlist"] for block in blocks.values()]:
        if not os.path.exists(path):
            fail(f"no netlist {path}")

    models = write_cell_models(work)
    macros = sorted(glob.glob(os.path.join(ROOT, "models", "*.sv")))
    simulation = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", simulation, f"-DDESIGN={args.design}", "-I", work,
         "-s", "scan_shift_tb", os.path.join(HERE, "scan_shift_tb.sv"), netlist,
         *[block["netlist"] for block in blocks.values()], models, *macros],
        os.path.join(work, "compile.log"))

    log = os.path.join(work, "simulation.log")
    with open(log, "w") as output:
        result = subprocess.run(["vvp", "-n", simulation], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, cwd=work)
        output.write(result.stdout)
    lines = [line for line in result.stdout.splitlines() if not line.startswith("VCD")]
    print("\n".join(lines[-40:]))
    print(f"netlist {netlist}, {time.time() - start:.0f} s")
    passed = any(line.startswith("SCAN SHIFT PASS") for line in lines)
    if result.returncode != 0 or not passed or any("FAIL" in line for line in lines):
        if not any(line.startswith("SCAN SHIFT FAIL") for line in lines):
            fail(f"simulation ended without a verdict (exit code {result.returncode}, see {log})")
        sys.exit(1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
