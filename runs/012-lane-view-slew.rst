.. ============================================================================
.. 012-lane-view-slew.rst : the lane views' input slew and the flat miss
.. ============================================================================

Run 012: the lane views' input slew and the flat miss into u_lane3
==================================================================

Flat timing across the levels on run 011c failed setup at SS by 38.9 ps on
five ``din`` inputs of ``u_lane3``, which the top's own sign-off passed by
+26.2 ps on the lane's views. This record gives the cause, the fix in the
way the views are written, an experiment run that was cut off, and the
rebuild of both levels by ``make signoff`` with the fix (run 012a).

1. What the views gave the top
------------------------------

``write_timing_model`` writes each data input of the lane with one scalar
setup and one scalar hold value against ``dfe_clk``, taken at the slew that
the writing session gives the input, and it writes no slew limit on the
pin. The views were written from the lane's SDC without its driving cell,
so every input was characterized at an ideal edge. An excerpt of the SS
view as the fix now writes it (the hold value, taken at no slew, is the
same as in the earlier views):

::

    pin("din_data[5]") {
      direction : input;
      max_transition : 60;
      capacitance : 1.9882;
      timing() {
        related_pin : "dfe_clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("-31.76971");

Read on 011c with the lane's views and signoff's extracted parasitics
(an OpenSTA session at SS on the committed SDC, the lane pins' slews
listed), 214 of the 492 lane data pins were driven at over 60 ps of slew,
131 at over 80 ps and 9 at over 300 ps. The worst, ``u_lane2/cmd_delay[0]``,
had 1,209 ps: its net from a BUFx6f repeater (66 fF, 13 kohm) was routed as
a long M2/M3 detour, with 117 um of M2 along the die's bottom edge and a
wire delay of 403 ps. signoff's electrical check saw none of these, since
the views put no limit on the lane's pins, and its worst slew at the top,
300.3 ps, was on the top's own pins.

At the flat miss, ``din_data[96]`` reached the lane pin of ``u_lane3`` at
110 ps of slew after the first of five hold buffers (56 ps and its wire),
and the lane's input path read slower flat than its view's setup value at
an ideal edge: about 49 ps of the gap between the top's +26.2 ps and the
flat -38.9 ps. The remainder is the lanes' 40 ps lead at SS (section 4).

2. Fix
------

``write_view`` in ``flow/settings.tcl`` writes each corner's view twice,
once with every data input at the views' slew limit of 60 ps and once at
no slew, and ``scripts/view_limits.py`` joins them: setup and recovery from
the first, hold and removal from the second (in the lane's flops setup
grows and hold shrinks with the input slew, so each is the bound for any
slew up to the limit), and ``max_transition : 60`` on each of the 137 data
inputs. The top's repair then drives every lane pin within 60 ps, and
signoff's electrical check judges the lane pins against it. The script
stops on any other difference between the two views; given the SS view as
one input and the FF view as the other it stopped with::

    view_limits: line 1 differs outside a setup or hold values line (no timing
    group): 'library (txeq_lane_SS) {' against 'library (txeq_lane_FF) {'

and given one joined view twice with ``input cap_rd_en already has a
max_transition``.

On the routed lane of run 012a, views of SS written at 0, 60 and 100 ps of
input slew (one OpenSTA session on its final database and SPEF, the SDC as
the views stage reads it) gave these changes against the view at no slew,
over the 246 setup and the 246 hold values:

=======  ====================  ====================
Slew     setup (ps)            hold (ps)
=======  ====================  ====================
60 ps    +16.1 to +20.1        -20.1 to -16.1
100 ps   +23.4 to +30.0        -30.0 to -23.3
=======  ====================  ====================

Hold shrinks with slew, so the values at no slew bound it, and the joined
view's hold values are those of the earlier views. 60 ps was chosen as the slew that
most of the top's repaired nets already met on 011c (278 of 492 pins) at a
cost of 20 ps on each lane input path. The top's functional SDCs now drop
their driving cell in the view sessions of the hand-off, as the lane's do.

3. Experiment run 012 (cut off)
-------------------------------

Run 012 rebuilt the top on the joined views from 011c's power grid, at 6
threads, before the fix was committed. At placement it had 43,065 cells
(011c 42,488), a global route overflow of 71 at the placement estimate
(011c 12) and setup -243.6 ps at the estimate (011c -292.3). After the tree
and its repair: setup -35.8 ps at SS with TNS -176 ps (011c -5.9), hold
+10.6 ps at SS and +4.3 ps at FF, FF setup +183.3 ps, 45,166 cells, 1,160
hold buffers and 0.6% SLVT. The worst path was ``din_data[91]`` into
``u_lane3``: its port budget counts from the mean of the port registers
(the launching reference at 641 ps), the lane's flops were clocked at
about 570 ps, and a 102 ps wire ran to the lane pin. The run stopped in
routing when the machine was shut down, and its databases were lost; it
was not repeated, since run 012a rebuilds the same flow from a clean
checkout.

4. The lanes' lead and the port registers
-----------------------------------------

``flow/cts.tcl`` clocks the lanes' flops 40 ps ahead of the top's at SS,
because the trunk to the lanes is mostly wire and slows less from FF to SS
than the top's buffers: balanced at SS, the lanes ran 118 ps behind the top
at FF and missed hold at their inputs by 30 ps (run 006a). The lead costs
every path from the top into a lane 40 ps of setup at SS, and it is the
cause of the second flat miss: the port registers across the levels lay
48.6 ps (SS) and 40.5 ps (FF) from their mean on 011c, against the
project's limit of 30 ps (the setup uncertainty). A smaller lead trades
FF hold at the lane inputs and the spread at FF for SS setup.

Run 012b measured how far the trunk tracks the top's tree, on the tree
stage of run 012a and on a copy of that stage with the trunk's buffers at
most 50 um apart in place of 100 (an environment setting in a separate
work tree, not committed; 6 threads, from 012a's placement). One OpenSTA
session a corner read each tree database with the committed SDC and the
flow's clock wire estimate (M5), and compared the mean arrival at the
top's 4,751 flops with each lane's pin arrival plus the lane's mean flop
insertion at that corner (its view's ``max_clock_tree_path`` arc less the
spread between its latest and mean flop in the lane's own report: 261.5 ps
at SS and 162.9 ps at FF):

=============================  ==========================  ==========================
Figure                         012a (100 um)               012b (50 um)
=============================  ==========================  ==========================
top flops, mean SS / FF        640.2 / 377.9 ps            718.7 / 423.5 ps
lanes against the top, SS      -44.2 to -32.6 ps           -47.4 to -29.3 ps
lanes against the top, FF      -18.3 to +6.1 ps            -15.9 to -9.7 ps
lanes' shift from SS to FF     +26 to +39 ps               +20 to +38 ps
setup after the tree, SS       -35.8 ps (TNS -176)         -58.2 ps (TNS -619)
=============================  ==========================  ==========================

The lanes' flops come about 30 ps later against the top's at FF than at
SS, not the 118 ps of run 006a, whose trunk and balance differed. Halving
the buffer pitch added cell delay to the trunk (u_lane3 +304.8 ps against
+241.2 ps before balancing), so the top's root took more delay buffers
(mean 718.7 ps), and it tracked the corners no better: 012b is not taken.
With about 30 ps of relative shift between the corners, the lanes' own
spread of port registers (their flops span 41.3 ps at SS in the lane's
report) and the top's port registers, no single lead puts every port
register within 30 ps of the mean at both corners; a lead of about 15 ps
would centre the lanes (-15 ps at SS, +15 ps at FF) at the cost of about
25 ps of FF hold at the lane inputs, which the same paths pay in SS setup.

5. Run 012a: make signoff with the fix
--------------------------------------

To be completed from the run.
