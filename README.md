<!-- ======================================================================= -->
<!-- README.md : TXEQ transmit equalizer, status and build                  -->
<!-- ======================================================================= -->

# TXEQ

TXEQ is a 16-chain transmit equalizer with least-squares tap update for a
massive-MIMO radio unit, built in ASAP7 for `dfe_clk` at 983.04 MHz at the
slow corner (SS, 0.63 V, 100 C). Four hardened lane partitions (`txeq_lane`)
each carry four interleaved chains through a four-tap complex FIR, capture
512-sample windows of one chain into two 256x64 SRAMs and correlate its
observation return over 32 lags. The top level (`txeq_top`) accumulates
each chain's normal equations in block floating point, solves them by a
square-root-free Cholesky factorization, keeps the taps in a 128x64 store and
gives register access over AHB-Lite. Revision B (1,013.76 MHz) is to be
reached later by timing ECO on revision A's routed databases.

![Routed top level with the four lanes merged, wiring on M2 to M7](doc/images/txeq_top_route.png)

The picture shows the routed top of run 012d, drawn from its GDS with the
four lanes merged in by `make LEVEL=txeq_top route-picture` (M7 straps in
brown over the whole L, the notch at the northeast is ceded). The samples
out of `u_lane1` and `u_lane2` run east on M6 (purple) in the margin below
the lane row, those of `u_lane0` in the margin above it. The lane of run
012a (the same layout as run 005d) is below.

![Routed lane partition, wiring on M2 to M6](doc/images/txeq_lane_route.png)

The picture shows the routed lane of run 005d (M2 blue, M3 green, M4
orange, M5 red, M6 purple; the two capture SRAMs are the empty block at the
top centre), drawn from its GDS by `make LEVEL=txeq_lane route-picture`.
The placed lane and top are in `doc/images/txeq_lane_place.png` and
`doc/images/txeq_top_place.png`.

## Status

Both levels of revision A are signed off as levels, on the flow of commit
97e6c9c; flat timing across the levels and the lane's utilization band are
not met. The figures below come from runs 012a, 012c and 012d
(`runs/012-lane-view-slew.rst`).

`make signoff THREADS=8` was run in a clean clone of commit a4fd772 (run
012a). It rebuilt the lane to GDS and its views in 29 minutes, with the
same layout and figures as run 005d, and the lane's sign-off ended
`SIGNOFF PASS txeq_lane: 27 passed` (12 minutes at `-j 8`). Its lock check
was not applicable in that clone, which had no locked limits beside it;
`signoff run signoff/txeq_lane.toml --only lock` passed on the same files
afterwards. The top's routing stage then stopped with one global route
overflow, so that run did not finish. Commit 5b7c7e6 reserves less of
each layer for the global route, and the top was built on from 012a's
tree database by make, stage by stage (run 012c, then run 012d for the
third repair round of commit 97e6c9c). Those commits leave the stages up
to the tree unchanged, and the first two repair rounds run the same code
without `LANE_CLOCK_DELAY`, so a clean run of 97e6c9c is expected to give
the same databases; that is not shown until `make signoff` runs from a
clean checkout to its end, and its run time is not known.

The top (run 012d): setup +6.0 ps at SS, +132.2 TT, +199.8 FF and hold
+15.6 ps SS, +10.0 TT, +6.0 FF in its final report, no overflow and no
router violation. `signoff run signoff/txeq_top.toml -j 12 --record` on it,
at commit 97e6c9c, ended `SIGNOFF PASS txeq_top: 29 passed` (not
applicable: frozen, antenna, rebuilt, faults, record; figures in
`runs/signoff.csv`). Its worst paths are `obs_data[19]` into `u_lane0`
(+6.0 ps) and `u_lane0` to `dout_data[6]` (+11.5 ps): the clock of
`u_lane0` now sits between its inputs and its outputs, and what limits
both is the lead of the lanes' clocks against the register that the port
budgets count from.

Since commit a4fd772 the lane's timing views limit the slew at each data
input to 60 ps and give its setup at that slew (run 012). The earlier
views had no limit and gave setup at an ideal edge, so the top of run
011c, signed off on them, drove lane pins at up to 1.2 ns of slew, and
flat timing missed by 38.9 ps where the top's own timing passed. The top
is now repaired and signed off against the limit (one pin over it failed
sign-off in run 012c). Against run 011c that cost 57 ps of setup at SS
after two repair rounds (+26.2 to -30.8 ps); a third round that delays the
clocks of `u_lane0` and `u_lane3` by two buffers each brought it to +6.0
ps.

The project's own checks on 012d, each as `make signoff` runs it: scan-sim
of the lane (8 chains) and xcheck (run 012a), targets of the top (SLVT
1.9%, channels at most 11.2 um, port
registers 9.9 ps from their mean at SS and 5.1 ps at FF), feed-points,
pin-check of both levels (the top's 489 pins as in `doc/pins/txeq_top.pins`)
and the IR sum (2.399% on VDD, 2.405% on VSS, limit 3%) pass. The lane's
targets fail on utilization alone (54.31%, band 52 +- 2; three attempts in
`runs/013-lane-utilization.rst`). Flat timing fails in functional mode at
SS (setup -38.7 ps, TNS -82.7 ps, all five worst paths from top inputs into
lane registers) and on the port registers across the levels, 67.6 ps from
their mean at SS and 53.3 ps at FF (limit 30). The cause is the lanes'
clock lead: the port budgets count from the register nearest the mean
clock arrival, which flat is a lane register (632.5 ps at SS) and in the
top's own timing a top register (594.6 ps). Hold and shift mode pass
across the levels. The top's scan shift through its 9 chains passes on
012d (`SCAN PASS txeq_top: 9 chains, 2930 shift cycles`).

Revision B was built again on these databases, and its top misses by
15.4 ps. The lane's ECO round on 012a's lane found no failing path at
986.43 ps, so its revision B is revision A's database unchanged, and its
sign-off ended `SIGNOFF OPEN txeq_lane_revb: 27 passed; open: frozen, goals`
on the tool row (`signoff/pending`). The top's round 1 on 012d (`make
LEVEL=txeq_top revb-signoff` at 97e6c9c, 8 threads, 46 minutes, most of it
in detailed routing) started from 17 failing endpoints (-24.8 ps at SS)
and touched 140 instances (0.30%, SLVT 2.05%). It left one:
`u_lane0` to `dout_data[6]` at -15.4 ps, the path that revision A's third
round took time from when it delayed `u_lane0`'s clock. Its sign-off run
ended `SIGNOFF FAIL txeq_top_revb (not signed off): 28 passed; failed:
slack, levels`, with touched 0.37% and every check but those two passing.
levels failed because the lane's revision B run lay in another build
folder than the top's in the work trees that built them ("no run of its own has
judged this GDS"), and its power figure counts no lane for the same
reason, so `runs/signoff.csv` keeps the revision B rows of run 011d. A
second round was not run. The
earlier revision B on run 011c, which met 986.43 ps with 45 Vt swaps, is
in `runs/011-top-closure.rst`.

The RTL is frozen at commit 231b115. Its last changes were the lane's abort
command, the engine's time-out for a lost observation return (review row
R15) and the top's lane commands registered at their source, each named in
its commit. A later change needs a reason from a report, a review or a
failing test.

The table gives each target of the specification against what was measured,
with the run that measured it. Figures marked sign-off come from `signoff`
on the committed SDC. Figures that rest on the SRAMs' typical-only Liberty
views (power, IR drop, SRAM paths) are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle per lane | 1.0 | bench, lane and top sign-off runs |
| Latency, din to dout | at most 10 cycles, equal for every chain | 9, spread 0 | bench, lane and top sign-off runs |
| Update time of a chain | at most 6,000 cycles | 4,096 (revision B traffic 4,224) | bench, workload and revb runs |
| Taps per chain | 4 to 6, lane nearest 26,000 cells | 4 | runs/001-first-synthesis.rst |
| Cells, lane / top / whole | about 26,000 / 18,000 / 122,000 | 31,038 / 41,470 / 165,622 synthesized | specification, section 9.5; top as synthesized since run 010 |
| Lane setup, sign-off | 1,017.25 ps at SS, every corner | +127.6 ps SS, +216.8 TT, +258.3 FF | lane sign-off run, run 005d and again 012a |
| Lane hold, sign-off | every corner | +24.5 ps SS, +14.5 TT, +6.6 FF | lane sign-off run, run 005d and again 012a |
| Lane endpoints under +30.8 ps at SS (revision B) | fixable by ECO in 3% of instances | 0 | run 005d |
| Lane clock skew at the flops, SS | at most 50 ps (project's aim) | 41.3 ps | run 005d |
| Lane die | at most 11,500 um2 | 11,482 um2 (115.56 x 99.36 um) | lane sign-off run, goals |
| Lane utilization | 52% | 51.8% placed, 54.31% routed | runs 005d and 012a, `make targets` (miss, three attempts in run 013) |
| Lane IR drop | 1.0% of the 3% per rail | 0.89% VDD, 0.87% VSS, fed at the top's M7 crossings | lane sign-off run, run 007 |
| Lane routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass | lane sign-off run |
| SLVT share | at most 28% of cells | 0% in the lane, 1.9% in the top (877 of 45,967, run 012d) | lane sign-off run, `make targets` |
| Lane coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% / 100%; 28 of 30, 18 of 20 | lane sign-off run |
| Top coverage and mutants | as above | pass | top sign-off run, run 012d |
| Top setup, sign-off | 1,017.25 ps at SS, every corner | +6.0 ps SS (`obs_data[19]` into `u_lane0`), +132.2 TT, +199.8 FF | top sign-off run and final report, run 012d |
| Top hold, sign-off | every corner | +15.6 ps SS, +10.0 TT, +6.0 FF | top sign-off run and final report, run 012d |
| Top slew | at most 320 ps, 60 ps at the lanes' data pins | 0 pins over, worst 59.99 ps at `u_lane0/cap_rd_addr[1]` (SS) | top sign-off run, run 012d |
| Top port skew, dfe_clk / hclk, SS | at most 50.9 / 200 ps | 19.7 / 1.5 ps | top sign-off run, run 012d |
| Top IR drop | 2.0% of the 3% per rail | 1.51% VDD, 1.53% VSS, worst over the lanes; sum with the lane 2.399% / 2.405% | top sign-off run and `make ir-sum`, run 012d |
| Top routing, DRC, LVS | clean | 0 overflow, 0 router violations; DRC (258 rules) and LVS pass | top sign-off run, run 012d |
| Top power | estimate | 135.9 mW at the workload (TT), each lane counted with the 27.5 mW of its own run | top sign-off run, run 012d |
| Outline | L in a 2:1 box, at most 96,200 um2 | 438.48 x 219.24 um box, 96,132 um2 | top sign-off run, goals |
| Flat timing across the levels | each lane copy, func and shift, SS and FF | func SS setup -38.7 ps, port registers 67.6 ps (SS) and 53.3 ps (FF) from their mean (limit 30): misses; hold and shift mode pass | `make flat-timing`, run 012d |
| Revision B | 1,013.76 MHz by ECO, at most 3% of instances | lane: no path fails at 986.43 ps (OPEN on a tool row); top: -15.4 ps at SS after round 1 on 012d, 140 instances touched (0.30%), one endpoint (miss) | runs/012-lane-view-slew.rst, revision B sign-off runs |

The items that are not met are listed in `signoff/pending`: the lane's
utilization band of the targets script, missed by 0.31 points because the
tree, hold repair and repair after placement add 2.5 points (three
attempts in run 013), flat timing across the levels (above), and the
revision B checks that an unchanged lane cannot feed. `make signoff` from
a clean checkout has run only up to the top's routing stage (run 012a,
above); the rest was run stage by stage on its databases. `make ci` passes
(6 steps, see below).

## Documents

The specification and its companions are in `doc/` (reStructuredText):

| Document | Content |
|---|---|
| doc/specification.rst | the design, timing, clocks, resets, floorplan and power |
| doc/interface.rst | ports, register map and word formats |
| doc/solver.rst | the solver's number formats and algorithm |
| doc/verification.rst | the testbench runs and what each covers |
| doc/checks.rst | the project's own checks |
| doc/design_review.rst | faults found in the plan, fixes and the covering tests |
| doc/integration.rst | notes for chip integration |

Run records are in `runs/`, with their table in `runs/runs.rst`.

## Build and test

The project needs the installed tools of the `chip` machine (Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3), the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, and
the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS`
from `signoff` is signed off.

The test command is

    make ci

`.ci/run` calls it. It runs, in two groups side by side:

- `signoff run --only lock,design,bench,mutants,coverage` on
  `signoff/txeq_lane.toml` and `signoff/txeq_top.toml`;
- the lane's flow from synthesis through placement (`make LEVEL=txeq_lane place`),
  which stops on an unconstrained endpoint, a constraint that matches nothing,
  an illegal macro or an unconnected supply;
- `signoff run --early` on the placed lane and on the top's synthesized netlist;
- `scripts/check_floorplan.tcl` on the placed lane (utilization, keep-outs,
  pin sides, macro orientation, scan chains, routing layers).

It ends with a line `N passed, N failed`. A clean clone with an empty HOME
took 15 min 48 s on 15 cores with other runs beside it (commit ba038d1, 6
passed, 0 failed), and 12 min 12 s at commit a4fd772.

`make signoff THREADS=N` rebuilds both levels from a clean checkout to GDS
(the lane, its views from the routed database, then the top on those
views), runs a whole `signoff run --record` of the lane and then of the
top, and then the project's own checks (section 7 of `doc/checks.rst`). It
has not yet run to its end from a clean checkout, so its run time is not
known. The parts took: the lane 29 minutes to GDS and views at 8 threads
and 12 minutes of sign-off at `-j 8` (run 012a); the top 23 minutes from
synthesis to the tree at 8 threads (012a), 38 minutes of routing and 53
minutes for two repair rounds, the finish and the GDS at 8 threads (012c),
37 minutes for the third round, the finish and the GDS at 6 threads
(012d), and 21 minutes of sign-off at `-j 12` (012d).

Other targets, each with `LEVEL=txeq_lane` or `LEVEL=txeq_top`: the stages
`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `postroute` (the top
only: timing repair on its extracted routes), `finish`, `gds` and `abstract`
(LEF and one Liberty view per corner, each from a session with one corner),
`check`, `route-picture`, `handoff` (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC of a routed level under `build/handoff/`), the
revision B stages of `flow/eco.mk`, and the project's own checks `xcheck`
(four-state reset simulation in Icarus), `targets`, `scan-sim`,
`flat-timing`, `feed-points`, `ir-sum`, `pin-check` and `eco-targets`, each
with a `-bad` twin that shows it failing on a bad input. `make bench` runs
the testbench outside `signoff`. `THREADS` (8 by default) sets every tool's
thread count, since runs repeat exactly only at a fixed count.
