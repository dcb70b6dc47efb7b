# Getafe-IC

Getafe-IC is the 64 KB shared instruction cache of a GPU shader cluster, in ASAP7 at 1.06 GHz. Eight
shader cores fetch 64-byte lines through eight ports. Fetches of one line that arrive together, or while
the line is already being looked up, are merged, so one SRAM read serves every wave that asked for it. Four
bank partitions (`icache_bank`, hardened once and placed four times) each hold 16 KB and return one line a
cycle, misses go to the cluster's L2, and a slow register ring configures the cache and reads its counters.
The top level (`icache_top`) holds the fetch ports, the return stage, the miss path with its fill buffer and
the ring's top node.

<img src="runs/images/top_release_1_1_eco_4.png" width="360" alt="routed top level with its four banks">

The picture is the routed top of commit a2cbdce after its fourth ECO pass, which passed sign-off, with its
four banks (blue), M5 in red and M6 in orange. The documents
are in `doc/`: the specification (`doc/specification.rst`), the port and register contract
(`doc/interface.rst`), the design review table (`doc/design_review.rst`), the integration notes
(`doc/integration.rst`) and the derivation of the bank's port budgets (`doc/budgets.rst`). Runs that
decided something are recorded in `runs/`.

## Status

Release 1.0, commit 441c176, is the last layout that finished sign-off on both levels, flat timing and the
hand-off. `make signoff` at that commit rebuilds it (`runs/release_1_0.rst`), and the table below gives its
figures. Its bank stops all allocation while a reservation waits for its fetch's resend, so eight ports
fetching cached lines of random banks at full rate read 1.90 lines a cycle. The scripts of that release's
ECO passes are those of commit 441c176.

The main branch (release 1.1) is not signed off. Its bank keeps allocating under a reservation: an open
reservation wins only the decisions in which its fetch needs an entry, and otherwise the bank allocates
round-robin while two entries are free (*Getafe-IC interface*, section Rejection and resend). On the same
load eight ports read 3.196 lines a cycle (`+test=full_rate`), the workload reads 4.000, and the hit latency
is 9 cycles in every bank. Release 1.1 stands as follows:

| Level or check | Result | Build and record |
|---|---|---|
| Bank | SIGNOFF PASS, 28 checks: setup +18.1 ps at SS, hold +1.4 ps at FF, clock-pin slew 24.3 ps at TT, IR drop 0.67%, 38.40 mW, 28,209 cells; `check-targets-bank`, `scan-sim-bank` and `xprop` pass | commit 744a59a, `make signoff` from an empty build folder (`runs/release_1_1_signoff.rst`); the builds of commits 955aaae, 14377ce, 130d4da and 894649f gave the same figures |
| Top | SIGNOFF PASS, 29 checks: setup +12.9 ps at SS, hold +5.4 ps at FF, 0 router violations, 815,109 um of wire, 248.5 mW with the four banks | commit a2cbdce, the fourth build finished by four ECO passes (`runs/release_1_1_crossings.rst`, section Fourth ECO pass) |
| Top from an empty build folder | built through its second ECO pass (-2.3 / -2.3 ps, 8 router violations, 36,619 cells), the same figures as the fourth build; stopped in its third ECO pass, so its fourth pass, GDS and sign-off have not run | commit 744a59a, `make signoff` (`runs/release_1_1_signoff.rst`); the builds of commits 130d4da and 894649f stopped at the same pass |
| Flat timing, `check-targets-top`, `scan-sim-top`, `make handoff`, `handoff-check` | not run on a top that passed sign-off; the build folder of commit a2cbdce was lost before they ran | |

The top is closed as follows:

- The clock tree balances the top's registers to the banks' mean register arrival, which the bank's view
  step writes beside each Liberty view. Each bank's pin line keeps its balanced length.
- Lines of the spine's logic stay off the banks. Lone buffers in the channel move to the spine's edge
  before the global route stage's repair and the first ECO pass's repair (`flow/icache_top/crossings.tcl`),
  and the fourth ECO pass moves whole chains of channel buffers once (`flow/icache_top/crossing_chains.tcl`).
- Four ECO passes work on the routed database and its extracted parasitics at SS, TT and FF. The first puts
  hold cells in front of bank inputs that flat timing reads worse than the bank's view, the third repairs
  slew alone, and the fourth adds repeaters on long two-pin nets of slow paths, makes hold cells on slow
  paths faster and closes M5 and M7 beside the banks for its route (`runs/release_1_1_crossings.rst`).
- The bank's SDC carries the first round's port budgets (`req_*` 600, `rsp_*` 460, `miss_ready` 480, miss
  outputs 680, fill inputs 390 and `scan_out[1:7]` 720 ps). `make handoff` measures them against the routed
  top with the extracted wires of both levels, setup at SS and hold at SS and FF (`doc/budgets.rst`).

RTL freeze: commit 7953224 (the top's return and fill registers gated per 32-bit slice). After it, an RTL
change needs a reason from a report, a review row or a failing test. The changes since are the bank's
compare stage (commit d59c372, `runs/bank_merge_stage.rst`) and the allocation rule under a reservation
(commit 265c451, design review rows R21 and R22, `runs/release_1_1_allocation.rst`).

The table gives the figures of the release run, commit 441c176 (`runs/release_1_0.rst`). Its layouts are
the same as those of the earlier run of record (`runs/top_eco_second_pass.rst`), which make had continued
over several commits.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4 line reads per cycle | 4.000 on the workload; 1.90 with eight ports at full rate on cached lines (3.196 on the main branch, whose bank allocates under a reservation) | bench `+test=workload` in the bank's sign-off run, release run; `+test=full_rate` in the bank's sign-off run of commit 894649f |
| Hit latency, banks 0 to 3 | at most 10, equal in all banks | 9, 9, 9, 9 | same run |
| Bank setup slack, routed, sign-off | not negative | +22.8 ps at SS, +135.0 ps at TT, +174.6 ps at FF | `signoff run --record` on the bank in `make signoff`, release run (same figures as run J) |
| Bank hold slack, routed, sign-off | not negative | +2.2 ps at FF, both modes | same run |
| Flow's last report against sign-off, bank | within 10 ps at SS and FF | setup +22.8 against +22.8 ps; hold +2.2 against +2.2 ps | `make bank-final` report and the sign-off run above |
| Bank clock-pin slew, TT | at most 60 ps | 17.7 ps | same run |
| Bank port registers from the mean arrival | at most 47 ps | 24.3 ps at SS | same run |
| Bank hold cells | a few hundred | 612 in the tree stage, 15 at the global route, 4 in the ECO | bank stages of the release run, as in run J (`runs/bank_closure.rst`) |
| Bank routed, DRC and LVS | no violation | router 0, ECO route 0; sign-off's routing, drc and lvs pass | release run |
| Bank static IR drop | at most 1% (the bank's share of 3%) | 0.65% | release run |
| Bank power on the workload | (recorded) | 38.4 mW | release run |
| Bank outline | die at most 20,700 um2 | 20,594 um2 (166.536 x 123.660 um) | release run |
| Top outline | die at most 108,000 um2, width over height 1.29 to 1.31 | 107,289 um2, 1.300 (373.464 x 287.280 um) | `signoff run --record` on the top GDS, release run |
| Top global route | no overflow | 0 after the tree, and after the repair | `make top-global-route` in the release build |
| Top setup and hold, routed, sign-off | not negative | setup +0.98 ps at SS (`l2_req_ready` to `stage_valid`), +103.7 ps TT, +165.4 ps FF; hold +5.0 ps at FF, +11.6 ps at TT, +19.1 ps at SS (commit 0824f26 -1.9 ps and +4.5 ps) | top sign-off, release run |
| Flow's last report against sign-off, top | within 10 ps at SS and FF | setup +2.5 against +0.98 ps; hold +5.4 against +5.0 ps | `make top-final` report and the sign-off run above |
| Top port registers from the mean, clock-pin slew | clk 47 ps, ring_clk 250 ps, slew at most 60 ps | clk 42.6 ps and ring_clk 59.0 ps at SS, clock-pin slew 22.6 ps | same run |
| Top routed, DRC and LVS | no violation | router 0, 0 shorts and 0 opens in the trace, drc passes | same run |
| Top slews | at most 320 ps | none over; worst 319.0 ps at SS (commit 0824f26: 4, 15 and 24 pins over at SS, TT and FF) | same run |
| Top static IR drop | at most 2% | 1.89% (VSS), 1.16% (VDD) | same run |
| Top power on the workload | (recorded) | 248.35 mW with each bank at 38.41 mW | same run |
| Flat timing, both levels with extracted parasitics | not negative, both modes, SS and FF | func SS setup +9.7 ps, hold +19.1 ps; func FF +164.7 ps, hold +4.1 ps; scan_shift +664.2 / +19.1 ps at SS and +808.9 / +2.5 ps at FF | `make flat-timing` in `make signoff`, release run |
| Hand-off views | built and read back | `make handoff` built every view of both levels with its manifest; `make handoff-check` passed (setup +1.0 ps and hold +19.1 ps at SS on the top's own views, as in sign-off; LEF outlines, supply pins and 3,468 and 1,657 pins match) | release run |
| Top cells | about 18,000 | 31,405 at placement, 37,108 routed | release run |
| Total cells | about 122,000 | 147,400 routed (4 x 27,573 + 37,108); 109,557 logic cells by sign-off's count | the rows above and the top sign-off |
| Channels between banks | at most 12 um | 11.892 um | `make check-targets-top`, release run |
| Bank cells, routed | about 26,000 | 25,905 at placement, 27,573 routed | release run |
| SLVT share | at most 35% | bank 4.9%, top 1.5% | `make check-targets-bank`, `check-targets-top`, release run |
| Mutants | 85% of 30, 70% of 20 more | bank 30 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | sign-off runs of the release run |
| Coverage | 90% of lines and branches | 100% and 100% | same runs |
| Release bars | `signoff run --release` on each level, nothing open | SIGNOFF PASS: bank 29 checks, top 30 checks | release run |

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
12 min 48 s at commit d6e59d2 (release 1.0), 9 min 54 s at commit a83d02a on a newer build machine, and
11 min 21 s at commit 8f74fd4 beside an ECO route at low priority, 19 min 58 s at commit d4b9978
beside the top's detailed route, 23 min 33 s at commit dcbf8eb at low priority beside the top's
detailed route, 14 min 37 s at commit 133e7cd on a 15-core build machine beside the bank's build, and
10 min 9 s at commit 616ccc6 on that machine with nothing else running, 15 min 33 s at commit 0999fbb
beside a sign-off run of the top, and 17 min 27 s at commit adaba3e on a 15-core build machine at 2.0 GHz
beside the bank's build.

`make signoff` builds every level from the RTL to GDS, runs the sign-off command on both, and then the
project's own checks: `check-targets-bank` and `check-targets-top` (starting utilization, channel widths, SLVT
share, clock slew where an SDC limits it), `flat-timing` (both levels flat in OpenSTA with each level's
extracted parasitics, setup and hold at the slow and fast corners in both modes), `scan-sim-bank`,
`scan-sim-top` and `xprop`. It takes hours and fails where a step fails; the misses stand in
`signoff/pending`. With `SIGNOFF_FLAGS=--record` both sign-off runs write their figures to `runs/signoff.csv`.

Other targets:

| Target | What it does |
|---|---|
| `make lint` | Verilator lint of the whole RTL |
| `make model` | both Murphi models (needs Debian's `rumur`, 4 to 7 minutes on four threads; outside the landing checks) |
| `make bank-place`, `bank-cts`, `bank-route`, `bank-final`, `bank-gds` | the bank stage by stage; each stage reruns only when the content of its inputs changes |
| `make bank-views` | the bank's abstract LEF and one Liberty view a corner, each written in a session of its own |
| `make top-place`, `top-cts`, `top-route`, `top-gds` | the top stage by stage, on the bank's views |
| `make bank-eco`, `top-eco` | the first ECO pass: repair at SS, TT and FF on the routed database's extracted parasitics, then a detailed route of the changed nets |
| `make top-eco-2` | the top's second ECO pass: repair at SS, TT and FF on the first pass's routed database and its extracted parasitics, then a detailed route again |
| `make top-eco-3` | the top's third ECO pass: slew alone, where it is over the limit on the second pass's routed database, then a detailed route of the changed nets |
| `make top-eco-4` | the top's fourth ECO pass on the third pass's routed database: chains of buffers in the channel that feed a line over a bank move onto the spine's edge, a repeater on long two-pin nets of slow paths, faster hold cells on slow paths, and the cells that pull routes onto a bank's edge move to the spine's side, with M5 and M7 closed beside the banks for its route |
| `make bank-trial-route`, `top-trial-route` | a global route of the placed level before its clock tree, to judge a floorplan |
| `make handoff`, `handoff-check` | the hand-off views of both levels with a manifest and the bank's budget table (setup at SS, hold at SS and FF), and a fresh session that reads and times them |
| `make scan-sim-bank`, `scan-sim-top` | shifts a pattern through every scan chain of the final (or, with `SCAN_STAGE=3_place`, placed) netlist |
| `make xprop` | the four-state simulation alone |

## Tools

OpenROAD, Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, as installed on the build machine. The project's sign-off is the
machine's `signoff` command, configured in `signoff/`; only its SIGNOFF PASS counts as signed off.

## Open

- Release 1.1 is not signed off (section Status). A full `make signoff` takes about 6 h 30 min on a
  15-core build machine at 2.0 GHz, so its build folder must be kept until the top's sign-off, flat timing
  and the hand-off have run on it.
- Lines over a bank: the crossing moves of the global route stage and the first ECO pass take lone
  buffers only. Chains of buffers that a later repair leaves in the channel are moved once, by the fourth
  ECO pass.
- Bank 2 takes its longest pin line in the tree stage and runs 38 to 42 ps after the top's mean at SS on the
  extracted wires. The first ECO pass puts hold cells in front of its inputs for flat timing (FLW-0128)
  rather than shortening the line.
- Bank hold at FF is +1.4 ps in sign-off (a scan hop behind the leaf that took a moved register), below the
  6 ps that the bank keeps for flat timing.
- The pipeline model took 410 s on four threads beside layout runs, over its five minutes (235 s with
  less load).
- Bank port budgets, hold side: on the reworked tree's routed top the returns need the bank to hold them
  past its mean arrival (earliest outside delay -75.8 ps at SS, -60.8 ps at FF), and the fill and scan
  inputs less. Most of the figure is on-chip variation on the top's 390 ps clock path, which a hold check
  takes late at the return register and early at the bank. The budgets that the rule gives from that top
  (`rsp_*` 500 / -100 ps, `scan_out[1:7]` 800 ps and seven more) leave a bank built on them at -82.1 ps
  setup and -30.2 ps hold, so the SDC keeps the first round's budgets (`doc/budgets.rst`, section Fourth
  measurement). The rule itself needs rework: two of its figures come from paths that the top's ECO
  repairs after the measurement.
- The south banks' return bits cross a north bank unrepeated on M7, close to the slew limit at their north
  end: an earlier build of the main branch read 322.5 ps there against 320 ps, and sign-off's slew check
  passes on the top of commit a2cbdce.
- Two mutants survive at the top and have no better test: 24 (bit 40 of the tag word inverted at the tag
  SRAM's write data, a spare bit that nothing reads) and 101 (bank 2's merge decision register without its
  reset, which lasts one cycle inside a reset of at least 32 cycles, while everything it drives is still in
  reset). A bench was built against sign-off's mutated netlist with a digest of every top output at every
  `clk` and `ring_clk` edge: in all 12 of sign-off's runs the digest with either mutant equals the design's,
  while mutants 0, 100 and 102 change it. A check inside the design would see both, but sign-off's design
  check bars a bench that reaches inside the design, and its mutant netlist is flattened. Both mutant bars
  pass with them (29 of 30 and 19 of 20).
