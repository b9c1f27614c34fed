.. ============================================================================
.. 005-lane-backend-second-pass.rst : lane clock tree, margins, final report
.. ============================================================================

Run 005: lane back end, second pass
===================================

The lane was taken through the back end again with a planned SRAM clock,
split and placed clock gates, one hold margin and one setup margin, a
final report timed as sign-off times it, and views written from the routed
database. Four runs were made, all at 6 threads.

=====  ==============================================  ====================================
Run    Sources                                         Purpose
=====  ==============================================  ====================================
005a   placement of run 002c, back end of commit       the scripts of run 004b again, as the
       dff5806                                         figures before
005b   frozen RTL (5a92b68), back end as in 005c       trial of the new stages through
       without the gate delay buffers                  routing, views and sign-off
005c   commit ba00dac, frozen RTL, clean build         ``make LEVEL=txeq_lane gds abstract``
       (``rm -rf build/txeq_lane``)                    from synthesis to views
005d   commit 7896876, placement of run 005c           the final lane: ``make cts route
                                                       finish gds abstract`` with the input
                                                       hold margin
=====  ==============================================  ====================================

Run 005b was placed before the outline was frozen, and its die came out
115.56 x 99.90 um (11,544 um2), over the locked goal of 11,500 um2, since
the frozen RTL and the new synthesis add cells. From run 005c on, the
floorplan takes the locked die of 115.56 x 99.36 um (``DIE_SIZE``). Run
005d changed nothing up to placement, so its placement is run 005c's.

The database that run 004b's table describes was not at hand: the folder
kept under that name held run 004's second pass (1,315 hold buffers, hold
-4.1 ps at FF at sign-off). Run 005a therefore repeated the scripts of
run 004b on the same placement, and gave its figures again (setup +31.3 ps
at SS, hold +2.1 ps at FF, 1,572 hold buffers). Every figure below marked
sign-off comes from ``signoff run signoff/txeq_lane.toml --only
timing,layout`` on the committed SDC.

1. SRAM clock
-------------

In run 005a the two SRAM clock pins were taken off the tree and joined to
the nearest register leaf, which put 25 fF more on that leaf and clocked
the SRAMs at about the mean. The 50 ps SRAM hold time was then met by
buffers, repaired against a 28 ps hold uncertainty on the SRAM clock pins:

::

    u_capture/u_obs_sram/u_macro/clk on clknet_leaf_82_dfe_clk_regs, 11.756 um from its driver
    [INFO RSZ-0032] Inserted 1508 hold buffers.

The worst setup path at SS ran from ``cap_rd_addr[9]`` through six hold
buffers (``hold1738``, ``hold1644``, ``hold1739``, ``hold1740``,
``hold1645``, ``u_capture/hold1646``) to ``u_capture/obs_count[9]_reg``,
with +31.3 ps left. In run 005d the worst setup path at SS runs from
``din_data[22]`` (600 ps input budget) through six hold buffers of the
input hold margin to ``u_fir/sample[22]_reg``, with +127.6 ps left.

Each SRAM now gets a clock buffer of its own beside its clock pin, fed
from the register tree branch that gives the planned lead of 95 ps at SS
ahead of the mean flop arrival. The lead and its bounds (at least 41 ps at
FF for hold at the SRAM inputs, at most 270 ps at SS for their setup) are
derived in section 7.5 of *TXEQ specification*. The branch is picked from
the six whose arrival is nearest, so the lead reached is not exactly the
planned one:

::

    u_capture/u_obs_sram/u_macro/clk from clknet_0_dfe_clk_regs through clock_buffer_u_obs_sram, lead 84.9 ps at SS (planned 95), 50.3 ps at FF
    u_capture/u_tx_sram/u_macro/clk from dfe_clk_regs through clock_buffer_u_tx_sram, lead 121.1 ps at SS (planned 95), 70.8 ps at FF

On the routed lane the leads are 76 and 115 ps at SS and 45 and 68 ps at
FF, inside the bounds. In the trial on placement estimates, no SRAM input
was among the 954 endpoints under the 12 ps margin before repair, which
were 778 scan inputs, 107 data inputs behind input ports, 49 SE pins and
20 others. The 28 ps
SRAM uncertainty is gone. The -15 ps input delay became the input hold
margin of section 4.

The hold buffers fell only from 1,572 to 1,541, because the hold margin
rose from 6 to 12 ps and the inputs keep a margin of their own. Most hold
buffers serve the scan chains, whose links cross between gated and free
branches of the tree.

2. Clock tree
-------------

In run 005a the tree builder put the 34 clock gates on a tree of their
own. The correlator's gate alone clocked 1,178 flops, and its deep branch
made the builder delay the register tree by four buffers at its root and
18 delay buffers in all:

::

    [INFO CTS-0011]  Clock net "dfe_clk" for macros has 34 sinks.
    [INFO CTS-0036]  inserted 18 delay buffers

Before the tree, every gate with more than 160 loads is now split by
location (k-means) into copies that share its enable and test enable, and
every gate is placed at the centre of its loads. After the tree, a gate
whose flops lead the mean by more than 12 ps at SS gets one delay buffer
for each 28 ps of lead:

::

    u_correlator/u_clock_gate/u_icg split into 8 gates of 132 124 107 126 228 118 211 127 loads
    u_capture/u_clock_gate/u_icg split into 2 gates of 83 152 loads
    [INFO CTS-0036]  inserted 12 delay buffers
    u_correlator/u_clock_gate/u_icg_6 led the mean by 19.7 ps at SS, -0.1 ps after its delay buffers

The table gives the tree's figures at SS on the routed lane. Insertion and
skew are sign-off's (``clock_latency_ns``, ``clock_skew_ns``), midway
between early and late arrival at the flops. The early/late spread is the
earliest early arrival to the latest late arrival at the flops, the
measure that gave 306 to 391 ps after run 004b's tree on placement
estimates.

=============================  ===========  ===========
Figure                         Run 005a     Run 005d
=============================  ===========  ===========
mean insertion SS (ps)         320.6        291.4
skew at the flops SS (ps)      43.6         41.3
skew at the flops FF (ps)      31.3         27.0
early/late spread SS (ps)      87.9         83.6
                               (283-371)    (246-330)
delay buffers                  18           12
delay buffers at the root of   4            2
the register tree
clock slew at TT (ps)          37.4         21.6
port skew SS (ps)              14.4         20.5
=============================  ===========  ===========

Two delay buffers remain at the root of the register tree, so that target
was not met. The copies of the correlator's gate came out of the k-means
with 107 to 228 loads. A try that moved early gates to other branches of
the gate tree overloaded those branches (skew 60 ps on placement
estimates), and one with gates of at most 40 loads read -195 ps of setup
at SS before repair, not traced further, so both were dropped.

``scripts/targets.tcl`` does not measure the skew at the flops: it holds
port registers to 30 ps from the mean. It counts the SRAMs among them, so
it reports the planned SRAM lead as a miss (124.6 ps at SS, 73.6 ps at FF).
Sign-off's port skew, which leaves the SRAMs out, is 20.5 ps (limit
50.9 ps).

3. Flow timing against sign-off
-------------------------------

The flow's final report read setup at SS 5.2 ps (run 004) and 6.3 ps (run
005a) better than sign-off, and hold figures of its sessions read better
than fresh ones. On run 004's database the worst setup path was the same
in both, with the same cell and wire delays (``hold1861`` 33.70 ps in
both), but its input delay counted from another register:

::

    flow       333.50 ^ u_fir/g_tap[2].partial[0][1]_reg/CLK   slack 118.45
    sign-off   338.70 ^ u_fir/g_tap[2].digits[0][23]_reg/CLK   slack 113.21

``at_mean_arrival`` picks the register nearest the mean clock arrival when
the SDC is read. The flow read the SDC with two corners loaded, so that one
register had to serve both, and before the SPEF, so that the mean was that
of a tree without wires. Timed again on the same database, with one
corner and the SDC read first, setup at SS was +116.38 ps, and with the
SPEF read first +113.21 ps, equal to sign-off's (and -4.12 ps hold at FF,
+229.76 ps setup at TT, equal as well). The extra constraints of the flow
(the released ``scan_en``, the -15 ps input delay, the SRAM uncertainty)
were not in that report, and the extraction was the same as sign-off's,
whose via resistances (17.2 ohm on V1 to V3) the database already holds.

``finish.tcl`` now writes the database, DEF, netlist and SPEF in one
session and times each mode and corner in a session of its own, from the
committed SDC, with the SPEF read before the SDC and again after it. The
table compares its WNS with sign-off's on run 005c.

=======  =============  ==============  =============  ==============
Corner   Setup, flow    Setup,          Hold, flow     Hold,
         (ps)           sign-off (ps)   (ps)           sign-off (ps)
=======  =============  ==============  =============  ==============
SS       +127.6         +127.64         +24.5          +24.54
TT       +216.8         +216.84         +14.5          +14.52
FF       +258.3         +258.31         +6.6           +6.61
=======  =============  ==============  =============  ==============

Shift mode agrees as well (setup +7,438.4 against +7,438.40 ps at SS,
hold the same as in func).

OpenSTA passes no edge through a clock gate whose SE is held at 1, so in
shift the gated flops were left untimed and the port budgets counted from
a register chosen without them (hold at FF +5.2 ps against sign-off's
+0.8 ps on run 005c). The shift sessions now read copies of the flop
libraries, written to the build folder, without the clock gates'
condition on their clock arc.

The repair sessions of the clock tree and routing stages still load SS and
FF together, as the specification asks, so their port budgets count from a
register chosen for both corners. The hold margin covers that difference.

4. Hold margin
--------------

Hold at FF ended at +2.1 ps in run 004b, while flat timing at the top reads
hold inside a block 4 to 6 ps worse. On run 005a, the hold slack of each of
the 2,944 endpoints under 20 ps was compared between the global route
estimate of the routed database and the extracted parasitics at FF: the
loss was 0.6 ps at the median, 6.1 ps at the 99th percentile and 15.1 ps at
most. The lane's hold margin is therefore 12 ps (6 ps for flat timing and
6 ps for routing), set in ``flow/settings.tcl`` as the only hold margin.

Run 005c, with the 12 ps margin alone, ended at +0.8 ps at FF on the
``obs_data`` inputs:

::

    158.26 ^ u_correlator/head_re[2][2]_reg/CLK        (input budget reference)
    196.58   data arrival time   obs_data[13] to obs_data_q[13]_reg/D
    184.40 ^ obs_data_q[13]_reg/CLK
      0.76   slack (MET)

The repair sessions load SS and FF together, and the register that the
input budgets count from there is not the one sign-off picks for FF on
the extracted tree, so these paths looked 11 ps better to the repair.
Run 005d adds an input hold margin of 12 ps to the same table, which
lowers every input's ``-min`` delay during repair. Hold at FF at sign-off
is then +6.6 ps, which covers the 4 to 6 ps of flat timing. The worst
paths inside the lane read +6.8 ps at FF in run 005c.

5. Setup margin and revision B
------------------------------

Setup is repaired with a margin of 20 ps at SS (``repair_timing
-setup_margin``), set once in ``flow/settings.tcl``. Revision B takes
30.83 ps from every ``dfe_clk`` path. The final report lists the endpoints
whose slack at SS is under 30.83 ps and the cells on their worst paths
(``final_revb_cells.txt``).

At sign-off, setup at SS is +127.6 ps, so no endpoint has less than
30.83 ps: the list is empty (0 endpoints, 0 cells), and revision B's
period of 986.43 ps is met by about 97 ps with no ECO. No cell was swapped
to SLVT (0 of 33,258 cells, the limit is 28%).

6. Views
--------

``VIEW_STAGE`` is ``final``, so the abstract rule of the Makefile depends on
the final database. The LEF is written from it, and each Liberty view in a
session with its one corner loaded, from the SDC without
``set_driving_cell`` and with the routed database's SPEF. The table gives
the views' figures: clock to output at the smallest load of the tables
(2.88 fF), and the clock tree path arcs that the top balances its tree
against.

=======  ==================  ==================  ==================
Corner   Clock to output     min clock tree      max clock tree
         (ps)                path, rise (ps)     path, rise (ps)
=======  ==================  ==================  ==================
SS       359.5 to 501.8      140.4               278.6
TT       268.3 to 369.9      109.6               212.7
FF       213.9 to 293.8      91.4                175.0
=======  ==================  ==================  ==================

The fastest output at SS and TT is ``scan_out[1]``, at FF
``sts_cor_peak[7]``, and the slowest ``sts_bank[1]``. The minimum clock
tree path is that of the SRAM clock pins and clock gates. The mean flop
insertion in the lane's own report is 291.4, 213.3 and 170.8 ps at SS, TT
and FF, with the clock port driven by the SDC's BUFx4, which the views
leave out.

7. Sign-off
-----------

The checks of the timing and layout groups gave the verdicts below on run
005c.

===========  =======  ======================================================
Check        Verdict  Figures
===========  =======  ======================================================
slack        PASS     setup +127.6 ps SS, +216.8 TT, +258.3 FF; hold +24.5 ps
                      SS, +14.5 TT, +6.6 FF (shift the same)
clocks       PASS     mean arrival 291.4 ps SS, 213.3 TT, 170.8 FF, port skew
                      20.5 ps (limit 50.9), slew 21.6 ps at TT
electrical   PASS
sdc          PASS
constrained  PASS
exceptions   PASS     2 exceptions, 0 endpoints excepted
corners      PASS
parasitics   PASS
placement    PASS     33,258 cells, die 115.56 x 99.36 um (11,482 um2),
                      utilization 54.3%
macros       PASS
grid         PASS
routing      PASS     0 violations, M2 to M6, 146,748 um, 303,098 vias
antenna      N/A      the kit has no antenna rules
power        PASS     27.5 mW (15.6 mW in the SRAMs, 3.1 mW clock)
ir           PASS     0.89% (limit 1.0%), fed at the top's M7 crossings
===========  =======  ======================================================

The verdict line was ``SIGNOFF PARTIAL``, since only the timing and layout
groups ran (``build/so_lane_tl``).

8. Figures
----------

The table compares run 005a (run 004b's scripts) with run 005c. Timing
figures are sign-off's.

=============================  ===========  ===========  ===========
Figure                         Run 005a     Run 005c     Run 005d
=============================  ===========  ===========  ===========
cells                          33,207       33,137       33,258
hold buffers                   1,572        1,420        1,541
utilization                    54.3%        54.2%        54.3%
die (um2)                      11,482       11,482       11,482
setup SS (ps)                  +31.3        +145.4       +127.6
setup TT (ps)                  +228.3       +223.0       +216.8
setup FF (ps)                  +266.8       +257.4       +258.3
hold SS (ps)                   +9.6         +15.6        +24.5
hold TT (ps)                   +6.2         +7.6         +14.5
hold FF (ps)                   +2.1         +0.8         +6.6
endpoints under 30.83 ps, SS   0            0            0
SLVT cells                     0            0            0
router violations              0            0            0
IR drop                        0.55%        0.89%        0.89%
=============================  ===========  ===========  ===========

The IR figures differ in their feed points: run 005a was fed over the
lane's M6 pins, runs 005c and 005d at the top's M7 crossings (run 007).
Run 005d took 26 minutes from the tree to the views.

9. Open items
-------------

* Utilization is 54.3% after the tree and hold repair (51.8% after
  placement). The project's ``targets`` check allows 52% within 2 points
  and fails on it, as it did on run 004b's lane (54.28%). The die is
  frozen, so only fewer hold buffers can bring it down.
* ``targets`` also fails on the SRAMs' planned clock lead, which it counts
  as port register skew (124.6 ps at SS). The check leaves nothing out for
  macros whose clock is planned, and it was not changed here.
* Two delay buffers remain at the root of the register tree.
* The split clock gates add eight gate copies to the final netlist. The
  ``equiv`` and ``gatesim`` checks, which compare the final netlist with
  the synthesized one, were not run, nor ``drc`` and ``lvs``.
* The repair sessions still load SS and FF together.
