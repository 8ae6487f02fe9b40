Clock skew breakdown of release 1.0
===================================

Release 1.0 passes the specification's 0.6 ns of ``core_clk`` skew at the
slow corner by 1 ps (0.599 ns). This record takes that skew apart on the
release's databases, the tree stage (``cts.odb``, placement parasitics)
and the final database (``final.odb``, extracted parasitics scaled per
corner as in the clock tree check). ``scripts/clock_breakdown.tcl`` wrote
every figure below, one session per corner and stage::

    CLOCK_STAGE=final CLOCK_CORNER=slow openroad -no_init -exit scripts/clock_breakdown.tcl

It writes ``reports/clock_breakdown_<stage>_<corner>.txt`` with the spread
of the flops alone, each SRAM port against its flops, the tree path of the
earliest and the latest sink and the arrival by sink group, and two lists
with every clock net and every sink.

Who sets the skew
-----------------

============  ======  ===================  ===================  =====  =========================
``core_clk``  stage   flops alone (ns)     earliest port (ns)   skew   set by
============  ======  ===================  ===================  =====  =========================
slow          tree    1.823 to 2.308       1.794 (``u_of0`` A)  0.514  port lead, 0.029 ns
slow          final   1.750 to 2.240       1.641 (``u_pb2``)    0.599  port lead, 0.109 ns
typical       tree    1.204 to 1.634       1.245                0.429  flops
typical       final   1.109 to 1.462       1.046 (``u_pb2``)    0.416  port lead, 0.063 ns
fast          tree    0.849 to 1.247       0.911                0.398  flops
fast          final   0.737 to 1.020       0.710 (``u_pb2``)    0.310  port lead, 0.027 ns
============  ======  ===================  ===================  =====  =========================

The flops alone spread 0.490 ns at slow on the final database. Five SRAM
ports arrive before the earliest flop there (``u_pb2``, ``u_pb0``,
``u_of0`` A, ``u_lw0``, ``u_lw3``, from 1.641 to 1.725 ns) and add 0.109 ns.
``link_clk`` behaves the same way on a small scale: its flops spread 0.291
ns and ``u_of1`` B_CLK adds 0.043 ns to a skew of 0.333 ns. ``axil_clk``
has no macro and its flops set its 0.164 ns.

Every port leads its own flops at slow on the final database, by 0.043 ns
(``u_of1`` B) to 0.338 ns (``u_of0`` A), and ``u_pb2`` leads by 0.220 ns.
The flops that the early ports feed are not early themselves: those of
``u_pb2`` start at 1.861 ns.

The two paths
-------------

The earliest and the latest ``core_clk`` sinks at slow on the final
database share the root and the first five buffers of the register tree
and part after ``clkbuf_1_1_2_core_clk_regs``, at 1.014 ns:

=====================================  ===============================  ===============================
part                                   earliest, ``u_pb2`` A_CLK        latest, ``u_pb3`` read data
=====================================  ===============================  ===============================
pin to root buffer, 889 um             0.225                            0.225
root buffer and trunk, 5 stages        0.789                            0.791
branch levels                          0.146 (1 stage)                  0.689 (4 stages)
cluster level 7 and its wire           --                               0.179 + 0.129 (1,203 um)
port feed wire and leaf                0.141 + 0.041 (1,036 um)         0.221 + 0.004
trim ``sg13g2_buf_1`` and port buffer  0.171 + 0.127                    --
arrival                                1.641                            2.240
=====================================  ===============================  ===============================

(ns at slow). The port takes its clock from a node four levels above its
flops, through 1,036 um of wire to the buffer at its pin, because the
fast-corner lead of 0.02 ns that the tree stage demanded was not reached
lower down. The latest registers hang below a level-7 buffer whose seven
leaf buffers spread along the south precinct buffer channel. The router
took that net over 1,203 um, where its pins span 724 um, and the wire took
0.129 ns, 0.070 ns more than the tree stage estimated. The slow edge at
the end of it makes the leaf buffers slow too (0.221 ns against 0.150 ns
on short nets).

The earliest flop, ``u_pix_in.pin_data[14]``, hangs on a far-sink copy
that drives that one register straight from a level-5 net. Its path has
one buffer fewer than a leaf cluster's and arrives 0.15 ns ahead of the
mean.

Tree stage against the final database
-------------------------------------

Routing moved the whole tree earlier. Each buffer's output arrives 0.095
ns earlier on average on the final database, and the buffers' own delays
fell by up to 0.012 ns per stage. The mean arrival by region moved by
-0.06 to -0.16 ns at slow:

=========================  =======  ============  =============  ============
sink group                 sinks    tree (ns)     final (ns)     move (ns)
=========================  =======  ============  =============  ============
west channel               3,577    2.010-2.038   1.899-1.920    -0.11 to -0.13
histogram island           1,055    2.044-2.105   1.951-1.976    -0.07 to -0.13
courtyard                  2,944    2.034-2.095   1.940-2.032    -0.06 to -0.09
FIFO island                  781    2.086-2.189   2.020-2.108    -0.07 to -0.09
east strip                   169    2.208-2.283   2.097-2.154    -0.11 to -0.16
12 SRAM ports (core_clk)      14    1.794-2.084   1.641-1.958    -0.04 to -0.16
=========================  =======  ============  =============  ============

(range of the mean arrivals of each region's north, centre and south
rows). The SRAM ports moved 0.12 ns on average and the flops 0.10 ns, but
the two ends of the skew moved apart: ``u_pb2`` A_CLK, the earliest sink,
moved 0.162 ns, and the latest registers, the ``u_pb3`` read data in the
south rows of the FIFO island, 0.033 ns. The wires that moved are the long
ones. The clock nets of the tree stage fall into these
classes by routed length:

=================  ======  ===================  ====================
routed length      nets    tree estimate (ps)   extracted, slow (ps)
=================  ======  ===================  ====================
under 200 um       1,623   3.6                  4.0
200 to 400 um        108   15.6                 14.0
400 to 600 um         61   28.1                 18.7
600 to 1,000 um       11   54.9                 29.8
over 1,000 um          9   95.6                 74.0
=================  ======  ===================  ====================

(mean wire delay from driver to the farthest load). The clock wires are
estimated at one resistance and capacitance per um, weighted by the layer
use of an earlier route. The router puts the long clock nets mostly on
Metal4 and Metal5, whose resistance is lower, so the estimate reads them
about 40% too slow. Five of the nine nets over 1,000 um feed SRAM port
buffers, since the tree stage hung the ports on high nodes, and the other
four are cluster nets, among them the one above the latest registers. The
estimate is right
for the short leaf nets, where most of the sinks are. Across the whole
tree the router used 81 mm of Metal2, 147 mm of Metal3, 34 mm of Metal4
and 19 mm of Metal5.

The repair buffers are not a cause: repair adds no cell on a clock net,
and the clock nets and their buffers are the same on both databases. The
port trims are a small one: the ``sg13g2_buf_1`` trims are cells and
scale with the corner, but the wire ahead of them does not.

The cause is therefore twofold. The ports took their clocks through long
feeds, whose delay the tree stage overestimates, so they arrive earlier
on the routed database than the stage had set them. And the latest
cluster's wire was detoured and took twice its estimated delay, while the
earliest flops hang one buffer short. The flops alone spread 0.490 ns, so
the ports had to arrive within 0.05 ns of the earliest flop to hold the
0.54 ns target.

What the early-clock rule costs
-------------------------------

The rule that no SRAM port is clocked later than its capture flops at any
corner was set when the FIFO's read path had about 0.46 ns of slack. The
tree stage met it with a lead of at least 0.05 ns at slow and 0.02 ns at
fast. A port fed through a long wire loses most of its lead towards fast,
because the wire's delay shrinks less than the cells', so meeting the fast
lead took the port up the tree, and its slow lead grew (``u_pb2``: 0.220
ns at slow against 0.115 ns at fast on the final database). The rule
costs 0.029 ns of skew on the tree stage and 0.109 ns on the final
database at slow.

The final database leaves room for a lag. The read data of each port
keeps this setup slack at slow, and the inputs of each port this hold
slack:

=================  ============  ===================  =================  ===============
port               lead, slow    read setup, slow     input hold, slow   input hold, fast
=================  ============  ===================  =================  ===============
``u_of0`` B_CLK    0.053         +0.494               +0.391             +0.152
``u_of1`` B_CLK    0.043         +0.510               +0.614             +0.238
``u_lw0-3``        0.048-0.158   +0.749 to +0.831     +0.112 to +0.310   +0.060 to +0.115
``u_pb0-3``        0.087-0.220   +0.801 to +0.911     +0.253 to +0.404   +0.062 to +0.101
``u_hist0-1`` B    0.063         +0.792, +0.846       +0.276, +0.290     +0.064, +0.067
write ports        0.068-0.338   --                   +0.179 to +0.269   +0.062 to +0.072
=================  ============  ===================  =================  ===============

At zero lead the worst read, ``u_of0`` B_CLK, would keep 0.441 ns. The
implementation guide derives the bound that replaces the rule from these
figures (section Macro clock pins).

Not done here: the breakdown reads the databases only, so no tree was
built for it. The insertion at fast and typical was read the same way and
is in the reports, not in this record.
