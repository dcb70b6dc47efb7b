# Getafe-IC

Getafe-IC is the 64 KB shared instruction cache of a GPU shader cluster, in ASAP7 at 1.06 GHz. Eight
shader cores fetch 64-byte lines through eight ports. Fetches of one line that arrive together, or while
the line is already being looked up, are merged, so one SRAM read serves every wave that asked for it. Four
bank partitions (`icache_bank`, hardened once and placed four times) each hold 16 KB and return one line a
cycle, misses go to the cluster's L2, and a slow register ring configures the cache and reads its counters.
The top level (`icache_top`) holds the fetch ports, the return stage, the miss path with its fill buffer and
the ring's top node.

<img src="runs/images/top_run_j_routed.png" width="360" alt="routed top level with its four banks">

The picture is the routed top with its four banks (blue), M5 in red and M6 in orange. The documents
are in `doc/`: the specification (`doc/specification.rst`), the port and register contract
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`) and the derivation of the bank's port budgets (`doc/budgets.rst`). Runs that
decided something are recorded in `runs/`.

## Status

The design is not signed off. The bank partition is: with a line compare stage ahead of its merge decision
(hit latency 9 in every bank, review row C11), it was rebuilt from an empty build folder through make and
its sign-off run (run J, GDS of commit 2981406, `signoff run --record`) says SIGNOFF PASS, with setup +22.8 ps
at SS and hold +2.2 ps at FF (`runs/bank_closure.rst`). The top was then built on that bank's views through
make to GDS (commit 4e042ee): its global route has no overflow since M7 over the banks keeps its full
capacity, detailed routing ended at 2 violations and the ECO at 1, and its sign-off run passes 20 checks,
drc, lvs, equiv, rtl, ir (1.89%) and levels among them. It fails slack (setup -118.6 ps at SS on 45 L2 fill
inputs, caused by hold cells that the ECO sized without their nets' parasitics), routing (1 violation),
clocks (ring_clk port registers 304 ps from the mean, limit 250) and electrical (44 slews), each in
`signoff/pending` (`runs/top_closure.rst`). Its gate-level simulation failed the contention test on a bench
weakness, which is fixed (commit fe177aa); `signoff run --only gatesim` on the same netlists then passes. Flat timing reads
setup -108.8 ps at SS and hold -9.7 ps at FF on bank 3's returns into the top.

RTL freeze: commit 7953224 (the top's return and fill registers gated per 32-bit slice). After it, an RTL
change needs a reason from a report, a review row or a failing test. The one since is the bank's compare
stage (commit d59c372, `runs/bank_merge_stage.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 line reads per cycle | 4.000 | bench `+test=workload` in the bank's sign-off run J (GDS of commit 2981406) |
| Hit latency, banks 0 to 3 | at most 10, equal in all banks | 9, 9, 9, 9 (8 before the compare stage) | same run |
| Bank setup slack, routed, sign-off | not negative | +22.8 ps at SS, +135.0 ps at TT, +174.6 ps at FF (run H: -308 ps at SS) | `signoff run --record` on the bank, run J, GDS of commit 2981406 |
| Bank hold slack, routed, sign-off | not negative | +2.2 ps at FF, +11.7 ps at TT, +18.7 ps at SS, both modes | same run |
| Flow's last report against sign-off | within 10 ps at SS and FF | setup +22.8 against +22.8 ps; hold +0.7 against +2.2 ps | `make bank-final` report and the sign-off run above |
| Bank clock-pin slew, TT | at most 60 ps | 17.7 ps (155 ps in the first pass) | same run |
| Bank port registers from the mean arrival | at most 47 ps | 24.3 ps at SS (run H: 67 ps) | same run |
| Bank hold cells | a few hundred | 612 in the tree stage, 15 at the global route, 4 in the ECO (3,786 in the first pass) | `runs/bank_closure.rst`, run J |
| Bank routed, DRC and LVS | no violation | router 0 after 16 min, ECO route 0 in four rounds; sign-off's routing, drc and lvs checks pass | run J |
| Bank static IR drop | at most 1% (the bank's share of 3%) | 0.65% | run J |
| Bank power on the workload | (recorded) | 38.4 mW | run J |
| Bank outline | die at most 20,700 um2 | 20,594 um2 (166.536 x 123.660 um) | run J |
| Top outline | die at most 108,000 um2, width over height 1.29 to 1.31 | 107,289 um2, 1.300 (373.464 x 287.280 um) | top sign-off, GDS of commit 4e042ee |
| Top global route | no overflow | 0 after 14 rip-up rounds after the tree, and after both repairs (first pass 24,818) | `make top-global-route`, commit 4e042ee |
| Top setup and hold, routed, sign-off | not negative | setup -118.6 ps at SS (45 endpoints), +54.4 ps TT, +127.3 ps FF; hold +1.2 ps at FF | top sign-off, GDS of commit 4e042ee |
| Top port registers from the mean, clock-pin slew | clk 47 ps, ring_clk 250 ps, slew at most 60 ps | clk passes; ring_clk 304 ps (9 of 72 registers); clock-pin slew 22 ps | same run |
| Top static IR drop | at most 2% | 1.89% (first pass 6.85%) | same run |
| Top power on the workload | (recorded) | 248.2 mW with each bank at 38.41 mW | same run |
| Flat timing, both levels with extracted parasitics | not negative, both modes, SS and FF | func SS setup -108.8 ps, func FF hold -9.7 ps (bank 3's returns into the top); scan_shift passes | `make flat-timing` on the bank's run J and the top of commit 4e042ee, `runs/top_closure.rst` |
| Hand-off views | built and read back | `make handoff` and `make handoff-check` pass (top setup -118.6 ps on its own views, as in sign-off) | same databases |
| Bank cells, placed | about 26,000 | 25,905 at placement, 27,573 routed | run J |
| Top cells, placed | about 18,000 | 31,403 at placement, 34,595 routed | `runs/top_closure.rst`, commit 4e042ee |
| Total cells | about 122,000 | 134,995 routed (4 x 27,573 + 34,595); 109,557 logic cells by sign-off's count | the two rows above and the top sign-off |
| SLVT share | at most 35% | bank 4.9% routed, top 1.6% routed | `runs/bank_closure.rst`, `runs/top_closure.rst` |
| Channels between banks | at most 12 um | 11.892 um | `make check-targets-top` on the top sign-off of commit 4e042ee |
| Bank starting utilization | 52% | 52.0% | bank floorplan report, run J |
| Mutants | 85% of 30, 70% of 20 more | bank 30 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | sign-off runs of run J (bank and top) |
| Coverage | 90% of lines and branches | 100% and 100% | same runs |

The cell counts are over the plan's estimates and are reported as they are. WINDOW_DEPTH is at the low end
of its allowed range; most of the excess at the bank is buffering of the fetch lines to the window
comparators (`runs/bank_window_sizing.rst`). The fakeram and fakeregfile timing views are typical-only
models of the kit, so every slack that involves an SRAM or register file is an estimate, and so is every
power and IR figure that rests on their models.

## Building and testing

The test command, which the landing checks run, is

    make check

It runs the four-state simulation of the top after each reset (`tests/xprop/run.sh`), `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the bank's flow through global placement with its gate
(unconstrained endpoints, SDC patterns that match nothing, macro legality, supply pins, floorplan and scan
chains), and `signoff run --early` on the bank's placed database and on the top's synthesized netlist. The
bank's views for that early run are written from its placement. From a clean clone with an empty HOME it took
13 min 43 s (commit 936c7db), and 15 min 41 s at commit 6d225af while routing runs held most of the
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
| `make bank-eco`, `top-eco` | repair on the routed database with extracted parasitics, then a detailed route again |
| `make bank-trial-route`, `top-trial-route` | a global route of the placed level before its clock tree, to judge a floorplan |
| `make handoff`, `handoff-check` | the hand-off views of both levels with a manifest, and a fresh session that reads and times them |
| `make scan-sim-bank`, `scan-sim-top` | shifts a pattern through every scan chain of the final (or, with `SCAN_STAGE=3_place`, placed) netlist |
| `make xprop` | the four-state simulation alone |

## Tools

OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, as installed on the build machine. The project's sign-off is the
machine's `signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as signed off.

## Open

- Top setup misses by 118.6 ps at SS on 45 L2 fill inputs. The ECO's hold repair put delay cells at the
  ports while their new nets had no parasitics (EST-0027), and routed they drive long wires (178 ps for one
  cell). The ECO should judge the nets it creates on their global routes and repair once more before its
  detailed route (`runs/top_closure.rst`).
- Top: 1 router violation (M3 spacing to VSS beside bank 1), 44 slews at SS, and ring_clk port registers
  304 ps from the mean (limit 250).
- Flat timing holds -9.7 ps at FF on bank 3's returns into the top's return registers, where the bank's
  Liberty view reads about 11 ps better; the bank keeps only 2.2 ps of hold inside.
- Port budgets: on run J's databases four groups leave a negative margin in the worst of the four
  placements (`rsp_*` outputs -139.0 ps, scan outputs -65.7 ps, `miss_*` inputs -18.9 ps, `req_*` inputs
  -8.9 ps; `doc/budgets.rst`), so the bank's SDC budgets do not yet cover every placement.
- No release run: `make signoff` from a clean checkout and `signoff run --release` have not been run.
  `make handoff` built every view of both levels from the signed-off bank and the top of commit 4e042ee;
  `doc/integration.rst` still carries the first pass's figures.
- `flow/lib/clock.tcl` still holds `join_block_clocks`, which the top's drawn tree no longer calls.
- Two mutants survive at the top: a spare bit of the tag word, which nothing reads, and a lost reset of a
  merge-stage register that lasts one cycle inside a reset of at least 32.
