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

![Placed lane partition: equalizer orange, correlator green, capture blue, SRAMs grey](doc/images/txeq_lane_place.png)

The picture shows the lane after placement (run 002c, commit b75eb02), drawn by
`scripts/unit_boxes.tcl` and `scripts/layout_picture.py`. The top after
placement is in `doc/images/txeq_top_place.png`.

## Status

Revision A is at its trial netlist: full-size RTL, testbench and both levels
placed, and a first pass of the lane through routing to GDS. Nothing is
signed off. The RTL is not frozen.

The table gives each target of the specification against what was measured,
with the run that measured it. Placement figures are at SS in functional
mode with ideal clocks and placement parasitics, before any timing repair,
so they are estimates and not sign-off results.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 1 sample per cycle per lane | 1.0 | bench, workload run (`signoff --only bench`) |
| Latency, din to dout | at most 10 cycles, equal for every chain | 9, spread 0 | bench, workload run |
| Update time of a chain | at most 6,000 cycles | 4,096 (revision B traffic 4,224) | bench, workload and revb runs |
| Taps per chain | 4 to 6, lane nearest 26,000 cells | 4 (29,882 logic cells) | runs/001-first-synthesis.rst |
| Lane setup slack at placement | period 1,017.25 ps | +174.5 ps | runs/002-lane-placement.rst |
| Lane hold slack at placement | | +20.1 ps | runs/002-lane-placement.rst |
| Lane utilization | 52% | 51.9% | runs/002-lane-placement.rst |
| Lane routing overflow (global route estimate) | none | 0 | runs/002-lane-placement.rst |
| Lane after routing, sign-off timing | setup and hold at every corner | setup +31.3 ps SS; hold +9.6 ps SS, +2.1 ps FF | runs/004-lane-backend.rst (third pass) |
| Lane after routing, sign-off layout | clean | routing 0 violations, IR drop 0.55% (limit 1.0%), power 27.3 mW at TT | runs/004-lane-backend.rst |
| Top setup slack at placement | period 1,017.25 ps | +3.0 ps with placement parasitics, -120.1 ps after the global route estimate | runs/003-top-placement.rst (run 003d) |
| Top hold slack at placement | | +31.4 ps | run 003d |
| Top routing overflow (global route estimate) | none | 0 (17.6% used) | run 003d |
| Top own logic cells (synthesis) | at most 54,000 (1.5 x 36,000) | 39,432 | runs/003-top-placement.rst |
| SLVT share | at most 28% of cells | 0% at both levels; the lane's repair after its clock tree needed none | `make targets` on the placed levels, run 004 |
| Outline | L in a 2:1 box | 438.5 x 219.2 um box | runs/003-top-placement.rst |
| Top clock tree and routing; DRC and LVS of either level | | not run | |
| Revision B | 1,013.76 MHz by ECO | not started | |

No whole `signoff run` has been made yet, since the top is not routed, so
`signoff/pending` does not exist yet. What CI runs of `signoff` passes:
lock, design, bench, mutants and coverage on both levels (lane 28 of 30 and
18 of 20 mutants caught, top 27 of 30 and 17 of 20; lines and branches 100%
in the lane, lines 100% and branches 99.5% in the top), and `--early` on the
placed lane and on the top's netlist. The timing and layout groups have run
on the routed lane only (run 004). Gate-level simulation, equivalence,
crossings and the decks (DRC, LVS) have not run at either level.

The top logic is about twice the size planned and does not fit the arm
alone, so it also takes the lower leg's leftover space right below the arm,
with `u_lane2` and `u_lane3` together at the east end (run 003). The lane
was routed to GDS (run 004): in its third pass every timing and layout
check of `signoff` passes (slack, clocks, electrical, sdc, constrained,
exceptions, corners, parasitics, placement, macros, grid, routing, power,
IR), with hold at FF only 2.1 ps inside its limit. The next work is timing
repair and the clock tree of the top, routing of the top, the decks and the
first whole sign-off run of each level.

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

- `signoff run --only lock,design,bench,mutants` on `signoff/txeq_lane.toml`
  and `signoff/txeq_top.toml`;
- the lane's flow from synthesis through placement (`make LEVEL=txeq_lane place`),
  which stops on an unconstrained endpoint, a constraint that matches nothing,
  an illegal macro or an unconnected supply;
- `signoff run --early` on the placed lane and on the top's synthesized netlist;
- `scripts/check_floorplan.tcl` on the placed lane (utilization, keep-outs,
  pin sides, macro orientation, scan chains, routing layers).

It ends with a line `N passed, N failed`.

Other targets, each with `LEVEL=txeq_lane` or `LEVEL=txeq_top`: `synth`,
`floorplan`, `pdn`, `place`, `abstract` (LEF and one Liberty view per
corner), `check`, and the project's own checks `xcheck` (four-state reset
simulation in Icarus), `targets`, `scan-sim` and `flat-timing`, each with a
`-bad` twin that shows it failing on a bad input. `make bench` runs the
testbench outside `signoff`.
