Sign-off run of both levels
===========================

This run built the block with the frozen outline on 8 threads, built the
ECO revision from it and signed off both levels side by side.

How it ran
----------

A clean clone of 4f1e3dc ran ``make gds views`` from an empty build folder
on 8 threads. The same clone then took 8483df1, which adds the revision's
build, views and sign-off to ``make signoff`` and changes only the views
script, the revision's files and documents, and ran::

    make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record

Every stage of the block from synthesis to GDS kept its hash (``inputs
unchanged, kept``), the block's views were written again because their
script changed, and the block's clock tree check read the final database.
Then the block's sign-off and own checks ran beside the revision's build
and sign-off.

=====================================  ==========
step                                   time
=====================================  ==========
synthesis to scan and grid             94 s
placement                              597 s
clock trees                            789 s
routing                                2,806 s
repair on the routed database          1,245 s
slew stage                             1,181 s
final database, GDS                    136 s
block views                            about 5 minutes
flow total, 4f1e3dc                    117 min 55 s
=====================================  ==========

At 4 threads the closure run had taken 993 s for the clock trees, 5,008 s
for routing, 1,994 s for repair and 1,940 s for the slew stage.

Verdicts
--------

=========================================  =============================  =============================
step                                       block ``xsenc``                revision ``xsenc_eco``
=========================================  =============================  =============================
``signoff run``                            ``SIGNOFF PASS``, 29 checks    ``SIGNOFF PASS``, 30 checks
clock tree check, every corner             **FAIL** at slow (skew)        **FAIL** at slow (same tree)
floorplan and scan check                   pass                           pass (pins and utilization)
scan shift simulation                      pass                           not run (same netlist)
four-state reset simulation                pass                           not run (same netlist)
both planted-fault simulations             fail, as they must             not run
FIFO pointer proof                         **FAIL** (bounded task timed   not run (same RTL)
                                           out)
FIFO proof with binary pointers            fails, as it must              not run
=========================================  =============================  =============================

``make signoff`` took 8,743 s (2 h 26 min) from the start of its flow step
to the last summary, on top of the flow's 118 minutes, and failed on the
two steps in bold. The block's sign-off took about 115 minutes beside the
revision's build and views (about 21 minutes) and sign-off (about 110
minutes). The
DRC deck took 6,899 s on the block and 6,610 s on the revision.

The sign-off command's figures for the block: setup +0.240 ns (slow,
``u_dwt.slot[0]`` to ``u_dwt.g_lane[0].high_previous[0][15]``), hold
+0.061 ns (fast), shift setup +5.376 ns, clock slew 96.9 ps, die
5,131,478.8 um2 against 5,131,479, IR drop 0.103%, 69.25 mW, 0 DRC
markers, LVS clean, 61,314 placed cells and 1,105,585 um2 of cell area.
``rtl`` paired all 9,195 registers, and mutants and coverage read 93.3%
and 99.8% of lines as in the closure run.

The FIFO pointer proof's bounded task, 30 steps at full size, reached its
840 s time-out beside both sign-offs without an answer, and the cover task
took 782 s. Alone, the whole proof took about 8 minutes in earlier runs.
The time-out is now 2,400 s per task. With it, ``make fifo-proof`` ran
again in the same build folder after ``make signoff`` had ended, beside a
tree-stage trial on 8 threads, and every task passed in 923 s (the bounded
task in about 5 minutes). That rerun is not part of the run of record.

Clock trees of the block
------------------------

The project's clock tree check of the final database fails at the slow
corner:

.. code-block:: text

   check: core_clk insertion: ok, 2.281 ns at u_out_fifo.queue_last[16][1]$_DFFE_PP_/CLK, limit 3.00 ns, mean 1.979 ns
   check: core_clk skew: FAIL, 0.701 ns over 8540 sinks, earliest u_line_window.u_lw0.u_macro/A_CLK, limit 0.60 ns

========  ==================  =================  =================
corner    ``core_clk``        ``axil_clk``       ``link_clk``
========  ==================  =================  =================
slow      2.281 / **0.701**   1.469 / 0.167      1.034 / 0.585
typical   1.504 / 0.507       0.912 / 0.109      0.682 / 0.408
fast      1.071 / 0.396       0.597 / 0.078      0.475 / 0.301
========  ==================  =================  =================

Insertion / skew in ns on the extracted final database. Every SRAM port
leads its flops at every corner (at fast the smallest lead is 0.043 ns, at
``u_hist1`` B_CLK). The closure run's tree read 0.398 ns of ``core_clk``
skew at slow on its final database.

The skew is set at both ends. The earliest sinks are SRAM clock ports,
which the tree stage hangs one tree node at a time until each leads its
earliest flop by 0.05 ns at slow. One node up is often much more than
that: the ``core_clk`` ports lead by 0.07 to 0.22 ns at slow here, most by
more than 0.14 ns, and ``u_lw0`` A_CLK arrives at 1.580 ns, 0.40 ns before
the mean. The latest sinks are ``core_clk`` registers of ``u_out_fifo`` in
the north-east corner, 0.30 ns after the mean. On the tree stage's
database the clock path of the latest one (``queue_last[22][0]``, 2.375
ns) spends 0.465 ns from the level-7 buffer ``clkbuf_7_125__f_core_clk_regs``
to the output of its leaf buffer. That level-7 buffer stands at x 3,112,
y 677 um, in the channel between the FIFO SRAMs, and its six leaf buffers
at x 3,505 to 3,638, y 1,013 to 1,092 um, about 850 um away, so it drives
0.273 pF of wire. The tree stage moves a buffer more than 300 um from its
parent only to another net of the same depth with room that stands at
most half as far, and none did, so the six stayed.

The tree stage's own reading on placement parasitics was as bad: 0.680 ns
of ``core_clk`` skew at slow, and at fast ``u_of0`` A_CLK trailed its
write flops by 0.017 ns.

Two trials of the tree stage then ran on this run's placement, after
``make signoff`` had ended, and were judged by the clock tree check at the
slow and fast corners on placement parasitics.

The first, on 4 threads, judged each port's lead also on the early (fast)
arrivals and put up to four ``sg13g2_buf_1`` in front of a port buffer
while the port kept 0.05 ns of lead at slow and 0.02 ns on the early
arrivals. Every fast-corner item then passed, but the slow skew only fell
to 0.668 ns. Each ``sg13g2_buf_1`` costs about 0.14 ns at slow and 0.06 ns
at fast, and the ports' clock paths run through long wires whose delay
shrinks less than the cells' towards fast, so the fast lead stops most
trims.

The second, on 8 threads, added a move of every tree buffer with three or
more loads, none within 300 um, to the centre of its loads. It moved two
level-7 buffers, by 849 and 696 um, one of them
``clkbuf_7_125__f_core_clk_regs``:

=====================  ===============  ===============  ===============
tree stage, slow       run of record    trims only       trims and move
=====================  ===============  ===============  ===============
``core_clk`` skew      0.680 ns         0.668 ns         0.601 ns
latest sink            2.375 ns         2.375 ns         2.308 ns
earliest sink          1.695 ns         1.707 ns         1.707 ns
                       (``u_lw0``)      (``u_pb0``)      (``u_pb0``)
fast-corner items      one port         all pass         all pass
                       trails
=====================  ===============  ===============  ===============

Both changes are in the tree stage since dde4bd0. That commit's tree
stage, run again on the same placement on 8 threads, wrote a ``cts.odb``
equal byte for byte to the second trial's. Neither change has been
routed, and 0.601 ns is still over the limit on placement parasitics.

ECO revision
------------

The revision was built by ``make eco`` from this block's final database on
8 threads: ``pins`` in 647 s, ``repair`` in 179 s, ``final`` in 146 s.

.. code-block:: text

   pins: free strip on the north edge from x 3646.10 to 3890.88 um
   pins: 35 stream pins on the north edge from x 3646.56 to 3890.88 um, 7.20 um apart
   pins: 35 nets changed and are routed again
   pins: Number of violations = 0 after the last detailed route
   repair: 0 cells added or resized
   compare: 0 standard cells changed, fill not counted
   compare: 0 of 1803 clock nets with new wires

No antenna diode was needed this time, so no cell of any kind changed:
``eco/compare.py`` reports logic, diodes and fill apart, and each reads 0
added, removed, resized and moved. The sign-off command's comparison
agrees (``changed_cells`` 0 of 1,500), and ``frozen`` passed all 8 items
against the block's final database, with the 35 stream pins under
``except``. Only the 35 stream nets and one net beside them have new wires
(``nets_rerouted`` 36), and the router moved no clock wire. Wire length
rose from 3,216,629 to 3,231,910 um.

Slack at the revised budgets (sample input 4.0 ns, stream output 4.4 ns),
from the flow's reports on extracted parasitics, setup at slow and hold at
fast, in ns:

=====================  =================  =================
ports                  block              revision
=====================  =================  =================
samples                +1.965 / +0.216    +1.965 / +0.216
``m_axis_tready``      +1.598 / +0.220    +1.301 / +0.298
stream outputs         +2.275 / +0.067    +2.151 / +0.124
``core_clk``           +0.240 / +0.061    +0.240 / +0.061
=====================  =================  =================

The revision's clock tree check read every insertion delay and skew equal
to the block's at every corner (difference +0.000 ns), so it fails at slow
on the same 0.701 ns. Its floorplan check passed: ``pins stream: ok, 35
pins on the north edge in order``, ``pins link: ok, 2 pins on the east
edge in order`` and ``ECO utilization: ok, 55.51% of the core without
fill, base 55.51%, +0.0 um2``. Its views were written from its own
database; the LEF holds ``m_axis_tdata[31]`` at x 3,646.46 and
``m_axis_tlast`` at x 3,891.26 um on Metal2 at the north edge, and its
functional SDC holds the 4.0 and 4.4 ns budgets.

Not run
-------

The revision's scan shift and reset simulations, its planted faults and
its FIFO proof were not run, since ``make eco-signoff`` runs only the
revision's floorplan and clock tree checks beside the sign-off command; the
revision keeps the block's netlist, which ``equiv`` proves equal to the
synthesized one. Fill density was not checked on either level. No release
was made, since ``make signoff`` failed.
