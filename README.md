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

The picture shows the routed top of run 017 (commit 27823b8), whose
database runs 019 (release 1.0) and 021 (release 1.1) rebuilt byte for byte, drawn from
its GDS with the four lanes merged in by `make LEVEL=txeq_top
route-picture`. The lane row fills the lower leg of the L, with `u_lane0`
above `u_lane1` in the upper leg. The accumulator's two bank SRAMs and the
tap store sit in the upper leg beside `u_lane0`, and the northeast notch
is ceded.

## Status

**Release 1.2 is not made, and the current RTL has not been laid out.**
After release 1.1 the top's RTL changed twice in the update engine:

- The solver no longer waits for a lane's swap (commit 0d6e742). Once a
  chain's taps are in its lane, the chain waits in a record of its own and
  ENGINE.busy falls, so a paused or slow lane no longer delays another
  lane's chain by a frame, and a lane without traffic holds only its own
  chains' requests. Commands that would write a waiting chain's taps, and
  a sweep while any chain waits, are refused (interface section 4.1).
- A correlation of a waiting chain is refused as well (commit b883a21):
  its time-out cleared the chain's busy bit while the swap was pending.

The testbench's `lanes` run (a sweep behind a paused lane and beside a
slow one, a load and a correlation on a lane without traffic) fails on the
RTL before each change and passes on the current RTL, and all twelve runs
pass (verification plan, sections 4.10 and 6). `make signoff THREADS=8`
ran from a clean checkout of 0d6e742, before the second change (run 023,
`runs/023-swap-wait-signoff.rst`, 4 h 20 min):

- `SIGNOFF PASS txeq_lane: 28 passed` and `SIGNOFF PASS txeq_lane_revb:
  29 passed` (the lane's RTL is unchanged and its databases came out as
  release 1.1's; revision B's round touched 224 instances, 0.67%).
- `SIGNOFF PASS txeq_top: 29 passed`, setup +5.6 ps at SS, hold +6.0 ps
  at FF.
- `SIGNOFF FAIL txeq_top_revb: 29 passed; failed: slack`: setup -10.4 ps
  at SS on `u_covacc/cap_rd_en[3]_reg` to `u_lane3/cap_rd_en`, one
  endpoint. The round now moves the lanes to a master read from revision
  B's LEF, and `macros`, which failed in run 022's trial, passes.
- Own checks: flat timing fails at both revisions (func SS -14.4 ps and
  -26.1 ps), the top's pin order fails (88 pins moved by the flow with the
  new logic; placing them from the committed order made placement worse,
  run 023 section 5), the lane's utilization misses as before, and
  `revision-a` fails because the top's databases changed with the RTL. The
  rest pass.

These figures are of 0d6e742's layout, not of the current RTL's. The next
`make signoff` from a clean checkout lays out the current RTL, and
`runs/revision_a.md5` is then written again from it.

**The update time counted from the COMMAND write misses the requirement**:
up to 6,133 cycles in revision A traffic and 6,325 in revision B traffic,
against at most 6,000 (specification section 6.2). From `x[0]` of the
capture an update still takes exactly two frames (4,096 and 4,224 cycles);
the wait of up to one frame for the capture's boundary comes before it.
The testbench's `update_cycles` now counts from the command, so sign-off's
goal `bench_update_cycles` fails at the top of both revisions, a row of
`signoff/pending`. Meeting the limit needs a capture that starts without a
boundary, a change of the lane not made.

**Release 1.1 is commit 130c890.** `make signoff THREADS=8` ran on it from
a clean checkout with no other run on the machine (run 021,
`runs/021-release-signoff.rst`) and took 4 h 21 min. The commits after it
add that run's record and figures, the touched list and sign-off records
that the run wrote, the hand-off of revision B on its databases, a report
of revision B's clock insertion (`make LEVEL=txeq_top insertion`,
`eco/insertion.tcl`, which reads the databases and changes none), the
integration notes and this README. The figures below are of run 021 unless
another run is named.

What release 1.1 changed from release 1.0:

- Revision A is unchanged: run 021 rebuilt release 1.0's databases of both
  levels byte for byte (the lane's `final.odb`, the top's `route.odb` and
  `final.odb`), with the same sign-off figures.
- Revision B's top is built by one ECO round that first balances the
  clocks (`eco/balance.tcl`, run 020): the top's registers and the lanes'
  at one mean arrival, so that the top's own timing counts the port
  budgets from the same mean as flat timing across the levels, and every
  port register within 30 ps of their mean (24.5 ps at SS and 27.5 ps at
  FF, against 52.6 and 45.3 ps in release 1.0). Each round is judged by
  flat timing (`make flat-round`).
- With the references in agreement, the top's own revision B sign-off reads
  the miss that flat timing reads, on the din bus into `u_lane3`: setup at
  SS -28.8 ps in the sign-off and -36.1 ps flat, where release 1.0 read
  +12.3 and -14.9 ps. Release 1.0's top passed its own sign-off only
  because its budgets counted from the top's registers, 38 ps ahead of the
  lanes'. Run 020 found the miss to be a bound of this floorplan (seven
  attempts); a register stage on the din bus at the west edge would remove
  it, which is an RTL change.

**The design is not signed off.** The specification's rule is one `make
signoff` with `SIGNOFF PASS` at every level and the project's own checks
passing. In run 021 the command passed both levels of revision A:

- `SIGNOFF PASS txeq_lane: 28 passed`, setup +127.6 ps at SS, hold +6.6
  ps at FF.
- `SIGNOFF PASS txeq_top: 29 passed`, setup +5.9 ps at SS on
  `obs_data[109]` into `u_lane3`, hold +5.9 ps at FF.

and left revision B open at both levels:

- `SIGNOFF OPEN txeq_lane_revb (not signed off): 27 passed; open: frozen, goals`
- `SIGNOFF OPEN txeq_top_revb (not signed off): 28 passed; open: slack, levels`

The own checks pass (xcheck, scan shift of both levels, pin order of both
levels, the top's targets, feed points, the IR sum, the touched share and
SLVT of both levels' revision B), except flat timing at both revisions and
the lane's utilization, below.

Open in release 1.1, with its figure, cause and attempts (run 022's trial
removed from `signoff/pending` the rows of the two revision B items below;
run 023 put a row for revision B's setup at SS back, on its new endpoint):

- **Revision B of the top misses setup at SS**: -28.8 ps in its sign-off
  (`din_data[86]` to `u_lane3/din_data[2]`, 16 of 10,338 endpoints) and
  -36.1 ps in flat timing (`din_data[86]` into `u_lane3`, TNS -352.0 ps),
  while FF, TT, hold and shift mode pass and the port registers lie within
  30 ps of their mean. The path needs `u_lane3`'s registers about 90 ps
  after the budgets' reference, where the port registers' window allows
  about 15, and its two lane crossings run in a 5 um margin that buffering
  did not shorten (run 020, seven attempts).
- **Revision B of the lane is not signed off, though no lane path fails at
  986.43 ps.** The lane's revision B is revision A's database unchanged
  (setup +96.8 ps at SS), and signoff's frozen check stops on it
  ("frozen.start is the final layout itself"), so it stays `SIGNOFF OPEN`
  on `tool:` rows, tried again with signoff 1.6d in runs 017, 019 and 021.
  `make eco-targets` stands in (0 cells touched). The top's revision B
  carries that verdict up through `levels`.
- **Flat timing of revision A fails in func mode**: setup -28.2 ps at SS
  on `obs_data[109]` into `u_lane3`, and the port registers 51.3 ps (SS)
  and 44.4 ps (FF) from their mean against a limit of 30 (run 014 section
  3, three attempts); shift mode and hold pass. Revision A is release
  1.0's and was not reworked.
- The lane's utilization is 54.31% against the specification's 52 +- 2
  (three attempts in run 013).

Found in release 1.1 and fixed after it for revision B (run 022 section
9): the `dfe_clk` clock tree arcs of the top's Liberty views read a lane
pin's arrival (revision B `max_clock_tree_path` 638.0 ps at SS, 265.3 at
TT, 222.2 at FF in release 1.1's views). Revision A's views keep the fault,
and the integration notes say not to take the insertion from them.

Release history:

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | 9767bb6 | Both levels of revision A pass `signoff` (run 019); revision B open on the lane's `tool:` rows (top's own setup +12.3 ps); flat timing fails at both revisions (-28.2 / -14.9 ps) and the lane's utilization misses. |
| 1.1 | 130c890 | Revision A as 1.0, byte for byte (run 021). Revision B's top balances its clocks with the lanes' (one ECO round, 232 instances): port registers within 30 ps of their mean, and its own sign-off and flat timing read the same setup miss at SS (-28.8 / -36.1 ps). |

The RTL was frozen at commit 231b115 and changed after that for the
centre-tap check (commit 6339ca4, on the failing quiet run), for the
solver's wait for a swap (commit 0d6e742, a reported hang of the engine
behind a lane without traffic, now the lanes run) and for the correlation
of a waiting chain (commit b883a21, a failing simulation with a stopped
lane). A later change
needs a reason from a report, a review or a failing test.

## Targets

The table gives each target of the specification against what was measured
in run 021 (`make signoff` from a clean checkout of commit 130c890, release
1.1), for both revisions, unless another run is named. Run 021 rebuilt the
databases of revision A of runs 017 and 019 byte for byte, with the same
figures; revision B's top is release 1.1's.
Figures marked sign-off come from `signoff` on the committed SDC. Figures
that rest on the SRAMs' typical-only Liberty views (power, IR drop, SRAM
paths) are estimates.

| Target | Specification | Revision A (983.04 MHz) | Revision B (1,013.76 MHz) | Source |
|---|---|---|---|---|
| Throughput | 1 sample per cycle per lane | 1.0 | 1.0 | bench in every sign-off run |
| Latency, din to dout | at most 10 cycles, equal for every chain | 9, spread 0 | 9, spread 0 | bench; revision B traffic run |
| Update time of a chain, from the COMMAND write | at most 6,000 cycles | 6,133, **miss** (4,096 from `x[0]`) | 6,325 in revision B traffic, **miss** (4,224 from `x[0]`) | bench, placed updates of the workload and revb runs |
| Taps per chain | 4 to 6, lane nearest 26,000 cells | 4 | 4 | runs/001-first-synthesis.rst |
| Cells, lane / top / whole | about 26,000 / 18,000 / 122,000 | 31,038 / 41,455 / 165,607 synthesized; 33,258 / 46,065 placed | as revision A; the top 45,987 placed after the ECO round (80 buffers removed, 2 added) | lane and top sign-off |
| Lane setup, sign-off | every corner | +127.6 ps SS, +216.8 TT, +258.3 FF | no path fails at 986.43 ps | lane sign-off |
| Lane hold, sign-off | every corner | +24.5 ps SS, +14.5 TT, +6.6 FF | as revision A | lane sign-off |
| Lane clock skew at the flops, SS | at most 50 ps (project's aim) | 41.3 ps | as revision A | lane sign-off |
| Lane die | at most 11,500 um2 | 11,482 um2 (115.56 x 99.36 um) | as revision A | lane sign-off, goals |
| Lane utilization | 52% | 54.31% routed (miss) | as revision A | `make targets`; three attempts in run 013 |
| Lane IR drop | 1.0% of the 3% per rail | 0.89% VDD, 0.87% VSS | as revision A | lane sign-off |
| Top setup, sign-off | every corner | +5.9 ps SS, +128.5 TT, +193.4 FF | -28.8 ps SS (miss, `din_data[86]` into `u_lane3`), +98.5 TT, +170.1 FF at 986.43 ps | top sign-off |
| Top hold, sign-off | every corner | +19.0 ps SS, +11.9 TT, +5.9 FF | +18.8 ps SS, +12.1 TT, +5.7 FF | top sign-off |
| Top slew at the lanes' data pins | at most 60 ps | 52.25 ps at `u_lane2/obs_data[21]` | 52.22 ps at `u_lane2/obs_data[21]` | top sign-off |
| Top port skew, dfe_clk / hclk, SS | at most 50.9 / 200 ps | 8.3 / 1.2 ps | 8.0 / 1.2 ps (dfe_clk limit 49.3) | top sign-off |
| Top IR drop | 2.0% of the 3% per rail | 1.51% VDD, 1.53% VSS; with the lane 2.399% / 2.405% | 1.54% VDD, 1.56% VSS | top sign-off, `make ir-sum` |
| Routing, DRC, LVS, both levels | clean | 0 overflow, 0 router violations; DRC (258 rules) and LVS pass | 0 router violations after the round; DRC and LVS pass | sign-off |
| Top power | estimate | 135.9 mW at the workload (TT) | 138.7 mW at the workload (TT) | top sign-off |
| SLVT share | at most 28% of cells | 0% in the lane, 1.8% (842 of 46,065) in the top | lane 0%, top 2.00% (920 of 45,987) | `make targets`, `make eco-targets` |
| Instances touched by ECO | at most 3% of each level | -- | lane 0%, top 232 in one round (0.50%; 0.53% by sign-off's count: 2 buffers added, 80 removed, 37 resized, 113 Vt swaps) | `make eco-targets`, revision B sign-off goals |
| Coverage and mutants, lane | 90% lines and branches; 26 of 30, 14 of 20 | 100% / 100%; 28 of 30, 18 of 20 | as revision A | lane sign-off |
| Coverage and mutants, top | as above | 100% / 99.5%; 27 of 30, 17 of 20 | as revision A | top sign-off |
| Outline | L in a 2:1 box, at most 96,200 um2 | 438.48 x 219.24 um box, 96,132 um2 | as revision A | top sign-off, goals |
| Flat timing across the levels | each lane copy, func and shift, SS and FF | func SS setup -28.2 ps, port registers 51.3 ps (SS) and 44.4 ps (FF) from their mean (limit 30): miss; hold and shift mode pass | func SS setup -36.1 ps (TNS -352.0) on `din_data[86]` into `u_lane3`: miss; port registers 24.5 ps (SS) and 27.5 ps (FF) from their mean: pass; FF, hold and shift mode pass | `make flat-timing`, `make flat-timing-revb` |
| Sign-off verdict | `SIGNOFF PASS` | lane PASS, top PASS | lane OPEN (27 passed; `tool:` rows), top OPEN (28 passed; `slack` on setup at SS, and `levels` through the lane) | run 021 |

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
took 14 min 8 s at `THREADS=8` beside a placement at 4 threads at commit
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
In run 021 (commit 130c890, 8 threads, no other run beside it) the lane
took 36 minutes to GDS and views, the top 2 h 26 min (9 minutes of
placement, 28 of tree, 35 of routing, 64 for three repair rounds, 8 for
the finish and GDS) and the top's sign-off 32 minutes. The lane's
sign-off, checks and revision B took 35 minutes beside the top's build.
The top's revision B round took 48 minutes beside its sign-off and
checks, and its revision B sign-off 28 minutes. The whole run took
4 h 21 min. It exits with an error, since three steps fail: targets-lane,
flat-timing and flat-timing-revb, each listed in `signoff/pending`; the
top's revision B sign-off ends OPEN on its pending setup row. Run 019, on
the same databases of revision A, took 5 h 33 min, its top's build 3 h 19
min; the difference was not traced.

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
