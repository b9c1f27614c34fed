.. ============================================================================
.. 007-integration-checks.rst : whole lane sign-off, IR feed points, own checks
.. ============================================================================

Run 007: whole lane sign-off, IR feed points and own checks
===========================================================

The routed lane of run 004b was taken through a whole ``signoff run
signoff/txeq_lane.toml`` (every group, both modes, every corner, DRC and
LVS), to show what the final lane's run will meet. The lane's IR run was
then given feed points at the top's M7 crossings, and the project's own
checks were run on the same lane and on the placed top of run 003d. The
database in the folder of run 004b is that of its second pass: its tree
stage inserted 1,254 and 1 hold buffers, and its own final report misses
hold by 4.12 ps at FF, as the second pass of run 004 did. The third pass
(+2.1 ps at FF) was not among the stand-ins.

1. Whole sign-off of the lane
-----------------------------

The run (``signoff run signoff/txeq_lane.toml -j 3 --out
build/so_lane_full``) took 23 min 11 s on a shared machine and ended as
follows.

::

    SIGNOFF FAIL txeq_lane (not signed off): 24 passed; failed: gatesim, rtl,
    structure, slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The table gives the verdict of each check.

============  =======  =======================================================
Check         Verdict  Figures and notes
============  =======  =======================================================
lock          PASS
design        PASS     14 items
bench         PASS     15 items, tested as ``txeq_tb.dut.u_lane0`` to ``3``
coverage      PASS
mutants       PASS     3 survivors listed (clock gate CLK inverted, a capture
                       count constant bit, ``u_correlator.accept`` stuck at 0)
gatesim       FAIL     0 of 24 items
size          PASS     31,022 synthesized cells
equiv         PASS     final against synthesized netlist, ``scan_en = 0``
rtl           FAIL     670 of 3,848 registers differ from the RTL
structure     FAIL     4 constant outputs not listed
crossings     PASS
placement     PASS     32,950 cells, core 11,022 um2
macros        PASS
grid          PASS
routing       PASS     144,210 um of signal wire
power         PASS     27.3 mW at TT, 15.6 mW of it in the two SRAMs
ir            PASS     0.55% on VDD and VSS, fed along the whole M6 pins
drc           PASS     36 of 120 windows; 10,574 markers in 11 stock rules
lvs           PASS     SRAMs as black boxes, metal traced to every pin
corners       PASS
parasitics    PASS
slack         FAIL     setup +113.2 ps SS, hold -4.1 ps FF in both modes
clocks        PASS
electrical    PASS
sdc           PASS
constrained   PASS
exceptions    PASS
goals         PASS     die 11,482 um2 (at most 11,500), 1 sample per cycle
record        ERROR    no row in ``runs/signoff.csv``
============  =======  =======================================================

1.1 Gate-level simulation
^^^^^^^^^^^^^^^^^^^^^^^^^

Every bench run fails on the synthesized netlist from the third random
start and from all ones, and on the final netlist from all ones:

::

    fail final/test=workload: fails from ones: BENCH FAIL: 4 errors, after:
         ERROR 2.034 ns: lane 0: dout_valid high in reset

The error comes only at the first judged falling edge, two cycles into the
reset, and the rest of each run is clean. The bench holds ``dfe_rst_n`` low
from time zero, so ``txeq_reset_sync`` never sees a falling edge. Its flops,
filled with ones, keep the reset released until the first rising edge of
``dfe_clk`` clears them, and every lane then takes the reset one cycle late.
A four-line Verilator model of the same flop, started from ones with its
reset low from time zero, read 1 at 0.1 ns and 0 only after the first edge.
In hardware the clear acts on the level at once. The fix lies in the
testbench: start ``dfe_rst_n`` high and drive it low a few picoseconds
later, so that the asynchronous assertion of *TXEQ specification*, section
7.3, happens in every start state. The rule of the bench (low from the
second rising edge in reset) then holds as specified. A scratch copy of the
bench with ``dfe_rst_n`` starting high and falling at 1 ps passed ``--only
gatesim`` on the same netlists, 24 of 24 items in 416 s. The bench in the
repository is unchanged.

1.2 Netlist against RTL
^^^^^^^^^^^^^^^^^^^^^^^

::

    fail registers: 670 of 3848 registers' next states differ from the RTL:
         u_correlator.tail_im[1][0], u_correlator.tail_im[1][10], ...
    note: 380 registers of the RTL have no partner: u_correlator.tail_re[2][10], ...

The registers that differ are whole arrays: ``u_correlator`` ``head_*`` and
``tail_*`` (16 words of 12 bits) and the ``digits``, ``partial`` and
``product`` registers of each FIR tap. ``equiv`` passes, so the final
netlist equals the synthesized one, and the mismatch is one of names.
Synthesis lets ``memory_share`` merge the words of these register arrays
before they are mapped to flops, so the netlist names ``tail_im`` as 2 words
of 96 bits, so that its ``tail_im[1][0]`` is another bit than the RTL's, and the three 47-bit
``partial`` words as one of 141 bits, while the RTL as ``signoff`` reads it
keeps 16 words of 12 bits. Registers of the same name are then paired with
the wrong bits. A Yosys run on ``txeq_correlator`` alone showed the two
forms: the flow's script gave ``tail_im[0..1][0..95]``, and ``proc;
memory_collect; memory_map`` ahead of ``synth`` gave ``tail_im[0..15][0..11]``.
The fix lies in the synthesis script: map register arrays to flops right
after elaboration, as the sign-off's own RTL reading does, and resynthesize.

1.3 Constant outputs
^^^^^^^^^^^^^^^^^^^^

::

    fail constant_output: 4 constant outputs not listed under [[allow]]
         what = "constant_output": sts_cap_obs_count[0], sts_cap_tx_count[0],
         sts_cor_peak[0], sts_cor_peak[12]

The capture counts step by two samples, and the peak is the halved sum
shifted left once within 11 bits, so these bits are zero by design in the
widths of *TXEQ interface: ports, registers, formats*. They need an
``[[allow]]`` entry with ``what = "constant_output"``, the four names and
that reason in the lane's configuration, or narrower ports.

1.4 Hold at FF
^^^^^^^^^^^^^^

::

    fail hold/func/FF: -0.004122 ns (at least 0), u_capture/word[0][58]_reg/QN to
         u_capture/u_obs_sram/u_macro/wd_in[2]; 2 of 8484 endpoints miss

These are the two SRAM data pins of run 004, section 5, which the third
pass of that run repairs with 20 ps more hold margin at the SRAM inputs.
The final lane is built with that pass's scripts.

1.5 Record
^^^^^^^^^^

``runs/signoff.csv`` has no row yet. ``make signoff`` runs both levels
with ``--record``.

2. Lane IR feed points
----------------------

Fed along the whole length of its M6 pins, the lane read 0.55% on both
rails, which leaves out the drop along the pins. ``scripts/feed_points.tcl``
found the crossings of the top's M7 straps (10.8 um pitch, VSS at 3.08 um
and VDD at 4.624 um from the die's west edge, on the placed top of run
003d) over each lane copy's M6 pins. The four copies sit at three phases of
the pitch, and each was run with ``--only ir`` on scratch configurations
holding its crossings.

=====================  ============  ============  ========================
Feed                   VDD (%)       VSS (%)       Worst point
=====================  ============  ============  ========================
whole M6 pins          0.547         0.552         ``u_tx_sram``
``u_lane0``, ``1``     0.658         0.868         ``u_tx_sram``
``u_lane2``            0.891         0.732         ``u_tx_sram``
``u_lane3``            0.727         0.870         ``u_tx_sram``
=====================  ============  ============  ========================

Each rail takes the copy with its worst drop, ``u_lane2`` for VDD and
``u_lane3`` for VSS, in ``signoff/txeq_lane.toml``. The committed
configuration was then run alone (``--only ir --out build/so_lane_ir``):

::

    PASS  ir           2 of 2 items passed, 477 s
            note: static, with ideal supplies: VDD at the 180 points of
            power.sources; VSS at the 180 points of power.sources
    drop/VDD: 0.89114 % (at most 1), 6.24 mV at u_capture/u_tx_sram/u_macro (66.14, 77.424)
    drop/VSS: 0.87043 % (at most 1), 6.09 mV at u_capture/u_tx_sram/u_macro (66.14, 77.04)

Both rails stay within the lane's 1.0%, with 0.11 and 0.13 points left.
Note that ``signoff`` adds the locked 5 mW of each ``fakeram_256x64`` to
the 2.8 mW that its Liberty gives, so each SRAM draws 7.8 mW here.

3. Own checks on the stand-ins
------------------------------

The table gives each check's result on the routed lane of run 004b
(sign-off views from section 1) and the placed top of run 003d.

==================  =======  ===========================================================
Check               Result   Figures
==================  =======  ===========================================================
``xcheck``          PASS     lane 8,000 cycles, 7,457 samples out; top 5,233 cycles,
                             19,438 samples out, 93 AHB transfers, 1 ERROR as expected
``targets`` lane    FAIL     utilization 54.11% (band 52 +- 2); SLVT 0 of 32,950; port
                             registers 16.1 ps (SS) and 11.4 ps (FF) from the mean
``targets`` top     PASS     SLVT 0 of 41,583; 7 macros; 9 channels, 2.25 to 10.67 um
``scan-sim`` lane   PASS     8 chains of 519 or 520 flops, 776 shift cycles
``scan-sim`` top    PASS     chains 0 to 7 of 2,651 to 2,656 flops through the four
                             lanes, chain 8 of 95, 2,912 shift cycles (11 min)
``flat-timing``     FAIL     lane alone: setup +113.2 ps SS, hold -4.1 ps FF; top with
                             lanes: setup -171.9 ps SS, hold -11.8 ps FF
``feed-points``     PASS     180 lane and 610 top points on each rail
``ir-sum``          FAIL     no sign-off report of the top yet
==================  =======  ===========================================================

The lane abort of the RTL that landed during this run (``cmd_op = 3``,
until then no operation) made the lane's reset simulation fail:

::

    cycle 8000: no correlation completed
    XCHECK FAIL txeq_lane: 1 faults

Its bench gave ``cmd_op = 3`` at cycle 200 as a no operation, which now
ends the capture and the correlation in progress. The bench keeps that
abort, starts a second capture and correlation at cycles 210 and 214, and
counts a capture only when both counts reach 512, since an aborted capture
also drops busy. The second capture ended near cycle 4,450 and the
correlation near 6,800, and both levels passed again on that RTL. The
``xcheck`` row above is of the RTL before the abort.

The lane's utilization grew from 51.9% at placement to 54.11% with the
tree's 1,255 hold buffers, past the band that the checks document derives.
At the top the flat views mix the lane's extracted SPEF with placement
estimates of the top, whose clocks are still ideal. Its worst setup path
is ``u_lane0``'s ``dout_data[5]`` to the east edge, and its worst hold path
is the tap store's write data, both seen before at placement (run 003).

4. Bad inputs
-------------

Each own check was run on its bad input and failed.

===================  ==================================================================
Target               Result
===================  ==================================================================
``xcheck-bad``       lane ``sts_err`` unknown in 72 cycles, top ``ahb_irq`` in 1,272
                     and ``ahb_hrdata`` in 9, XCHECK FAIL on both
``targets-bad``      lane SLVT 33.3%, an SRAM at R90, a port register 5,031 ps from
                     the mean; top channels of 14.00 um; TARGETS FAIL on both
``scan-sim-bad``     lane chain 2 wrong in 134 of 258 bits, SCAN FAIL on 1 of 8 chains
``flat-timing-bad``  16,364 loaded nets without parasitics in all four runs, FLAT FAIL
``feed-points-bad``  every point 5.4 um off its strap in both configurations, FEED FAIL
``ir-sum-bad``       lane VDD raised to 3.1% gave a sum of 3.991%, and a top report
                     without its ir check a missing figure, IRSUM FAIL on both
===================  ==================================================================

The ``ir-sum-bad`` runs took a copy of the lane's ``--only ir`` report
renamed as the top's, since the top has no report yet. A routed lane
without extracted views newer than its database also failed flat timing
(``final.odb is routed, and no extracted parasitics are newer``).

5. Final lane
-------------

The final lane (commit 7da7339, 33,258 cells) was copied unchanged and
judged with a whole run (``--out build/so_lane_final``) from the sources of
commit ace34e6, whose lane RTL, constraints and configuration equal those
of 7da7339. The run took 24 min 8 s and ended as follows.

::

    SIGNOFF FAIL txeq_lane (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults
    error run: runs/signoff.csv has no row for txeq_lane: run once with --record, and commit it

Every check but ``record`` passed, the three of section 1 among them. The
table compares the two lanes.

=====================  ==============  ==============
Figure                 Run 004b        Final lane
=====================  ==============  ==============
cells                  32,950          33,258
setup SS (ps)          +113.2          +127.6
hold SS (ps)           +8.3            +24.5
hold FF (ps)           -4.1            +6.6
port skew SS (ps)      15.0            20.5
clock slew TT (ps)     37.7            21.6
power TT (mW)          27.3            27.5
IR VDD / VSS (%)       0.55 / 0.55     0.89 / 0.87
DRC stock markers      10,574          10,892
gatesim                0 of 24         24 of 24
rtl, structure         FAIL            PASS
mutants survivors      3               4
=====================  ==============  ==============

The fourth survivor is the new abort condition of the correlator
(``'finish && !abort' inverted``, ``rtl/txeq_correlator.sv:334``). On this
lane the own checks gave: ``scan-sim`` PASS (8 chains of 519 or 520 flops),
``flat-timing`` PASS in all four runs (setup +128.2 ps at SS, hold +6.6 ps
at FF), and ``targets`` FAIL on utilization alone (54.31%). The SRAM
clocks arrive 84 and 125 ps ahead of the mean flop arrival at SS, as the
lead of *TXEQ specification*, section 7.5, intends, so the port register
measure of ``targets`` and ``flat-timing`` now leaves SRAMs and lanes out of
the mean and prints them apart, as that section sets. With them counted,
both checks had failed at 124.6 ps.

A second whole run of the same lane with ``--record`` (default folder
``build/signoff/txeq_lane``, sources of commit 81557c0, whose lane sources
are those above) wrote the lane's row of ``runs/signoff.csv`` and took
26 min 18 s:

::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS txeq_lane: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Its figures equal those of the first run. This is the lane run that the
top's ``levels`` check reads.

6. Open items
-------------

* ``gatesim``, ``rtl`` and ``structure`` need the testbench, synthesis and
  configuration fixes of sections 1.1 to 1.3. All three landed during this
  run (commits 8ffbc61 and bd2ad36) and take effect from the final lane on.
* The lane's utilization target fails on every routed lane of this size
  (54.11% and 54.31%). Either the target is judged at placement, where the
  specification sizes the core, or the core is sized so that the routed
  lane lands within 52 +- 2%.
* The IR sum and flat timing with extracted parasitics of both levels wait
  for the top's first whole sign-off run.
