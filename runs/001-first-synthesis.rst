.. ============================================================================
.. 001-first-synthesis.rst : first lane synthesis and the tap count
.. ============================================================================

Run 001: first lane synthesis and the tap count
===============================================

The lane was synthesized with the project's flow (``flow/synth.tcl``: Yosys
with read_slang, hierarchy kept, LVT and RVT Liberty at SS, the delay mapping
script of ABC at 1,017 ps) at each tap count that the requirements accept.
Each run used the RTL of commit 02cc0a3 with only ``TAPS`` in
``rtl/txeq_pkg.sv`` changed, in a scratch copy of the tree.

The counts are taken from each run's ``synth.v``. Logic cells leave out
buffers and tie cells, as the size check of sign-off does.

====  ===========  ========  =======  ===========  ==============
TAPS  Cells        Buffers   Flops    Logic cells  Area (um2)
====  ===========  ========  =======  ===========  ==============
4     30,868       957       4,130    29,882       5,346
5     36,453       1,098     4,747    35,326       6,041
6     40,947       1,208     5,357    39,710       6,670
====  ===========  ========  =======  ===========  ==============

An earlier run on the first draft of the RTL gave 42,287 cells at five taps,
of which the correlator took 11,808. The correlator was then rewritten to
circulate its 32 lag sums through 16 adders (9,549 cells in the run above).

Four taps bring the lane nearest its estimate of 26,000 cells (29,882 logic
cells, 15% over), so ``TAPS`` is set to 4. The centre tap is then tap 1, the
equalizer has 12 real multipliers, the normal equations are of order 4 (14
entries) and the accumulator needs four multiply-accumulate units. The
latency stays at 9 cycles.

Every count here is a synthesis count before placement, scan insertion and
repair, which add cells.
