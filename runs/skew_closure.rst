Skew closure run
================

The sign-off run of both levels passed the sign-off command at both levels
and failed the project's clock tree check on ``core_clk`` skew at the slow
corner (0.701 ns against 0.6 ns). This run routes and signs off the tree
stage that was changed for it.

Build of 360e076
----------------

A clean clone of 360e076, which holds the port trims and the move of far
tree buffers (dde4bd0), ran ``make signoff`` on 8 threads from an empty
build folder. Its placement database was byte for byte that of the run of
record, and the tree stage read the 0.601 ns of the earlier trial. The
route stage then stopped at its gate::

    route: core_clk fast setup   3.646 tns    0.000 (0), hold  -0.045 tns   -0.052 (2)
    [INFO RSZ-0032] Inserted 29 hold buffers.
    [INFO GRT-0015] Inserted 40 diodes.
    route: worst setup -0.002 ns, worst hold -0.042 ns at global route
    Error: route.tcl, 55 route: timing is not nearly met at global route, detailed routing not started

Hold repair on the global route had reached +0.050 ns. The incremental
route of the repaired nets and the antenna repair after it took four scan
paths at the fast corner back below zero. The worst ran from
``u_dwt.g_lane[3].delayed[1][13]`` on the register tree into
``u_dwt.g_lane[1].g_history[1].shifted[2][12]`` on a gated wavelet tree,
whose clock arrives about 0.2 ns later at fast. The run was stopped.

Tree trials on the same placement
---------------------------------

Two trials ran the tree stage on that placement at 6 threads, each with
trims of ``sg13g2_buf_1``, ``sg13g2_buf_2`` and ``sg13g2_buf_4``, and
read the project's clock tree check on ``cts.odb``. The third line is the
tree stage of the run below, at 8 threads.

======================================================  ===============  =======================================
change to the tree stage                                skew, slow (ns)  kept
======================================================  ===============  =======================================
none (dde4bd0)                                          0.601            --
move far tree buffers from the leaves up, so that a     0.605            no: the level-5 buffer moved 789 um to
level-5 buffer 620 to 910 um from its four loads                         its loads, the delay moved to the wire
follows them                                                             that feeds it, and the latest sink
                                                                         became ``u_pb1`` read data at 2.312 ns
hang each SRAM port on a later node near it, chosen     not finished     no: the predicted leads missed by 0.04
from predicted leads                                                     to 0.11 ns, no port moved in 7 tries,
                                                                         and the search failed on the
                                                                         ``link_clk`` root, which has no
                                                                         driving cell
try every buffer size up to ``sg13g2_buf_16`` as a      0.514            yes (1fd7407)
port trim
======================================================  ===============  =======================================

With ``sg13g2_buf_1`` alone, ``u_pb0`` A_CLK could not be trimmed, since it
led its flops by 0.177 ns at slow but only 0.065 ns at fast. With the
other sizes it takes one trim buffer and leads by 0.077 ns at slow and
0.024 ns at fast, and the earliest ``core_clk`` sink is now ``u_of0``
A_CLK at 1.794 ns. The tree stage's check at every corner::

    check: core_clk skew: ok, 0.514 ns over 8540 sinks, earliest u_out_fifo.u_of0.u_macro/A_CLK, limit 0.60 ns
    check: core_clk skew: ok, 0.429 ns over 8540 sinks, earliest u_bp_coder.prio[40]$_DFF_P_/CLK, limit 0.60 ns
    check: core_clk skew: ok, 0.398 ns over 8540 sinks, earliest u_bp_coder.prio[40]$_DFF_P_/CLK, limit 0.60 ns

(slow, typical and fast), with every SRAM port leading its flops at each.

The route gate
--------------

The new tree reached the same gate. 1fd7407 repaired hold a second time
after the antenna repair, and 7615270 estimated the parasitics for it only
after the placement check and supply connection. Both stopped in that
repair::

    [INFO GRT-0015] Inserted 1 diodes.
    [INFO GRT-0012] Found 0 antenna violations.
    [ERROR EST-0104] inconsistent parasitics state

Since a hold miss of a few tens of picoseconds is what the repair stage
fixes on the routed database, the gate now lets detailed routing start
within 0.1 ns on hold, and the second repair is gone (a5566c4).

The run
-------

The clone then ran ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
at a5566c4 on 8 threads. Synthesis to placement kept their hashes from the
clean build of 360e076, and the tree stage kept its hash from the launch
of 1fd7407, whose tree stage is the same. Global route read::

    route: core_clk fast setup   3.630 tns    0.000 (0), hold  -0.044 tns   -0.091 (5)
    route: worst setup -0.005 ns, worst hold -0.044 ns at global route

Detailed routing ended with 0 violations. The repair stage started from
+0.626 ns of setup and -0.119 ns of hold at slow (one path) and -0.067 ns
at fast (two), and routed 163 changed nets again. The flow took 4,808 s
from the route stage to the block's views.

The clock tree check on the final database passed at every corner::

    check: core_clk insertion: ok, 2.240 ns at u_precinct_buffer.u_pb3.read_data[37]$_DFF_P_/CLK, limit 3.00 ns, mean 1.966 ns
    check: core_clk skew: ok, 0.599 ns over 8540 sinks, earliest u_precinct_buffer.u_pb2.u_macro/A_CLK, limit 0.60 ns
    check: every item passed at the slow corner

=============  ==============  ==============  ==============
clock          slow            typ             fast
=============  ==============  ==============  ==============
``core_clk``   2.240, 0.599    1.462, 0.416    1.020, 0.310
``axil_clk``   1.478, 0.164    0.917, 0.108    0.599, 0.077
``link_clk``   0.978, 0.333    0.649, 0.253    0.456, 0.202
=============  ==============  ==============  ==============

(latest arrival and skew in ns)

The skew passes with 1 ps to spare. Routing moved the whole tree about
0.07 ns earlier, and the SRAM ports further. ``u_pb2`` A_CLK, which led
its flops by 0.251 ns at slow on the tree stage, leads by 0.220 ns on the
final database and is the earliest sink. Its fast lead of 0.043 ns on the
tree stage left room for one trim buffer only. Every SRAM port leads its
flops at every corner, by 0.024 ns at least (``u_lw1`` and ``u_lw2`` at
fast). The flow's report of the SRAM reads on the final database gives
+0.494 ns (``u_of0``) to +0.911 ns of setup slack at slow.

Verdicts
--------

=========================================  =============================  =============================
step                                       block ``xsenc``                revision ``xsenc_eco``
=========================================  =============================  =============================
``signoff run``                            ``SIGNOFF PASS``, 29 checks    ``SIGNOFF PASS``, 30 checks
clock tree check, every corner             pass                           pass (same tree)
floorplan and scan check                   pass                           pass (pins and utilization)
scan shift simulation                      pass                           not run (same netlist)
four-state reset simulation                pass                           not run (same netlist)
both planted-fault simulations             fail, as they must             not run
FIFO pointer proof                         pass (bounded task 650 s)      not run (same RTL)
FIFO proof with binary pointers            fails, as it must              not run
=========================================  =============================  =============================

``make signoff`` ended with exit code 0 after 207 min 47 s, of which the
flow from the route stage to the block's views took 4,808 s. The block's
DRC check ended 6,207 s after its sign-off run started, and by the dates
of its deck files the decks ran for 86 minutes. The earlier stages had taken 18 minutes to
placement in the clean build of 360e076 and 2,071 s for the tree stage in
the launch of 1fd7407, so a build from an empty folder takes about 133
minutes before sign-off.

================================  ===================  ===================
figure                            both levels run      this run
================================  ===================  ===================
``core_clk`` skew, slow (ns)      0.701                0.599
``core_clk`` insertion, slow      2.281                2.240
earliest ``core_clk`` sink        ``u_lw0`` A_CLK      ``u_pb2`` A_CLK
setup, slow (ns)                  +0.240               +0.223
hold, fast (ns)                   +0.061               +0.060
clock slew (ps)                   96.9                 104.9
IR drop                           0.103%               0.095%
cell area (um2)                   1,105,585            1,106,399
revision: changed cells           0                    0
revision: nets rerouted           36                   36
================================  ===================  ===================

The revision moved the 35 stream pins to the north edge from x 3,646.56 to
3,890.88 um, 7.20 um apart, changed no cell and rerouted 36 nets, and its
frozen comparison passed 8 of 8. Metal and active fill density was not
checked, as before (implementation guide, Open items).
Release 1.0 (``signoff run --release`` on both levels) was not run.
