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
gives register access over AHB-Lite. Revision B raises `dfe_clk` to
1,013.76 MHz by timing ECO on revision A's routed databases.

![Routed top level with the four lanes merged, wiring on M2 to M7](doc/images/txeq_top_route.png)

The picture shows the routed top of run 027 (commit 3c03571, the current
RTL and flow, revision A), drawn from its GDS with the four lanes merged in by `make
LEVEL=txeq_top route-picture`. The lane row fills the lower leg of the L,
with `u_lane0` above `u_lane1` in the upper leg. The accumulator's two bank
SRAMs and the tap store sit in the upper leg beside `u_lane0`, and the
northeast notch is ceded.

## Status

**The design is not signed off.** The specification's rule is one `make
signoff` with `SIGNOFF PASS` at every level and the project's own checks
passing. The figures of this README come from run 027
(`runs/027-balance-signoff.rst`): `make signoff THREADS=8` from a clean
checkout of commit 3c03571, which holds the current RTL and flow (5 h 26
min), unless another run is named.

- `SIGNOFF PASS txeq_lane: 28 passed` and `SIGNOFF PASS txeq_lane_revb:
  29 passed`. The lane's databases and views came out byte for byte as in
  runs 017 to 026.
- `SIGNOFF OPEN txeq_top (not signed off): 28 passed; open: goals`: every
  timing, layout and verification item passes (setup +8.8 ps at SS, hold
  +6.0 ps at FF); the open item is the update time below, a row of
  `signoff/pending`.
- `SIGNOFF FAIL txeq_top_revb (not signed off): 28 passed; failed: slack;
  open: goals` in the run, on one item: the run's commit still held the
  pending row for revision B's setup at SS, and `signoff` asks for a row
  under which nothing fails to be removed. Setup passes at every corner
  (+12.1 ps at SS on `u_covacc/cap_rd_en[3]_reg` into `u_lane3`, hold +6.0
  ps at FF). The row is removed, and the same sign-off run again on this
  run's build from commit 57699ea read `SIGNOFF OPEN txeq_top_revb (not
  signed off): 29 passed; open: goals`, the update time alone.
- Own checks pass: xcheck, scan shift of both levels, pin order of both
  levels, the top's targets (SLVT 1.79%), feed points, the IR sum,
  `revision-a` on the sums written from this run (in the run it failed on
  run 024's sums) and the touched share
  and SLVT of both levels' revision B (lane 224 instances, 0.67%; top 57 over two rounds, 0.12%, SLVT 1.82%). Own checks fail: flat
  timing of revision A (func SS setup -12.6 ps on `din_data[88]` into
  `u_lane3`; port registers 50.0 ps at SS and 40.2 ps at FF from their
  mean, against 30), flat timing of revision B (func SS setup -1.6 ps, one endpoint, `u_covacc/cap_rd_en[3]_reg` into `u_lane3`; port registers 24.8 / 26.9 ps from their mean, pass), and the lane's utilization (54.31%). Each is a
  row of `signoff/pending`.
- The hand-off views of both levels at both revisions were made from this
  run's databases (`make handoff`, section 5 of the run record): `HANDOFF PASS` with 11 views and `PINS PASS` (243 and 489 pins) for each, and `ARCS PASS` for revision B of both levels.

The top's revision A takes one clock balance round between its third
repair round and the finish (`eco/round.tcl`, specification section 7.6):
`u_lane3`'s clock 15 ps earlier and `u_lane2`'s 10 ps later at SS, nine
series buffers off the din paths into `u_lane3`, 32 instances in all. Flat
timing of revision A is a listed miss and is no worse than the figures
listed for releases 1.0 and 1.1 (-28.2 ps, port registers 51.3 / 44.4
ps):

| Flat timing, revision A | Releases 1.0, 1.1 | Run 027 |
|---|---|---|
| func SS setup | -28.2 ps (TNS -168.9) | -12.6 ps (TNS -39.3) |
| port registers from their mean, SS | 51.3 ps | 50.0 ps |
| port registers from their mean, FF | 44.4 ps | 40.2 ps |

The update engine keeps a record of its own for each chain whose taps wait
for the lane's swap, so a paused or slow lane does not delay another
lane's chain, and a lane without traffic holds only its own chains'
requests; commands that would write a waiting chain's taps, a correlation
of a waiting chain and a sweep while any chain waits are refused
(interface section 4.1). The testbench's `lanes` run covers it, and all
twelve runs pass (verification plan, sections 4.10 and 6).

**The update time counted from the COMMAND write misses the requirement**:
at most 6,139 cycles in revision A and 6,331 in revision B, a bound over
every position of the write and every clock phase (specification section
6.2), against at most 6,000. The testbench measures 6,136 and 6,328 cycles
with six updates placed one cycle apart where the capture first misses its
boundary. From `x[0]` of the capture an update still takes exactly two
frames (4,096 and 4,224 cycles); the wait of up to one frame for the
capture's boundary, less the 11 to 15 cycles (12 or 13 in revision B) by
which the engine takes the command before the write ends, comes before
it.
The testbench's `update_cycles` now counts from the command, so sign-off's
goal `bench_update_cycles` fails at the top of both revisions, a row of
`signoff/pending`. Meeting the limit needs a capture that starts without a
boundary, a change of the lane not made.

**Release 1.1 is commit 130c890** (run 021, `runs/021-release-signoff.rst`).
Both levels of its revision A passed `signoff`; its revision B top missed
setup at SS on the din bus into `u_lane3` (-28.8 ps in its sign-off). The
`dfe_clk` clock tree arcs of the top's Liberty views read a lane pin's
arrival (run 022 section 9); the hand-off of revision B corrects them
(`make handoff-arcs`), and revision A's views keep the fault, so the
integration notes say not to take the insertion from them.

Release history:

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | 9767bb6 | Both levels of revision A pass `signoff` (run 019); revision B open on the lane's `tool:` rows (top's own setup +12.3 ps); flat timing fails at both revisions (-28.2 / -14.9 ps) and the lane's utilization misses. |
| 1.1 | 130c890 | Revision A as 1.0, byte for byte (run 021). Revision B's top balances its clocks with the lanes' (one ECO round, 232 instances): port registers within 30 ps of their mean, and its own sign-off and flat timing read the same setup miss at SS (-28.8 / -36.1 ps). |
| -- | 3c03571 | Not a release: the current RTL with the top's revision A balance round (run 027). Lane PASS at both revisions; top OPEN at revision A on the update time; revision B's top meets setup (+12.1 ps at SS) and is open on the update time; flat timing -12.6 ps (A) and -1.6 ps (B). | |

The RTL was frozen at commit 231b115 and changed after that for the
centre-tap check (commit 6339ca4, on the failing quiet run), for the
solver's wait for a swap (commit 0d6e742, a reported hang of the engine
behind a lane without traffic, now the lanes run) and for the correlation
of a waiting chain (commit b883a21, a failing simulation with a stopped
lane). A later change
needs a reason from a report, a review or a failing test.

## Targets

The table gives each target of the specification against what was measured
in run 027 (`make signoff` from a clean checkout of commit 3c03571, the
current RTL and flow), for both revisions, unless another run is named.
The lane's databases are those of runs 017 to 026 byte for byte; revision
B's top is the result of its two ECO rounds in that run.
Figures marked sign-off come from `signoff` on the committed SDC. Figures
that rest on the SRAMs' typical-only Liberty views (power, IR drop, SRAM
paths) are estimates.

| Target | Specification | Revision A (983.04 MHz) | Revision B (1,013.76 MHz) | Source |
|---|---|---|---|---|
| Throughput | 1 sample per cycle per lane | 1.0 | 1.0 | bench in every sign-off run |
| Latency, din to dout | at most 10 cycles, equal for every chain | 9, spread 0 | 9, spread 0 | bench; revision B traffic run |
| Update time of a chain, from the COMMAND write | at most 6,000 cycles | at most 6,139 (bench 6,136), **miss** (4,096 from `x[0]`) | at most 6,331 (bench 6,328 in revision B traffic), **miss** (4,224 from `x[0]`) | specification section 6.2; bench, placed updates of the workload and revb runs; revision A figure from the bench of run 027's sign-off, revision B figure from `signoff run --only bench` at f5aa76e |
| Taps per chain | 4 to 6, lane nearest 26,000 cells | 4 | 4 | runs/001-first-synthesis.rst |
| Cells, lane / top / whole | about 26,000 / 18,000 / 122,000 | 31,038 / 41,962 / 166,114 synthesized; 33,258 / 46,588 routed | as revision A; the top 46,565 after its ECO rounds | lane and top sign-off, `make targets` |
| Lane setup, sign-off | every corner | +127.6 ps SS, +216.8 TT, +258.3 FF | +16.8 ps SS, +64.4 TT, +85.6 FF at 986.43 ps | lane sign-off |
| Lane hold, sign-off | every corner | +24.5 ps SS, +14.5 TT, +6.6 FF | +24.3 ps SS, +14.3 TT, +6.5 FF | lane sign-off |
| Lane port skew, dfe_clk, SS | at most 50.9 ps (49.3 in revision B) | 20.5 ps | 20.5 ps | lane sign-off |
| Lane die | at most 11,500 um2 | 11,482 um2 (115.56 x 99.36 um) | as revision A | lane sign-off, goals |
| Lane utilization | 52% | 54.31% routed (miss) | not measured apart | `make targets`; three attempts in run 013 |
| Lane IR drop | 1.0% of the 3% per rail | 0.89% VDD, 0.87% VSS | 0.90% VDD, 0.88% VSS | lane sign-off |
| Top setup, sign-off | every corner | +8.8 ps SS, +127.7 TT, +198.8 FF | +12.1 ps SS, +129.7 TT, +191.2 FF at 986.43 ps | top sign-off |
| Top hold, sign-off | every corner | +21.5 ps SS, +11.9 TT, +6.0 FF | +21.5 ps SS, +12.1 TT, +6.0 FF | top sign-off |
| Top slew at the lanes' data pins | at most 60 ps | 57.74 ps at `u_lane2/din_data[7]` | 57.93 ps at `u_lane2/din_data[7]` | top sign-off |
| Top port skew, dfe_clk / hclk, SS | at most 50.9 / 200 ps | 21.7 / 1.1 ps | 21.6 / 1.1 ps (dfe_clk limit 49.3) | top sign-off |
| Top IR drop | 2.0% of the 3% per rail | 1.57% VDD, 1.59% VSS; with the lane 2.459% / 2.465% | 1.60% VDD, 1.63% VSS | top sign-off, `make ir-sum` |
| Routing, DRC, LVS, both levels | clean | 0 router violations; DRC (258 rules) and LVS pass | 0 router violations after the rounds at the top (the lane's round leaves 283, no more than its checker finds at the start); DRC and LVS pass | sign-off |
| Top power | estimate | 138.4 mW at the workload (TT) | 141.2 mW at the workload (TT) | top sign-off |
| SLVT share | at most 28% of cells | 0% in the lane, 1.8% (833 of 46,588) in the top | lane 0.35% (117), top 1.82% (848 of 46,565) | `make targets`, `make eco-targets` |
| Instances touched by ECO | at most 3% of each level | -- | lane 224 (0.67%), top 57 over two rounds (0.12%: 5 buffers added, 28 removed, 3 resized, 21 Vt swaps in the first; none in the second) | `make eco-targets`, revision B sign-off goals |
| Coverage and mutants, lane | 90% lines and branches; 26 of 30, 14 of 20 | 100% / 100%; 28 of 30, 18 of 20 | as revision A | lane sign-off |
| Coverage and mutants, top | as above | 99.9% / 99.4%; 28 of 30, 17 of 20 | as revision A | top sign-off |
| Outline | L in a 2:1 box, at most 96,200 um2 | 438.48 x 219.24 um box, 96,132 um2 | as revision A | top sign-off, goals |
| Flat timing across the levels | each lane copy, func and shift, SS and FF | func SS setup -12.6 ps (TNS -39.3) on `din_data[88]` into `u_lane3`, port registers 50.0 ps (SS) and 40.2 ps (FF) from their mean (limit 30): miss; func FF and shift mode pass | func SS setup -1.6 ps (TNS -1.6) on `u_covacc/cap_rd_en[3]_reg` into `u_lane3`: miss; port registers 24.8 ps (SS) and 26.9 ps (FF) from their mean: pass; FF and shift mode pass | `make flat-timing`, `make flat-timing-revb` |
| Sign-off verdict | `SIGNOFF PASS` | lane PASS, top OPEN (28 passed; `goals`: the update time) | lane PASS (29 passed), top FAIL in the run on the stale pending row alone; OPEN (29 passed; `goals`: the update time) with the row removed | run 027; revision B top sign-off again at 57699ea |

## Layout

The routed lane is below (run 005d, the same layout as runs 012a, 014, 016
and 017). M2 is blue, M3 green, M4 orange, M5 red and M6 purple, and the two
capture SRAMs are the empty block at the top centre. It is drawn from the
GDS by `make LEVEL=txeq_lane route-picture`. The placed lane and top are in
`doc/images/txeq_lane_place.png` and `doc/images/txeq_top_place.png`.

![Routed lane partition, wiring on M2 to M6](doc/images/txeq_lane_route.png)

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
took 26 min 10 s at `THREADS=4` beside a revision B sign-off at commit 57699ea (run 027's references, 6 passed, 0 failed), 18 min 49 s at `THREADS=6` beside run 026 at commit 350a0cc (the
testbench's six added placed updates, 6 passed, 0 failed), 19 min 54 s at `THREADS=6` beside a revision B sign-off and a hand-off
at commit eec3933 (6 passed, 0 failed), 14 min 8 s at `THREADS=8` beside a placement at 4 threads at commit
0cd85c1 (6 passed, 0 failed), 27 min 32 s at `THREADS=3` beside run 023 at commit 7844cd0 (the
lanes run and the placed updates, 6 passed, 0 failed), 24 min 26 s at `THREADS=4` beside run 022's trial sign-offs at commit
a604b36 (6 passed, 0 failed), 22 min 39 s at `THREADS=4` beside the lane's
round at commit da15841 (6 passed, 0 failed), 12 min 15 s at `THREADS=8` beside a hand-off run at commit ef9d420
(release 1.1's record, 6 passed, 0 failed), 14 min 38 s at `THREADS=8` with nothing beside it at commit 8648e56
(6 passed, 0 failed), 16 min 8 s at release 1.0
(commit 9767bb6, 6 passed, 0 failed), 16 min 9 s at commit b21bd0f, 17 min 13 s at `THREADS=8` beside four flat timing
sessions (commit 61e0e97, 6 passed, 0 failed), 17 min 11 s at `THREADS=6` beside a hand-off
run (commit fbb583c, 6 passed, 0 failed), 13 min 35 s at `THREADS=8` beside one run at low priority (commit
164701b, 6 passed, 0 failed), 23 min 4 s at `THREADS=4` at low priority beside two runs (commit
6339ca4, 6 passed, 0 failed) and 19 min 51 s beside one (commit 0d1bbcd).

`make signoff THREADS=N` rebuilds both levels from a clean checkout to GDS
(the lane, its views from the routed database, then the top on those
views), builds revision B of both by ECO, runs a whole `signoff run
--record` of each level and revision, and the project's own checks
(section 7 of `doc/checks.rst`). The lane's sign-off, checks and revision
B run beside the top's build, and the top's sign-off and checks beside its
revision B, whose ECO rounds start from parasitics of their own (since
commit e2caea8; before it, the rounds waited for the top's sign-off).
In run 027 (commit 3c03571, 8 threads) the lane took 28 minutes to GDS
and views, the top 3 h 31 min (routing 45 minutes, three repair rounds on
the extracted routes and the balance round 2 h 10 min among them), the
top's sign-off 33 minutes and its checks 25 more, the lane's sign-off,
checks and revision B 73 minutes beside the top's build, the top's two
revision B rounds 52 minutes beside its sign-off, and its revision B
sign-off 31 minutes; the whole run took 5 h 26 min. It exits with an
error, since five steps fail: targets-lane, flat-timing and
flat-timing-revb, each a row of `signoff/pending`, revision-a, whose sums
were run 024's and were written again from that run, and revb-top, on the
pending row of a setup miss that the run no longer showed, since removed.
Run 024 built the top in 2 h 9 min and the whole run in 4 h 10 min; the
difference in routing and the first repair round was not traced.

Other targets, each with `LEVEL=txeq_lane` or `LEVEL=txeq_top`: the stages
`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `postroute` (the top
only: timing repair on its extracted routes), `finish`, `gds` and `abstract`
(LEF and one Liberty view per corner, each from a session with one corner),
`check`, `route-picture`, `handoff` (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC of a routed level under `build/handoff/`), the
revision B stages of `flow/eco.mk` (with `flat-round ROUND=N`, flat
timing of one ECO round from its own extraction, and `insertion`, the
top's revision B clock insertion at SS, TT and FF), `crossings` (the top's
nets that pass a lane, with their layers, lengths and wire delays at SS,
and the free tracks beside the lanes, in both revisions' final databases,
which it reads and changes none, with `crossings-bad` showing it stop on a
database that lacks a lane or a net's wire), and the project's own checks `xcheck`
(four-state reset simulation in Icarus), `targets`, `scan-sim`,
`flat-timing`, `feed-points`, `ir-sum`, `pin-check` and `eco-targets`, each
with a `-bad` twin that shows it failing on a bad input. `make bench` runs
the testbench outside `signoff`. `THREADS` (8 by default) sets every tool's
thread count. Placement and the tree came out the same at 4, 6 and 8
threads, but runs 014 and 016 gave different tree databases at the same
count, so a rebuild is not guaranteed to repeat a layout exactly.
