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

The picture shows the routed top of run 014b, drawn from its GDS with the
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

Revision A is not signed off from a clean checkout. `make signoff
THREADS=8` ran from a clean clone of commit 372ac99 (run 014,
`runs/014-clean-signoff.rst`). The lane ended `SIGNOFF PASS txeq_lane: 28
passed`, with the same layout as runs 005d and 012a. The top ended
`SIGNOFF FAIL txeq_top (not signed off): 28 passed; failed: slack`, on one
endpoint: `obs_data[19]` into `u_lane0` at -3.1 ps at SS. Every other check
of the top passed. Of the own checks in that run, xcheck, the scan shift
of both levels (8 and 9 chains), the targets of the top (SLVT 1.8%, port
registers 9.2 ps from their mean at SS), feed-points, the IR sum (2.399%
on VDD, 2.405% on VSS) and the pin order of both levels pass. The lane's
targets fail on utilization alone (54.31%), and flat timing fails (func SS
-46.3 ps, port registers 80.5 ps from their mean at SS and 64.2 ps at FF,
limit 30).

The top of run 012d, which passed sign-off (`SIGNOFF PASS txeq_top: 29
passed`), was built by make on run 012a's tree. The
committed flow no longer gives that layout: commit 5b7c7e6 lowered the
global route's reserve, which the placement stage reads too, so the
placement changed. A fourth repair round (run 014a) made the miss worse
(-16.0 ps) and was reverted. It showed the cause: each round's
`repair_design` put one more long-wire buffer on the `obs_data[19]` input,
and `repair_timing` then timed those nets on placement estimates and read
the path as passing. Commit 0d1bbcd stops the long-wire buffering of
routed nets in the repair rounds. With it, the third round run again on
run 014's second round (run 014b) ends at +4.5 ps at SS in the final
report (hold +5.8 ps at FF), and its sign-off ended `SIGNOFF PASS
txeq_top: 29 passed` (setup +4.5 ps, hold +5.8 ps; its figures are in
`runs/signoff.csv`). A clean `make signoff` of that commit has not been
run, and the change applies to the first two rounds too.

Flat timing across the levels fails, and it cannot pass on this floorplan
by clock placement alone. The port registers of each lane span 29 ps, so
the flat limit of 30 ps about the mean leaves at most 31 ps between the
lanes' clock pins. The top's own setup needs `u_lane3` (whose `din` comes
from the west edge) at least 35.8 ps after `u_lane1` (whose samples out go
to the east edge). Three attempts are recorded in runs 011c, 012b and
012d; the bound is in run 014, section 3. The lane's utilization band is
missed by 0.31 points after three attempts (run 013). Both items are in
`signoff/pending`.

Revision B is closed at the top on run 012d's databases (run 015,
`runs/015-revb-sizing.rst`). The ECO round now sizes and buffers whenever
the Vt swaps leave a path short of the setup margin. Round 1 touched 144
instances (0.31%, SLVT 2.05%) and reached +6.8 ps at SS at 986.43 ps, and
round 2 found nothing to do. Its sign-off ended `SIGNOFF OPEN
txeq_top_revb (not signed off): 29 passed; open: levels`. The only open
item is carried up from the lane, whose revision B is revision A's
database unchanged. That lane stays `SIGNOFF OPEN txeq_lane_revb: 27
passed; open: frozen, goals` on the `tool:` row of `signoff/pending`
(signoff 1.6d, tried again). Flat timing of revision B (`make
flat-timing-revb`) fails as revision A's does (func SS -31.6 ps, port
registers 67.6 / 53.3 ps from their mean), and shift mode passes.
Revision B was not built again on run 014's databases, and its hand-off
views were last made at commit 423595c on run 011d. Revision A's hand-off
views (`make handoff`, 11 views a level, pin order checked) were made on
run 014's lane and run 014b's top at commit 3044cbe.

`make signoff` now also builds and judges revision B. It runs the lane's
sign-off, checks and revision B beside the top's build, and the top's
checks beside its revision B (commit 8b9bb0a). That sequence has not run
whole. Release 1.0 is not named. It waits for a clean `make signoff` in
which the top passes.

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
| Lane setup, sign-off | 1,017.25 ps at SS, every corner | +127.6 ps SS, +216.8 TT, +258.3 FF | lane sign-off run, runs 005d, 012a and 014 |
| Lane hold, sign-off | every corner | +24.5 ps SS, +14.5 TT, +6.6 FF | lane sign-off run, runs 005d, 012a and 014 |
| Lane endpoints under +30.8 ps at SS (revision B) | fixable by ECO in 3% of instances | 0 | run 005d |
| Lane clock skew at the flops, SS | at most 50 ps (project's aim) | 41.3 ps | run 005d |
| Lane die | at most 11,500 um2 | 11,482 um2 (115.56 x 99.36 um) | lane sign-off run, goals |
| Lane utilization | 52% | 51.8% placed, 54.31% routed | runs 005d and 012a, `make targets` (miss, three attempts in run 013) |
| Lane IR drop | 1.0% of the 3% per rail | 0.89% VDD, 0.87% VSS, fed at the top's M7 crossings | lane sign-off run, run 007 |
| Lane routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass | lane sign-off run |
| SLVT share | at most 28% of cells | 0% in the lane, 1.8% in the top (838 of 46,018, run 014) | lane sign-off run, `make targets` |
| Lane coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 100% / 100%; 28 of 30, 18 of 20 | lane sign-off run |
| Top coverage and mutants | as above | pass | top sign-off run, run 014 |
| Top setup, sign-off | 1,017.25 ps at SS, every corner | -3.1 ps SS (`obs_data[19]` into `u_lane0`, miss), +126.0 TT, +201.7 FF in the clean run; +4.5 SS, +139.0 TT, +205.9 FF with the third round run again at 0d1bbcd | top sign-off run and final report, runs 014 (372ac99) and 014b |
| Top hold, sign-off | every corner | +16.2 ps SS, +10.5 TT, +5.7 FF | top sign-off run and final report, run 014 |
| Top slew | at most 320 ps, 60 ps at the lanes' data pins | 0 pins over, worst 59.82 ps at `u_lane0/cap_rd_addr[1]` (SS) | top sign-off run, run 014 |
| Top port skew, dfe_clk / hclk, SS | at most 50.9 / 200 ps | 19.3 / 1.5 ps | top sign-off run, run 014 |
| Top IR drop | 2.0% of the 3% per rail | 1.51% VDD, 1.53% VSS, worst over the lanes; sum with the lane 2.399% / 2.405% | top sign-off run and `make ir-sum`, run 014 |
| Top routing, DRC, LVS | clean | 0 overflow, 0 router violations; DRC (258 rules) and LVS pass | top sign-off run, run 014 |
| Top power | estimate | 135.9 mW at the workload (TT), each lane counted with the 27.5 mW of its own run | top sign-off run, run 014 |
| Outline | L in a 2:1 box, at most 96,200 um2 | 438.48 x 219.24 um box, 96,132 um2 | top sign-off run, goals |
| Flat timing across the levels | each lane copy, func and shift, SS and FF | func SS setup -46.3 ps, port registers 80.5 ps (SS) and 64.2 ps (FF) from their mean (limit 30): misses; hold and shift mode pass | `make flat-timing`, run 014 |
| Revision B | 1,013.76 MHz by ECO, at most 3% of instances | lane: no path fails at 986.43 ps (OPEN on a tool row); top on 012d: +6.8 ps SS, +4.0 ps hold FF, 144 instances touched (0.31%, sign-off 0.385%), OPEN on levels only | runs/015-revb-sizing.rst, revision B sign-off runs |

The items that are not met: the top's setup in run 014 (above, not in
`signoff/pending`, since it is being worked on), and in `signoff/pending`
the lane's utilization band (missed by 0.31 points, three attempts in run
013), flat timing across the levels (three attempts and the bound of run
014), and the revision B checks that an unchanged lane cannot feed (a
`tool:` row and the goal that rests on it). `make ci` passes (6 steps, see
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

It ends with a line `N passed, N failed`. A clean clone with an empty HOME
took 19 min 51 s at `THREADS=4` beside a sign-off run (commit 0d1bbcd, 6
passed, 0 failed), 15 min 39 s at 8 threads beside two runs (commit
d343477), and 12 min 12 s at commit a4fd772.

`make signoff THREADS=N` rebuilds both levels from a clean checkout to GDS
(the lane, its views from the routed database, then the top on those
views), builds revision B of both by ECO, runs a whole `signoff run
--record` of each level and revision, and the project's own checks
(section 7 of `doc/checks.rst`). The lane's sign-off, checks and revision
B run beside the top's build, and the top's checks beside its revision B.
In the earlier, sequential form (run 014, commit 372ac99, 8 threads, other
runs on the machine) the lane took 35 minutes to GDS and views, the top 3 h
4 min (32 minutes to the tree, 41 of routing, 1 h 45 min for three repair
rounds, 7 for the finish and GDS), the lane's sign-off 15 minutes and the
top's 27. The own checks took 22 minutes, 15 of them the top's scan shift, and the whole run 4 h 43 min. Revision B's rounds and sign-off
took about 1 h 40 min at the top in run 015 (6 threads, beside other runs).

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
