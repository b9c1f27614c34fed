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

The picture shows the routed top of run 011c, drawn from its GDS with the
four lanes merged in by `make LEVEL=txeq_top route-picture` (M7 straps in
brown over the whole L, the notch at the northeast is ceded). The samples
out of `u_lane1` and `u_lane2` run east on M6 (purple) in the margin below
the lane row, those of `u_lane0` in the margin above it. The lane of run
005d is below.

![Routed lane partition, wiring on M2 to M6](doc/images/txeq_lane_route.png)

The picture shows the routed lane of run 005d (M2 blue, M3 green, M4
orange, M5 red, M6 purple; the two capture SRAMs are the empty block at the
top centre), drawn from its GDS by `make LEVEL=txeq_lane route-picture`.
The placed lane and top are in `doc/images/txeq_lane_place.png` and
`doc/images/txeq_top_place.png`.

## Status

Revision A of the lane partition is signed off: a whole `signoff run
signoff/txeq_lane.toml` on the routed lane of run 005d ended `SIGNOFF PASS
txeq_lane: 28 passed` (sources at commit 3cd4296, 22 min 29 s at `-j 4`,
figures in `runs/signoff.csv`).

The top level as the committed flow builds it is run 011c (flow at commit
f1e00a2, 8 threads): setup +26.2 ps at SS, +142.3 TT, +203.6 FF and hold
+18.2 ps SS, +10.3 TT, +4.5 FF in its final report, no overflow and no
router violation. A whole `signoff run signoff/txeq_top.toml -j 8 --record`
on it, at commit c6a1d01, ended `SIGNOFF PASS txeq_top: 29 passed` (22 min
7 s; not applicable: frozen, antenna, rebuilt, faults, record; figures in
`runs/signoff.csv`). The top is signed off as a level, and the checks
across the levels are not yet all met (below). It is the first top since
the first routed one (run 009a, `SIGNOFF FAIL`, 22 passed) to be judged
whole. The fixes between them are recorded in `runs/009-top-routed.rst`,
`runs/010-top-register-names.rst` and `runs/011-top-closure.rst`: names
kept through synthesis, a grid of their own for the covariance banks, port
bands and repeaters for the samples out, the reset synchronizer among the
top's registers and port registers balanced by the tree stage, and two
repair rounds on the extracted routes with repeaters along the routes that
run round the lanes.

The project's own checks on 011c: targets (port registers 9.0 ps from the
mean at SS, 5.7 ps at FF), pin-check (with the pin order file written again
from 011c, since pins follow placement within their bands), scan-sim (9
chains), xcheck and feed-points pass, and the IR sum of both levels is
2.399% on VDD and 2.405% on VSS (limit 3%). Flat timing across the levels
fails (`signoff/pending`): five `din` inputs of `u_lane3` miss setup at SS
by up to 38.9 ps, though the top's own timing on the lane's views passes
them, and the port registers across the levels lie 48.6 ps from their mean
at SS (limit 30), since the tree clocks the lanes' flops 40 ps ahead of the
top's on purpose. Hold passes across the levels at SS and FF, and shift
mode passes.

Revision B is under way. The lane's ECO round finds no failing path at
986.43 ps, so revision B's lane is revision A's database unchanged, with
setup +96.8 ps at SS in its own sign-off run (`runs/signoff.csv`). The
checks that an unchanged database cannot feed are listed in
`signoff/pending`. The tool row was run again with `signoff` 1.6d and still
stops the same way, so the lane's revision B ends `SIGNOFF OPEN`. The top's
round on 011c (`make LEVEL=txeq_top eco`, 6 min 46 s) met 986.43 ps with 45
Vt swaps, 0.10% of the instances (setup +7.0 ps at SS, hold +4.5 ps at FF),
and `make LEVEL=txeq_top eco-targets` passes. A whole `signoff run
signoff/txeq_top_revb.toml -j 8 --record` on it ended `SIGNOFF OPEN
txeq_top_revb: 29 passed; open: levels` (22 min 26 s), open only because the
lane's revision B run is OPEN. `make LEVEL=txeq_top handoff` built the 11
views of revision A from 011c and passed its check. The hand-off of
revision B has not been run.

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
| Lane setup, sign-off | 1,017.25 ps at SS, every corner | +127.6 ps SS, +216.8 TT, +258.3 FF | lane sign-off run, run 005d |
| Lane hold, sign-off | every corner | +24.5 ps SS, +14.5 TT, +6.6 FF | lane sign-off run, run 005d |
| Lane endpoints under +30.8 ps at SS (revision B) | fixable by ECO in 3% of instances | 0 | run 005d |
| Lane clock skew at the flops, SS | at most 50 ps (project's aim) | 41.3 ps | run 005d |
| Lane die | at most 11,500 um2 | 11,482 um2 (115.56 x 99.36 um) | lane sign-off run, goals |
| Lane utilization | 52% | 51.8% placed, 54.31% routed | run 005d, `make targets` (miss, see below) |
| Lane IR drop | 1.0% of the 3% per rail | 0.89% VDD, 0.87% VSS, fed at the top's M7 crossings | lane sign-off run, run 007 |
| Lane routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass | lane sign-off run |
| SLVT share | at most 28% of cells | 0% in the lane, 1.3% in the top (run 011c) | lane sign-off run, `make targets` |
| Lane coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% / 100%; 28 of 30, 18 of 20 | lane sign-off run |
| Top coverage and mutants | as above | pass; 27 of 30 and 17 of 20 caught | top sign-off run, run 011c |
| Top setup, sign-off | 1,017.25 ps at SS, every corner | +26.2 ps SS (`din_data[96]` into `u_lane3`), +142.3 TT, +203.6 FF | top sign-off run and final report, run 011c |
| Top hold, sign-off | every corner | +18.2 ps SS, +10.3 TT, +4.5 FF | top sign-off run and final report, run 011c |
| Top slew | at most 320 ps | 0 pins over, worst 300.3 ps at SS | top sign-off run, run 011c |
| Top port skew, dfe_clk / hclk, SS | at most 50.9 / 200 ps | 22.4 / 1.1 ps | top sign-off run, run 011c |
| Top IR drop | 2.0% of the 3% per rail | 1.51% VDD, 1.53% VSS, worst over the lanes; sum with the lane 2.399% / 2.405% | top sign-off run and `make ir-sum`, run 011c |
| Top routing, DRC, LVS | clean | 0 overflow, 0 router violations; DRC (258 rules) and LVS pass | top sign-off run, run 011c |
| Top power | estimate | 135.5 mW at the workload (TT), each lane counted with the 27.5 mW of its own run | top sign-off run, run 011c |
| Outline | L in a 2:1 box, at most 96,200 um2 | 438.48 x 219.24 um box, 96,132 um2 | top sign-off run, goals |
| Revision B | 1,013.76 MHz by ECO, at most 3% of instances | lane: no path fails at 986.43 ps (OPEN on a tool row); top: +7.0 ps at SS with 45 Vt swaps (0.10%), sign-off OPEN on the lane's level only | runs/008-revb-eco-lane.rst, runs/011-top-closure.rst, revision B sign-off runs |

The items that are not met are listed in `signoff/pending`: the lane's
utilization band of the targets script, missed by 0.31 points because hold
repair after placement adds 1,541 buffers, flat timing across the levels
(above), and the revision B checks that an unchanged lane cannot feed.
`make signoff` from a clean checkout has not been run; its parts were run
one by one on run 011c as listed above. `make ci` passes (6 steps, see
below).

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

It ends with a line `N passed, N failed`. A clean clone took 10 min 40 s on 15
cores (commit 7ee45d1, 6 passed, 0 failed).

`make signoff THREADS=N` rebuilds both levels from a clean checkout to GDS
(the lane, its views from the routed database, then the top on those
views), runs a whole `signoff run --record` of the lane and then of the
top, and then the project's own checks (section 7 of `doc/checks.rst`). It
has not yet been run from a clean checkout, so its run time is not known.
The parts took, at 8 threads: the lane about 35 minutes to GDS (run 005c,
6 threads) and 22 minutes of sign-off at `-j 4`; the top 46 minutes of
routing alone (run 009a) and 46 minutes of sign-off at `-j 4`.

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
