# Getafe-IC

Getafe-IC is the 64 KB shared instruction cache of a GPU shader cluster, in ASAP7 at 1.06 GHz. Eight
shader cores fetch 64-byte lines through eight ports. Fetches of one line that arrive together, or while
the line is already being looked up, are merged, so one SRAM read serves every wave that asked for it. Four
bank partitions (`icache_bank`, hardened once and placed four times) each hold 16 KB and return one line a
cycle, misses go to the cluster's L2, and a slow register ring configures the cache and reads its counters.
The top level (`icache_top`) holds the fetch ports, the return stage, the miss path with its fill buffer and
the ring's top node.

<img src="runs/images/bank_routed.png" width="360" alt="routed bank partition">

The documents are in `doc/`: the specification (`doc/specification.rst`), the port and register contract
(`doc/interface.rst`) and the design review table (`doc/design_review.rst`). Runs that decided something
are recorded in `runs/`.

## Status

Both levels are at full size and both have a GDS from a first, dirty pass. The bank partition has had a
whole sign-off run on its first pass, which passed 22 checks and failed five (slack, electrical, clocks,
routing, lvs); its figures are in `runs/signoff.csv`. Its second pass, with the rebuilt clock tree and the
global route's repair, was not finished in detailed routing (`runs/second_pass.rst`). The top level was
taken to GDS however dirty, on the first bank pass's views, with its global-route overflow carried into
detailed routing. Its first whole sign-off run passed lock, design, bench, coverage, mutants, size and goals,
and every check whose pending row said only "not routed yet" (gatesim, crossings, placement, macros, grid,
power, corners, parasitics, sdc, constrained, exceptions); it fails slack, clocks, electrical, routing, drc,
lvs, IR drop, equivalence and structure, each in `signoff/pending` with its figure. Nothing is signed off.

RTL freeze: commit 7953224 (the top's return and fill registers gated per 32-bit slice). After it, an RTL
change needs a reason from a report, a review row or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 line reads per cycle | 4.000 | bench `+test=workload`, signoff bench at commit 9b841f5 |
| Hit latency, banks 0 to 3 | at most 10, equal in all banks | 8, 8, 8, 8 | bench `+test=workload`, commit 9b841f5 |
| Bank setup slack, placed, slow corner, scan flops in | no worse than -47 ps (5% of the period) | -45.7 ps | `runs/bank_route.rst`, commit ffc7ce7 |
| Bank setup slack after the clock tree, slow corner | not negative at sign-off | -75.5 ps (placement parasitics, before setup repair; -101.2 with the first tree) | `runs/clock_trees.rst`, second pass |
| Register clock arrivals within 47 ps of the mean, bank | every port register (sign-off clocks check) | placed bank, slow corner: 3,570 of all 3,573 core-clock registers (2,464 with the first tree); not yet measured routed | `runs/clock_trees.rst` |
| Bank setup and hold, routed, sign-off | not negative | setup -1,066 ps (SS), hold -244 ps; no repair on the routed wires yet | `signoff run`, GDS of commit 0fb9eac |
| Bank routed | no violation | 33 router violations, 12 shorts; DRC deck 0 | `runs/bank_route.rst` |
| Bank static IR drop | at most 1% (the bank's share of 3%) | 0.82% | `signoff run`, GDS of commit 0fb9eac |
| Bank power on the workload | (recorded) | 38.4 mW, 29.0 mW of it in the SRAM macros | `signoff run`, GDS of commit 0fb9eac |
| Top setup slack, placed, slow corner, scan flops in | no worse than -47 ps | -5.3 ps (32-bit slice gates) | `runs/second_pass.rst`, RTL of commit 7953224 |
| Top after the clock tree | hold met before routing | hold +0.4 ps (6,361 hold cells), setup -226.6 ps | `runs/second_pass.rst` |
| Top global route | no overflow | 24,818 after ten rip-up rounds (11,009 on M6); trial before the tree 16,185 | `runs/second_pass.rst`, `runs/top_routability.rst` |
| Top detailed route | no violation | 110,746 router violations after two rounds (128,952 after the first), stopped there | `runs/second_pass.rst` |
| Top setup and hold, routed, sign-off | not negative | setup -364 ps (SS, 1,554 endpoints), output setup -518 ps, hold -97 ps (SS) and -92 ps (FF); no repair after the tree | `signoff run` on the top's GDS of this pass (commit e142f3b) |
| Top static IR drop | at most 2% | 6.11% VDD, 6.85% VSS | same run |
| Top power on the workload | (recorded) | 250.8 mW with each bank at 38.44 mW | same run |
| Scan shift through every chain of the final top | passes | passes (8 chains, 3,324 cycles, 469 s) | `tests/scan/scan_sim.py` on the top's final database, banks of the first pass |
| Bank cells, placed | about 26,000 | 30,141 at placement, 35,010 routed (WINDOW_DEPTH 8, scan flops in, 3,786 hold buffers) | `runs/bank_route.rst` |
| Top cells, placed | about 18,000 | 30,422 at placement, 38,486 after the tree (scan flops in) | `runs/second_pass.rst` |
| Total cells | about 122,000 | 150,986 at placement (4 x 30,141 + 30,422) | the two rows above |
| SLVT share, placed | at most 35% | 11.8% bank, 1.3% top | the records above |
| Channels between banks | at most 12 um | 11.906 um (spine 32.95 um, a logic region) | `scripts/check_targets.py` on the placed top, commit ffc7ce7 |
| Bank starting utilization | 52% | 51.96% (53.3% with scan flops at their own area) | `scripts/check_targets.py` on the bank floorplan, commit ffc7ce7 |
| Mutants | 85% of 30, 70% of 20 more | bank 30 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | `signoff --only mutants`, landing checks at commit ea12951; top again passed with the same two survivors at commit 71bc9fd |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, landing checks at commit ea12951 (passed again at 71bc9fd) |

The cell counts are over the plan's estimates and are reported as they are. WINDOW_DEPTH is at the low end
of its allowed range; most of the excess at the bank is buffering of the fetch lines to the window
comparators (`runs/bank_window_sizing.rst`). The fakeram timing views are typical-only models of the kit,
so every slack that involves an SRAM is an estimate.

## Building and testing

The test command, which the landing checks run, is

    make check

It runs the four-state simulation of the top after each reset (`tests/xprop/run.sh`), `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the bank's flow through global placement with its gate
(unconstrained endpoints, SDC patterns that match nothing, macro legality, supply pins, floorplan and scan
chains), and `signoff run --early` on the bank's placed database and on the top's synthesized netlist. The
bank's views for that early run are written from its placement. From a clean clone with an empty HOME it took
13 min 43 s (commit 936c7db), and 26 min 16 s at commit 71bc9fd while two routing runs held most of the
machine (run at the lowest priority).

`make signoff` builds every level from the RTL to GDS, runs the sign-off command on both, and then the
project's own checks: `check-targets-bank` and `check-targets-top` (starting utilization, channel widths, SLVT
share, clock slew where an SDC limits it), `flat-timing` (both levels flat in OpenSTA with each level's
extracted parasitics, setup and hold at the slow and fast corners in both modes), `scan-sim-bank`,
`scan-sim-top` and `xprop`. It takes hours and fails where a step fails; the misses stand in
`signoff/pending`.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make model` | both Murphi models (needs Debian's `rumur`, about 4 minutes; outside the landing checks) |
| `make bank-place`, `bank-cts`, `bank-route`, `bank-final`, `bank-gds` | the bank stage by stage; each stage reruns only when the content of its inputs changes |
| `make bank-views` | the bank's abstract LEF and one Liberty view a corner, each written in a session of its own |
| `make top-place`, `top-cts`, `top-route`, `top-gds` | the top stage by stage, on the bank's views |
| `make top-trial-route` | a global route of the placed top before its clock tree, to judge a floorplan |
| `make scan-sim-bank`, `scan-sim-top` | shifts a pattern through every scan chain of the final (or, with `SCAN_STAGE=3_place`, placed) netlist |
| `make xprop` | the four-state simulation alone |

## Tools

OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, as installed on the build machine. The project's sign-off is the
machine's `signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as signed off.

## Open

- The bank's sign-off figures are still those of its first, dirty pass (`runs/bank_route.rst`): setup
  -1,066 ps and hold -244 ps, 989 slew violations, clock-pin slews of 155 ps and 12 shorts. Its second pass
  (rebuilt clock tree, global route with repair, overflow 0) was stopped in detailed routing after 13
  rounds at 3,186 violations, and has no ECO, GDS or sign-off run yet (`runs/second_pass.rst`).
- The top's first pass is dirty by design: the global route's 24,818 overflow (mostly M6 and the spine)
  went into two detailed-route rounds, and no repair ran after the clock tree. The top needs a floorplan
  with more east-west capacity (only M6 crosses outside the banks, nothing over them), its repair at the
  global route, and routing to the end. Its IR drop (6.9% against 2%) is at the fill-buffer register files
  in the spine.
- The top was routed on the views of the bank's first pass; the bank's port budgets are to be measured
  again on a routed top of a clean bank.
- Flat timing ran on the final netlists and sign-off parasitics of both levels (`make flat-timing`) and
  fails with the bank's own first-pass slack.
- The ECO stage (`flow/lib/eco.tcl`) ran only as a pass-through at the top; on a routed bank it was run
  once on a copy of the first pass's database, where hold repair stopped at its buffer budget.
- Two mutants survive at the top: a spare bit of the tag word, which nothing reads, and a lost reset of a
  merge-stage register that lasts one cycle inside a reset of at least 32.
- The top's IR analysis loads each bank with its own power (review row R18); the bank run it reads is the
  first pass's.
