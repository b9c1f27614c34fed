.. ============================================================================
.. 004-lane-backend.rst : lane clock tree, routing and GDS, first pass
.. ============================================================================

Run 004: lane clock tree, routing and GDS, first pass
=====================================================

The placed lane of run 002 (``build/txeq_lane/place.odb``, 30,796 cells)
was taken through the clock tree, routing, fill and stream-out with
``flow/cts.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` (``make cts
route finish gds``, rules in ``flow/backend.mk``), in a scratch copy of the
tree at 8 threads. Each result was checked with ``signoff run
signoff/txeq_lane.toml --only timing,layout``. The lane was run three times. The
second pass differs from the first only in the input hold allowance of
section 4, and the third adds the SRAM hold margin of section 6. The
scripts in ``flow/`` are those of the third pass. Setup, the clocks,
the electrical limits, routing, power and IR pass. Hold missed by 4.1 ps at
two SRAM data pins at FF, and a third pass with a larger hold margin at
the SRAM inputs (section 6) passes every timing and layout check.

1. Flow
-------

The stages were run with the settings below.

=====================  ======================================================
Stage                  Settings
=====================  ======================================================
Clock tree             BUFx12_ASAP7_75t_L for root and branches, clock wires
                       estimated on M5, SRAM clock pins detached before the
                       tree and joined to the nearest register leaf after it
Timing repair          SS and FF Liberty in one session, SDC read again after
                       the tree, setup and hold together, hold margin 6 ps,
                       SLVT admitted, a second hold round after legalization
Global route           M2 to M6 (clock M4 to M6), adjustment 0.25, then one
                       incremental round of repair_design and repair_timing
Detailed route         default iterations, 8 threads
Finish                 FILLER and FILLERxp5 of each Vt, no decap after
                       routing, DEF and database written before extraction
Stream-out             ORFS ``def2stream.py`` with the platform's layer map
                       and a technology file with absolute LEF paths
=====================  ======================================================

The tree builder put the 34 clock gates on a shallower tree of their own,
with four delay buffers at the root to balance it against the register
tree. The two SRAMs were joined to ``clknet_leaf_82`` and
``clknet_leaf_90``, 11.8 and 12.4 um from their drivers.

2. Figures per stage
--------------------

The table gives each stage's own figures for the second pass. Placement
is at SS with ideal clocks. The clock tree and global route stages use
estimated parasitics, and the routed column uses parasitics extracted in
``finish.tcl``. The flow's hold figures after the tree include the extra
15 ps on the inputs.

=====================  ==========  ==========  ============  ==========
Figure                 Placement   Clock tree  Global route  Routed
=====================  ==========  ==========  ============  ==========
cells                  30,796      32,890      32,950        32,950
utilization            51.9%       54.1%       --            54.1%
setup WNS SS (ps)      +174.5      +110.2      +89.3         +118.5
setup WNS FF (ps)      --          +267.6      +263.4        +264.9
hold WNS SS (ps)       +20.1       +12.2       +13.7         +8.3
hold WNS FF (ps)       --          +3.1        +1.2          -4.1
hold TNS FF (ps)       --          0           0             -7.1
hold buffers added     --          1,255       60            --
SLVT cells             --          0           0             0
overflow               0 (17.6%)   --          0 (18.6%)     --
router violations      --          --          --            0
=====================  ==========  ==========  ============  ==========

Setup repair found no violations, so no cell was swapped to SLVT. The
tree read as follows after repair, from placement estimates.

=======  ================  ================  =========
Corner   Earliest flop     Latest flop       Skew (ps)
         insertion (ps)    insertion (ps)
=======  ================  ================  =========
SS       306               391               85
FF       174               231               57
=======  ================  ================  =========

Detailed routing took five iterations (5,797, 537, 230, 5 and 0
violations) and left 144,205 um of signal wire
and 298,679 vias. The four stages took 18 min 0 s together, of which the
detailed router took 13 min 46 s and the clock tree about 1.5 min. The
sign-off run took 4 min 49 s.

3. Sign-off
-----------

The checks of the timing and layout groups gave the verdicts below for
the second pass.

===========  =======  ======================================================
Check        Verdict  Figures
===========  =======  ======================================================
slack        FAIL     setup +113.2 ps SS, +229.8 TT, +269.1 FF, hold +8.3 ps
                      SS, +5.0 TT, -4.1 FF (same in shift mode)
clocks       PASS     mean arrival 317.0 ps SS, 233.3 TT, 187.7 FF, port
                      skew 15.0 ps (limit 50.9), slew 37.7 ps at TT
electrical   PASS     worst slew 223 ps (limit 320), worst load 10.8 fF
sdc          PASS
constrained  PASS
exceptions   PASS     2 exceptions, 0 endpoints excepted
corners      PASS
parasitics   PASS     every loaded net annotated
placement    PASS     32,950 cells, utilization 54.1%, taps within 12.4 um
macros       PASS
grid         PASS
routing      PASS     0 violations, 0 opens, 0 shorts
antenna      N/A      the kit has no antenna rules
power        PASS     27.3 mW at TT (15.6 mW in the SRAMs, 3.0 mW clock)
ir           PASS     0.55% on VDD and VSS
===========  =======  ======================================================

4. Hold at the obs_data inputs
------------------------------

In the first pass every failing endpoint was an ``obs_data_q`` register
fed straight from its port buffer:

::

    fail hold/func/FF: -0.006925 ns (at least 0), obs_data[25] to
         obs_data_q[25]_reg/D; 3 of 8484 endpoints miss, by 0.01208 ns in all

The input's minimum delay is 0 ps from the mean clock arrival. In the
extracted tree the capturing flop is clocked 26 ps after the reference
flop, and the flow's own report of the path reads:

::

    172.28 ^ u_fir/g_tap[2].partial[0][1]_reg/CLK (SDFHx1_ASAP7_75t_L)
    198.71   data arrival time
    197.99 ^ obs_data_q[25]_reg/CLK (SDFHx1_ASAP7_75t_L)
    -10.44   slack (VIOLATED)

On placement estimates these paths had more than the 6 ps margin, so hold
repair left them alone. The second pass lowers every input's ``-min``
delay by 15 ps in the flow's own sessions before each repair, and the
committed SDC is unchanged. All input hold paths then passed, at a cost
of 107 more hold buffers and 12.5 ps of setup at SS.

The table compares the two passes at sign-off.

=====================  ===========  ===========
Figure                 First pass   Second pass
=====================  ===========  ===========
cells                  32,843       32,950
setup SS (ps)          +125.7       +113.2
hold SS (ps)           -5.4         +8.3
hold TT (ps)           -3.1         +5.0
hold FF (ps)           -6.9         -4.1
failing endpoints FF   3            2
router violations      0            0
=====================  ===========  ===========

A hold repair on the routed first-pass database with extracted
parasitics was also tried (102 buffers). Its detailed route rose to
475,600 violations in the first iteration and was stopped.

5. Hold at the SRAM data pins
-----------------------------

The two endpoints that still fail are ``wd_in`` pins of
``u_capture/u_obs_sram``, launched by the gated ``u_capture/word``
registers. The SRAM's clock pin is reached 38 ps after the launching flop,
and its Liberty hold time is 50 ps:

::

    169.29 ^ u_capture/word[0][58]_reg/CLK (SDFHx1_ASAP7_75t_L)
    261.40   data arrival time
    207.52 ^ u_capture/u_obs_sram/u_macro/clk (fakeram_256x64)
     50.00   library hold time
     -4.12   slack (VIOLATED)

The flow's placement estimate showed these paths above the margin as
well. The next pass can hang the SRAM clock pins on an earlier tap of the
register tree, or give the SRAM's data and address pins their own hold
allowance ahead of repair.

6. Hold at the SRAM inputs, third pass
--------------------------------------

The SRAM clock pins are joined to their register leaf only after the
tree, and the routed leaf and data nets reach the SRAM later than the
placement estimate shows. The estimate of ``wd_in[45]`` after the tree
read +9.8 ps at FF, while the routed ``wd_in`` pins missed by 4.1 ps. The
loss of about 14 ps is more than the 6 ps hold margin of the repair.

The third pass sets a hold uncertainty of 28 ps on the two SRAM clock
pins in the repair session of ``flow/cts.tcl``, in place of the clock's
8 ps, so that every SRAM input is repaired with 20 ps more margin. The
committed SDC is unchanged. The tree stage inserted 1,508 and 2 hold
buffers (1,255 before). Setup at SS fell by 82 ps. The worst setup
path now runs from the input ``cap_rd_addr[9]`` through six hold buffers
to ``u_capture/obs_count[9]_reg``.

The table compares the second and third passes at sign-off.

=====================  ===========  ===========
Figure                 Second pass  Third pass
=====================  ===========  ===========
setup SS (ps)          +113.2       +31.3
setup TT (ps)          +229.8       +228.3
hold SS (ps)           +8.3         +9.6
hold TT (ps)           +5.0         +6.2
hold FF (ps)           -4.1         +2.1
failing endpoints FF   2            0
=====================  ===========  ===========

7. Open items
-------------

* Hold at FF has 2.1 ps left after the third pass, less than the 4 to
  6 ps that flat timing at the top can take.
* ``drc`` and ``lvs`` were not run, nor the function and logic groups.
* Hold figures of the flow's own sessions read some 7 ps better than a
  fresh session on the same database (+10.1 against +3.4 ps at SS after
  the first-pass tree). The cause was not traced.
