.. ============================================================================
.. 010-top-register-names.rst : register names of the synthesized top
.. ============================================================================

Run 010: register names of the synthesized top
==============================================

Sign-off's rtl check pairs each register of the RTL with a flop of the
netlist by name. On the top of run 009f it left 38 registers of the solver
unproved. Run 010 found where synthesis hid their names, changed the
synthesis script, and ran the check again on the synthesized top over its
floorplan database, as in run 009.

1. Cause
--------

The solver reads its entry table (a constant indexed by row and column)
through six variable part-selects. Yosys turns each into a ``$bmux``, the
memory pass of ``synth`` turns those into ROMs, and ``memory_dff`` then
merged the registers that address three of them into the read ports:

::

    Checking read port address `$auto$memory_bmux2rom.cc:63:execute$86640'[0] in module `\txeq_solver$txeq_top.u_solver': merged address FF to cell.

``memory_map`` later rebuilt those ports as 12 data flops behind the ROMs,
which carry no register name and leave synthesis as ``u_solver._16840_``
and the like. ``state`` and the three queue entries have no partner among
them, and ``pivot_q`` follows from ``state``.

With that fixed, three registers of the solver's multiplier remained. The
words of ``m1_rows`` are flops from the early ``memory_map`` and their nets
carry no ``hdlname``. Where ``level4_sum`` equals a word bit, ``opt_clean``
kept the sum's name for the net, and the flops of ``m1_rows[2][51:52]``
left synthesis as ``level4_sum[51:52]_reg``.

2. Fix
------

Generic synthesis runs with ``-nordff``, so no flop is merged into a read
port. The change touches only the solver's ROMs, and the lane's netlist is
byte-identical with it. At the top, every register output is given an
attribute of its own before generic synthesis, which makes ``opt_clean``
keep the register's name where a net has several. This renames 93 flops of
the top (``m1_rows[2][51:52]``, ``vector_q[3]`` and ``vector_q[4]`` of the
accumulator, ``g_tap[1].g_used.value`` and ``load_pipe_addr[1]`` of the
solver among them) and changes no cell. The lane is left out, since the
attribute renames flops of its netlist as well.

3. Results
----------

The rtl check ran with ``signoff run signoff/txeq_top.toml --only rtl`` on
each synthesized top, with its floorplan database as the final one.

=================================  ==========  ===========  ==============
Figure                             009f        -nordff      with attribute
=================================  ==========  ===========  ==============
rtl, registers that differ         38          3            0
netlist flops without a partner    10          2            0
rtl verdict                        FAIL        FAIL         PASS
cells of the top                   42,138      41,477       41,477
cells of u_solver                  9,538       8,953        8,953
flops of the top                   4,850       4,838        4,838
cell area of the top (um2)         5,582.4     5,526.4      5,526.4
=================================  ==========  ===========  ==============

::

    PASS  rtl          7 of 7 items passed, 140 s
            note: not a full proof: 32 of 15504 compare points rest on 20000 random cycles

The 32 points that rest on random cycles are the same as on the netlist of
run 009f. The accumulator's cell count also fell, from 4,371 to 4,295 after
ABC, and its logic before ABC was not compared. The check ran on the
synthesized top only, and the routed top of run 009g was built from the
earlier netlist.
