.. ============================================================================
.. 013-lane-utilization.rst : attempts at the lane's utilization band
.. ============================================================================

Run 013: attempts at the lane's utilization band
================================================

The routed lane's utilization is 54.3% (54.31% by the targets script)
against the band of 52 +- 2 points that *TXEQ checks beside sign-off*
(section 2.2) derives from the specification's 52%. The die is a limit of
the specification (at most 11,500 um2, 115.56 x 99.36 um), so the band can
only be met with less cell area. The lane is 51.8% after placement; the
tree and hold repair add 2.5 points (1,479 hold buffers at the tree stage
of run 012a, about 1.0 point of the core of about 11,020 um2).

Each attempt below starts from the placed lane of run 012a (commit a4fd772,
lane identical to run 005d's flow) and reruns only the tree stage at 6
threads, in a separate work tree, with the change made through an
environment variable that the committed flow does not have. None of the
changes is committed. The figures are the tree stage's own report
(``cts.txt``, placement parasitics).

1. Changes tried
----------------

* 013a, delay cells for hold: the HB1xp67 to HB4xp67 cells, barred by the
  flow's ``*xp*`` pattern, admitted for the tree stage's repair::

      unset_dont_use [get_lib_cells */HB*]

  ahead of ``repair_timing -setup -hold``. They give more delay per cell
  than the BUFx2 that hold repair uses otherwise.
* 013b, area recovery on setup slack: after hold repair and legalization,

  ::

      repair_timing -recover_power 100 -setup_margin 20
      detailed_placement
      repair_timing -hold -hold_margin 12 -max_utilization 70

  which downsizes cells wherever setup slack at SS exceeds the flow's
  setup margin of 20 ps (the lane had +126 ps after the tree).
* 013c, both.

2. Figures
----------

=======================  ===========  ===========  ===========  ===========
Figure                   012a         013a         013b         013c
=======================  ===========  ===========  ===========  ===========
cells                    33,191       32,749       33,191       32,749
hold buffers             1,479        1,037        1,479        1,037
cells resized            --           --           1,630        1,767
utilization              54.3%        54.2%        54.1%        54.2%
setup SS (ps)            +126.4       +37.2        +60.1        +15.7
hold SS (ps)             +29.6        +30.3        +29.6        +30.3
hold FF (ps)             +10.1        +10.9        +10.1        +10.9
=======================  ===========  ===========  ===========  ===========

::

    013a  [INFO RSZ-0032] Inserted 1033 hold buffers.
    013b  [INFO RSZ-0141] Resized 1630 instances.
    013c  [INFO RSZ-0141] Resized 1767 instances.

3. Diagnosis
------------

The delay cells cut the hold buffers by 30%, but an HB4xp67 (0.102 um2)
is larger than the BUFx2 (0.073 um2) it replaces, so the area fell by 0.1
point only, and the slower cells on paths that also carry setup took 89 ps
of setup slack at SS. Area recovery gave back 0.2 points for 66 ps of
setup, and the two together gave neither more area nor slack. Routing adds
about 0.01 to 0.2 points to the tree stage's figure (54.3% to 54.31% in
run 005d), so none of the three would reach 54.0% routed, and each costs
setup that revision B needs (30.8 ps at SS, on top of the flow's 20 ps
margin).

With the three earlier attempts on hold buffers (the planned SRAM clock of
run 005, 1,572 to 1,420 to 1,541 buffers, always 54.2% to 54.3%), the band
stays in ``signoff/pending`` with its best routed figure, 54.31%, and what
limits it: the die that the specification fixes at 52% of the synthesized
netlist, and about 2.5 points of tree, hold and repair cells that every
routed lane has added since run 004b.
