#!/usr/bin/env python3
"""Flat timing of Getafe-IC at the slow and fast corners in both modes, one sta session for each."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# The sign-off run writes its extracted parasitics as parasitics/SS.spef and parasitics/FF.spef.
SPEF_CORNERS = {"SS": "SS", "FF": "FF"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=sorted(SPEF_CORNERS))
    parser.add_argument("--modes", nargs="+", default=["func", "scan_shift"])
    parser.add_argument("--sdc", default="constraints/icache_top_{mode}.sdc",
                        help="SDC of a mode, {mode} is replaced")
    parser.add_argument("--top-netlist", default="build/signoff/icache_top/layout/final.v")
    parser.add_argument("--bank-netlist", default="build/signoff/icache_bank/layout/final.v")
    parser.add_argument("--top-spef", default="build/signoff/icache_top/parasitics/{corner}.spef",
                        help="{corner} is replaced by SS or FF")
    parser.add_argument("--bank-spef", default="build/signoff/icache_bank/parasitics/{corner}.spef")
    parser.add_argument("--parasitics", choices=["extracted", "none"], default="extracted")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--report-dir", default="build/flat")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    report_dir = Path(args.report_dir)
    report_dir.mkdir(parents=True, exist_ok=True)
    rows = []
    failed = False

    # One session for each corner and mode, run in turn
    for corner in args.corners:
        for mode in args.modes:
            spef_corner = SPEF_CORNERS[corner]
            environment = dict(os.environ)
            environment.update({
                "FLAT_CORNER": corner,
                "FLAT_MODE": mode,
                "FLAT_SDC": os.path.abspath(args.sdc.format(mode=mode)),
                "FLAT_TOP_NETLIST": os.path.abspath(args.top_netlist),
                "FLAT_BANK_NETLIST": os.path.abspath(args.bank_netlist),
                "FLAT_TOP_SPEF": os.path.abspath(args.top_spef.format(corner=spef_corner)),
                "FLAT_BANK_SPEF": os.path.abspath(args.bank_spef.format(corner=spef_corner)),
                "FLAT_PARASITICS": args.parasitics,
                "FLAT_CLOCKS": args.clocks,
                "FLAT_REPORT_DIR": os.path.abspath(report_dir),
            })
            result_file = report_dir / f"{mode}_{corner}.result"
            result_file.unlink(missing_ok=True)
            log = report_dir / f"{mode}_{corner}.log"
            with open(log, "w") as output:
                status = subprocess.run(
                    ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                     str(ROOT / "scripts" / "flat_timing.tcl")],
                    env=environment, stdout=output, stderr=subprocess.STDOUT).returncode

            # The session's own verdict, or a failure when it left none
            verdict, setup, hold = "FAIL", "-", "-"
            if result_file.exists():
                fields = result_file.read_text().split()
                if len(fields) == 5 and fields[1:3] == [mode, corner]:
                    verdict = fields[0]
                    setup = f"{float(fields[3]):.1f}" if abs(float(fields[3])) < 1e20 else "none"
                    hold = f"{float(fields[4]):.1f}" if abs(float(fields[4])) < 1e20 else "none"
            if status != 0 and verdict == "PASS":
                verdict = "FAIL"
            if verdict != "PASS":
                failed = True
                for line in log.read_text().splitlines():
                    if line.startswith("FAIL"):
                        print(line)
            rows.append((mode, corner, setup, hold, verdict))

    # Table
    print(f"{'mode':<12}{'corner':<8}{'setup (ps)':>12}{'hold (ps)':>12}  result")
    for mode, corner, setup, hold, verdict in rows:
        print(f"{mode:<12}{corner:<8}{setup:>12}{hold:>12}  {verdict}")
    if args.parasitics == "none":
        print("note: timed without parasitics")
    if failed:
        print("FAIL flat timing: negative slack or a session that did not finish, see "
              f"{report_dir}/MODE_CORNER.rpt and .log")
        return 1
    print("PASS flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
