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
database run 019 (release 1.0) rebuilt byte for byte, drawn from
its GDS with the four lanes merged in by `make LEVEL=txeq_top
route-picture`. The lane row fills the lower leg of the L, with `u_lane0`
above `u_lane1` in the upper leg. The accumulator's two bank SRAMs and the
tap store sit in the upper leg beside `u_lane0`, and the northeast notch
is ceded.

## Status

**Release 1.0 is commit 9767bb6.** `make signoff THREADS=8` ran on it from
a clean checkout with no other run on the machine (run 019,
`runs/019-release-signoff.rst`) and took 5 h 33 min. The commits after it add
only that run's record and figures and this README. What it printed
matches the figures below, which are of run 019 unless another run is
named.

**The design is not signed off.** The specification's rule is one `make
signoff` with `SIGNOFF PASS` at every level and the project's own checks
passing. In run 019 the command passed both levels of revision A:

- `SIGNOFF PASS txeq_lane: 28 passed`, setup +127.6 ps at SS, hold +6.6
  ps at FF.
- `SIGNOFF PASS txeq_top: 29 passed`, setup +5.9 ps at SS on
  `obs_data[109]` into `u_lane3`, hold +5.9 ps at FF.

but flat timing across the levels and the lane's utilization fail, and
revision B is open at both levels. The own checks of revision A pass
(xcheck, scan shift of both levels, pin order of both levels, the top's
targets, feed points, the IR sum), except the two below.

Open in release 1.0, each in `signoff/pending` with its figure, cause and
attempts:

- **Revision B is not signed off at either level, though no path of
  either fails at 986.43 ps.** The lane's revision B is revision A's
  database unchanged, because no lane path fails at 986.43 ps (setup +96.8
  ps at SS). signoff's frozen check stops on it ("frozen.start is the
  final layout itself"), so it stays `SIGNOFF OPEN` on `tool:` rows of
  `signoff/pending`, tried again with signoff 1.6d in runs 017 and 019.
  `make eco-targets` stands in (0 cells touched). The top's
  revision B sign-off reads the lane's, so it ends `SIGNOFF OPEN txeq_top_revb: 29 passed; open: levels`, with setup
  +12.3 ps at SS (`u_lane0` to `dout_valid[0]`) and hold +5.7 ps at FF,
  after one ECO round that took out 24 series buffers and touched 171
  instances (0.37%; commit 80c4c24, first run in run 018). Every check
  of the top's own passes at 986.43 ps.
- **Flat timing across the levels fails in func mode**: setup -28.2 ps at
  SS on `obs_data[109]` into `u_lane3`, and the port registers lie 51.3 ps
  (SS) and 44.4 ps (FF) from their mean against a limit of 30, while shift
  mode and hold pass. On this floorplan it cannot pass by clock placement
  alone: each lane's port registers span 29 ps, so the lanes' pins may lie
  at most 31 ps apart, while the top's own setup needs the lanes that the
  crossing inputs reach clocked later (run 014 section 3, three attempts in
  runs 011c, 012b and 012d). Revision B's flat timing fails too: func SS -14.9 ps on `din_data[82]` into `u_lane2`
  (-51.2 ps in run 017, before series buffers were taken out),
  with the same port register spread.
- The lane's utilization is 54.31% against the specification's 52 +- 2
  (three attempts in run 013).

**Release 1.1 is in progress.** Its revision B rounds on release 1.0's
routed top are now judged by flat timing across the levels at 986.43 ps.
Run 020 (`runs/020-revb-flat-balance.rst`, rounds in scratch clones on run
019's databases, not a `make signoff`) made the first round balance the
clocks (`eco/balance.tcl`): the top's registers and the lanes' now share
one mean arrival, so that the top's own timing counts the port budgets as
flat timing does, and every port register lies within 30 ps of their mean
(24.5 ps at SS and 27.5 ps at FF, against 52.6 and 45.3 ps in release 1.0).
Flat timing of revision B then passes at FF and in shift mode and fails at
SS, by -36.1 ps on the din bus into `u_lane3`. That path needs `u_lane3`'s
registers about 90 ps after the budgets' reference, where the port
registers' window allows about 15, and the two lane crossings on its way
did not get shorter by buffering (run 020 section 4, seven attempts). With
the references in agreement the top's own revision B timing reads the same
miss (-28.8 ps after the round), so its sign-off is expected to fail on setup
as well as carry `levels` from the lane. The setup miss stands in
`signoff/pending` beside `flat-timing-revb`.
`make signoff` has not yet been run on these scripts.

Release history:

| Release | Commit | What it holds |
|---|---|---|
| 1.0 | 9767bb6 | Both levels of revision A pass `signoff` (run 019); revision B open on the lane's `tool:` rows; flat timing and the lane's utilization fail. |
| 1.1 | not yet | Revision B's rounds judged by flat timing, with the clock balance of run 020. |

The RTL was frozen at commit 231b115 and changed once after that, for the
centre-tap check (commit 6339ca4, on the failing quiet run). A later change
needs a reason from a report, a review or a failing test.

## Targets

The table gives each target of the specification against what was measured
in run 019 (`make signoff` from a clean checkout of commit 9767bb6, release
1.0), for both revisions, unless another run is named. Run 019 rebuilt the
databases of run 017 (revision A) and run 018 (revision B) byte for byte,
with the same figures.
Figures marked sign-off come from `signoff` on the committed SDC. Figures
that rest on the SRAMs' typical-only Liberty views (power, IR drop, SRAM
paths) are estimates.

| Target | Specification | Revision A (983.04 MHz) | Revision B (1,013.76 MHz) | Source |
|---|---|---|---|---|
| Throughput | 1 sample per cycle per lane | 1.0 | 1.0 | bench in every sign-off run |
| Latency, din to dout | at most 10 cycles, equal for every chain | 9, spread 0 | 9, spread 0 | bench; revision B traffic run |
| Update time of a chain | at most 6,000 cycles | 4,096 | 4,224 in revision B traffic | bench, workload and revb runs |
| Taps per chain | 4 to 6, lane nearest 26,000 cells | 4 | 4 | runs/001-first-synthesis.rst |
| Cells, lane / top / whole | about 26,000 / 18,000 / 122,000 | 31,038 / 41,455 / 165,607 synthesized; 33,258 / 46,065 placed | as revision A; the top 46,041 placed after the ECO round removed 24 buffers | lane and top sign-off |
| Lane setup, sign-off | every corner | +127.6 ps SS, +216.8 TT, +258.3 FF | no path fails at 986.43 ps | lane sign-off |
| Lane hold, sign-off | every corner | +24.5 ps SS, +14.5 TT, +6.6 FF | as revision A | lane sign-off |
| Lane clock skew at the flops, SS | at most 50 ps (project's aim) | 41.3 ps | as revision A | lane sign-off |
| Lane die | at most 11,500 um2 | 11,482 um2 (115.56 x 99.36 um) | as revision A | lane sign-off, goals |
| Lane utilization | 52% | 54.31% routed (miss) | as revision A | `make targets`; three attempts in run 013 |
| Lane IR drop | 1.0% of the 3% per rail | 0.89% VDD, 0.87% VSS | as revision A | lane sign-off |
| Top setup, sign-off | every corner | +5.9 ps SS, +128.5 TT, +193.4 FF | +12.3 ps SS, +121.2 TT, +183.1 FF at 986.43 ps | top sign-off |
| Top hold, sign-off | every corner | +19.0 ps SS, +11.9 TT, +5.9 FF | +18.9 ps SS, +12.1 TT, +5.7 FF | top sign-off |
| Top slew at the lanes' data pins | at most 60 ps | 52.25 ps at `u_lane2/obs_data[21]` | 52.22 ps at `u_lane2/obs_data[21]` | top sign-off |
| Top port skew, dfe_clk / hclk, SS | at most 50.9 / 200 ps | 8.3 / 1.2 ps | 8.1 / 1.2 ps (dfe_clk limit 49.3, run 018) | top sign-off |
| Top IR drop | 2.0% of the 3% per rail | 1.51% VDD, 1.53% VSS; with the lane 2.399% / 2.405% | 1.54% VDD, 1.56% VSS | top sign-off, `make ir-sum` |
| Routing, DRC, LVS, both levels | clean | 0 overflow, 0 router violations; DRC (258 rules) and LVS pass | 0 router violations after the rounds; DRC and LVS pass | sign-off |
| Top power | estimate | 135.9 mW at the workload (TT) | 138.8 mW at the workload (TT, run 018) | top sign-off |
| SLVT share | at most 28% of cells | 0% in the lane, 1.8% (842 of 46,065) in the top | lane 0%, top 1.94% (891 of 46,041, run 018) | `make targets`, `make eco-targets` |
| Instances touched by ECO | at most 3% of each level | -- | lane 0%, top 171 (0.37%; 0.46% by sign-off's count: 24 removed, 147 resized, 42 moved) | `make eco-targets`, revision B sign-off goals |
| Coverage and mutants, lane | 90% lines and branches; 26 of 30, 14 of 20 | 100% / 100%; 28 of 30, 18 of 20 | as revision A | lane sign-off |
| Coverage and mutants, top | as above | 100% / 99.5%; 27 of 30, 17 of 20 | as revision A | top sign-off |
| Outline | L in a 2:1 box, at most 96,200 um2 | 438.48 x 219.24 um box, 96,132 um2 | as revision A | top sign-off, goals |
| Flat timing across the levels | each lane copy, func and shift, SS and FF | func SS setup -28.2 ps, port registers 51.3 ps (SS) and 44.4 ps (FF) from their mean (limit 30): miss; hold and shift mode pass | func SS setup -14.9 ps on `din_data[82]` into `u_lane2`, port registers 52.6 ps (SS) and 45.3 ps (FF): miss; hold and shift mode pass | `make flat-timing`, `make flat-timing-revb` |
| Sign-off verdict | `SIGNOFF PASS` | lane PASS, top PASS | lane OPEN (27 passed; `tool:` rows), top OPEN (29 passed; `levels` open through the lane) | run 019 |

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
took 14 min 38 s at `THREADS=8` with nothing beside it at commit 8648e56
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
In run 019 (commit 9767bb6, 8 threads, no other run beside it) the lane
took 36 minutes to GDS and views, the top 3 h 19 min (11 minutes of
placement, 38 of tree, 51 of routing, 1 h 26 min for three repair rounds,
11 for the finish and GDS) and the top's sign-off 38 minutes. The lane's
sign-off, checks and revision B took 43 minutes beside the top's build.
The top's revision B rounds took 58 minutes beside its sign-off and
checks, and its revision B sign-off 35 minutes. The whole run took
5 h 33 min. It exits with an error, since three steps fail: targets-lane,
flat-timing and flat-timing-revb, each listed in `signoff/pending`. Run 017, with the top's revision B after its sign-off,
took 5 h 58 min.

Other targets, each with `LEVEL=txeq_lane` or `LEVEL=txeq_top`: the stages
`synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `postroute` (the top
only: timing repair on its extracted routes), `finish`, `gds` and `abstract`
(LEF and one Liberty view per corner, each from a session with one corner),
`check`, `route-picture`, `handoff` (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and SDC of a routed level under `build/handoff/`), the
revision B stages of `flow/eco.mk` (with `flat-round ROUND=N`, flat
timing of one ECO round from its own extraction), and the project's own checks `xcheck`
(four-state reset simulation in Icarus), `targets`, `scan-sim`,
`flat-timing`, `feed-points`, `ir-sum`, `pin-check` and `eco-targets`, each
with a `-bad` twin that shows it failing on a bad input. `make bench` runs
the testbench outside `signoff`. `THREADS` (8 by default) sets every tool's
thread count. Placement and the tree came out the same at 4, 6 and 8
threads, but runs 014 and 016 gave different tree databases at the same
count, so a rebuild is not guaranteed to repeat a layout exactly.
