Release 1.1 run
===============

Release 1.1 rebuilds the clock trees of release 1.0 to hold ``core_clk``
skew with margin, and changes nothing else: the RTL, floorplan, pins,
power grid and budgets are those of 1.0. The cause was taken apart on the
1.0 databases first (runs, Clock skew breakdown of release 1.0). The tree
stage of 5d0715a holds the fixes, and ``make release`` of that commit,
from a clean clone with an empty build folder, is the run of record.

The fixes
---------

The breakdown found three things. Five SRAM ports arrived up to 0.109 ns
before every flop on the routed database, and port feeds of about 1 mm,
which the tree stage reads too slow, made five of the nine longest clock
nets. The latest registers hung below
a cluster net that the router detoured. The earliest registers hung one
buffer short. The tree stage now does the following (implementation
guide, sections Building the trees and SRAM clock ports):

* A tree net with three or more loads whose pins span more than 600 um is
  split in two, each half driven by its own copy of the buffer. On this
  placement 17 nets were split, among them the cluster net above the
  latest registers of 1.0.
* A subtree whose registers all arrive more than 0.12 ns ahead of the
  clock's mean at slow is slowed by resizing its highest buffer. Four
  buffers were resized from ``sg13g2_buf_16`` to ``sg13g2_buf_4``: a
  level-1 buffer of the tree that feeds the clock gates, a far-sink copy
  and two cluster buffers of a gated wavelet tree.
* The early-clock rule for the SRAM ports is replaced by a bound derived
  from the 1.0 figures: a port may trail its flops by at most 0.10 ns at
  any corner (implementation guide, section Macro clock pins). The tree
  stage aims each port at -0.03 to +0.06 ns of lead at slow and at most
  0.05 ns of lag at fast. Six of the 16 ports hang on the node right
  above their flops' leaf and the others up to three levels higher, where
  1.0 went up to four. Most feeds are now cluster nets that also drive
  leaf buffers, so routing moves a port with its neighbours. The longest,
  that of ``u_pb1``, runs 1,199 um.

No post-route buffer, trim or move touches a clock net. Non-default rules
were not used: a probe showed that the ODB-0445 crash no longer stands,
but the trunk is common to the earliest and the latest sink, and the skew
arises below it. The clock nets keep the routing layers Metal2 to Metal5,
and no trial with other layers or with a clock wire model fitted to the
routed layers was run.

Tree stage and final database
-----------------------------

The tree stage read 0.434 ns of ``core_clk`` skew at slow, against 0.514
ns in 1.0. The final database reads 0.480 ns, 0.060 ns under the target::

    check: core_clk insertion: ok, 2.225 ns at u_out_fifo.queue_last[15][0]$_DFFE_PP_/CLK, limit 3.00 ns, mean 2.003 ns
    check: core_clk skew: ok, 0.480 ns over 8540 sinks, earliest u_precinct_buffer.u_pb0.u_macro/A_CLK, limit 0.60 ns, target 0.54 ns met

==============  ===========  ===============  ===============  ===============
clock           corner       1.0 (ns)         1.1 (ns)         target 0.54 ns
==============  ===========  ===============  ===============  ===============
``core_clk``    slow         2.240, 0.599     2.225, 0.480     met
``core_clk``    typical      1.462, 0.416     1.425, 0.316     met
``core_clk``    fast         1.020, 0.310     0.978, 0.237     met
``axil_clk``    slow         1.478, 0.164     1.474, 0.167     met
``axil_clk``    typical      0.917, 0.108     0.922, 0.117     met
``axil_clk``    fast         0.599, 0.077     0.608, 0.089     met
``link_clk``    slow         0.978, 0.333     1.050, 0.311     met
``link_clk``    typical      0.649, 0.253     0.700, 0.235     met
``link_clk``    fast         0.456, 0.202     0.494, 0.196     met
==============  ===========  ===============  ===============  ===============

(latest arrival and skew, from the clock tree check on each final
database). The ``link_clk`` tree is the same as in 1.0, and its latest
register arrives 0.072 ns later at slow because the router took its pin
net and its level-3 net on other layers (0.216 and 0.121 ns of wire
against 0.196 and 0.103 ns).

On the final database the flops alone spread 0.458 ns at slow (1.767 to
2.225 ns), against 0.490 ns in 1.0. The earliest sink is ``u_pb0``
A_CLK at 1.746 ns, 0.021 ns ahead of the earliest flop. Each port against
its flops, lead in ns (a negative lead is a lag):

=========================  ==========  ==========  ==========
port                       slow        typical     fast
=========================  ==========  ==========  ==========
``u_hist0`` A / B          +0.001 /    -0.000 /    -0.001 /
                           -0.004      -0.003      -0.002
``u_hist1`` A / B          +0.039 /    +0.021 /    +0.010 /
                           -0.043      -0.021      -0.011
``u_lw0`` to ``u_lw3``     -0.015 to   -0.013 to   -0.012 to
                           +0.045      +0.031      +0.022
``u_of0`` A / B            -0.001 /    +0.000 /    +0.003 /
                           -0.007      -0.002      +0.001
``u_of1`` A / B            -0.014 /    +0.003 /    +0.009 /
                           -0.023      +0.001      +0.008
``u_pb0`` to ``u_pb3``     -0.010 to   -0.009 to   -0.010 to
                           +0.074      +0.057      +0.046
=========================  ==========  ==========  ==========

The worst lag, 0.043 ns, is under half the bound. The reads keep +0.442 ns
(``u_of1``) to +0.782 ns of setup at slow, and the port inputs +0.191 ns
or more of hold at slow (flow reports on the final database).

Routing still moves the tree, but less. From the tree stage to the final
database the mean arrival of the regions moved by -0.02 to -0.11 ns at
slow (1.0: -0.06 to -0.16 ns), and the ports by -0.074 ns on average
(1.0: -0.12 ns). Four clock nets are routed over 1,000 um, one of which
also feeds ``u_pb1`` A_CLK. Two others, both halves of split cluster
nets, were routed over about 1,100 um where their pins span 509 and 583
um. They feed the latest registers: the ``u_out_fifo`` packet-end queue
over the FIFO island (2.225 ns) and the ``u_pb3`` read data in the south
channel (2.219 ns). This detour is the largest remaining term of the
skew.

The price of the new port bound is hold buffering at the macros. With the
ports no longer ahead of their address and data flops, the macros' inputs
need more delay: the tree stage inserted 1,503 hold buffers (1,263 in
1.0), 1,122 of them within 150 um of a macro (876), and the final database
holds 1,589 (1,326). The design area rose by 5,037 um2, 0.2% of it, and
the placed utilization stays at 56%.

Worst paths
-----------

From the sign-off command's timing reports (mode ``func``); the clock
arrival is the propagated one at each end's clock pin::

    block, setup at slow:  u_dwt.slot[0] -> u_dwt.g_lane[0].high_previous[0][15]
                           slack +0.299 ns, launch clock 1.900 ns, capture clock 1.770 ns
    block, hold at fast:   u_cg_gather.g_level[0].delay3[0][7] -> u_cg_gather.g_level[2].delay3[0][1]
                           slack +0.061 ns, launch clock 0.744 ns, capture clock 0.898 ns

The revision's worst paths are the same two, with the same slacks and
arrivals, since the revision moves only the stream pins and their nets.

How it ran
----------

A clean clone of 5d0715a ran ``make release SIGNOFF_JOBS=8`` on 8
threads from an empty build folder, and ended with exit code 0 after
10,791 s::

    signoff: flow done in 7569 s
    SIGNOFF PASS xsenc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xsenc_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: done in 10791 s

A second build of the same commit, continued from the trial tree stage
below, ran ``make signoff SIGNOFF_FLAGS=--record`` beside it, 30 minutes
ahead, to show the route gate and the final clock tree early. Its
``place.odb``, ``cts.odb`` and ``final.odb`` are byte for byte those of
the release. While both sign-off runs had their DRC and LVS decks open,
the kernel's out-of-memory handler killed the second build's revision
sign-off (47 GB in all), and that build was stopped so that the release
could finish. It wrote no figures file.

The release compared its figures with the figures file of 1.0, and its
``record`` check passed, each figure within 2%. The sign-off command
refuses ``--record`` in a release run, so ``runs/signoff.csv`` was renewed
afterwards by a recording run of its own on the release's build folder at
each level (``signoff run --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals
--record``), which are the checks whose figures the file holds. Both wrote
their 15 figures. The revision's run ended ``SIGNOFF FAIL`` on its goal on
changed cells, because that goal reads a figure of the ``frozen`` check,
which the run left out. The file keeps 0 changed cells for the revision,
as the release run measured.

The two builds shared 15 cores with 16 threads until the second build was
stopped, so the flow times below are longer than on an idle machine:

=====================================  ===========
stage                                  time (s)
=====================================  ===========
synthesis                              51
floorplan, scan, power grid            24
placement                              383
clock trees                            1,777
routing                                2,805
repair on the routed database          1,411
slew stage                             599
final database and GDS                 141
hand-off views                         201
clock tree check, three corners        177
flow to the clock tree check           7,569
sign-off of both levels, with the      3,222
revision's build and views
whole release                          10,791
=====================================  ===========

Verdicts
--------

=========================================  =============================  =============================
step                                       block ``xsenc``                revision ``xsenc_eco``
=========================================  =============================  =============================
``signoff run --release``                  ``SIGNOFF PASS``, 30 checks    ``SIGNOFF PASS``, 31 checks
clock tree check, every corner             pass                           pass (same tree)
floorplan and scan check                   pass                           pass (pins and utilization)
scan shift simulation, 8 chains            pass                           not run (same netlist)
four-state reset simulation                pass                           not run (same netlist)
both planted-fault simulations             fail, as they must             not run
FIFO pointer proof                         pass                           not run (same RTL)
FIFO proof with binary pointers            fails, as it must              not run
=========================================  =============================  =============================

Figures
-------

=================================  ===============  ===============
figure (sign-off command)          release 1.0      release 1.1
=================================  ===============  ===============
setup, slow (ns)                   +0.223           +0.299
hold, fast (ns)                    +0.060           +0.061
hold, slow (ns)                    +0.112           +0.191
shift setup, slow (ns)             +5.453           +5.288
clock slew (ps)                    104.9            68.8
IR drop                            0.095%           0.111%
power at the workload (mW)         69.26            69.52
cell area (um2)                    1,106,399        1,111,436
placed utilization                 55.52%           55.62%
wire length (um)                   3,220,712        3,226,246
DRC markers, main rules            0                0
LVS                                pass             pass
=================================  ===============  ===============

The block's figures; the revision's equal them apart from its power,
wire length and its own goals (0 changed cells, frozen comparison 8 of
8). The IR drop rose by 0.016 points with the clock buffers that the
splits added, and stays a thirtieth of the 3% limit.

The clock tree check on a bad input
-----------------------------------

The check's SRAM port item now allows a lag of 0.10 ns. To see it fail,
a ``sg13g2_dlygate4sd3_1`` was placed ahead of the port buffer of
``u_pb1`` in a copy of the tree stage's database, and the check was run
on that copy at slow. It exited with status 1::

    check: core_clk skew: FAIL, 0.845 ns over 8540 sinks, earliest u_precinct_buffer.u_pb0.u_macro/A_CLK, limit 0.60 ns, target 0.54 ns missed
    check: u_precinct_buffer.u_pb1.u_macro A_CLK: FAIL, core_clk port 2.666 ns, its 64 read flops from 2.006 ns, lead -0.660 ns, bound -0.10 ns
    check: 2 items failed at the slow corner

Trials on the way
-----------------

The first build of the new tree stage stopped with ``invalid command name
"NULL"``: the early-subtree step read the arrival of a register pin that
had none yet. The second resized nothing, because it read arrivals without
updating the timer after each resize and compared slews in the wrong unit.
A probe of the step on the 1.0 tree stage showed a ``sg13g2_buf_4`` in
place of a ``sg13g2_buf_16`` slowing a leaf by 0.06 ns, and the third
build is the one above.

Equivalence compare points on random cycles
-------------------------------------------

The equivalence check proves 31,424 of its 31,426 compare points and
rests two, ``u_bp_coder.width[0]`` and ``u_bp_coder.height[0]``, on
20,000 random cycles, as in every run since the closure trials. Both are
bit 0 of the coder's copy of the frame size, which it loads through its
settings clock gate when it starts the first precinct of a frame, and
which has no reset. The register file clamps the width and the height to
even values, and its frame copies ``fs_width`` and ``fs_height`` reset to
even values, so their bit 0 is 0 in every state reachable from reset.
Synthesis therefore removed those two bits of the register file and ties
the data input of the coder's two flops to 0. The flops themselves stay.

The proof cannot pair them. It starts from any state of the RTL, and in a
state where the register file's bit 0 holds 1 the RTL loads a 1 where the
netlist loads a 0. That state is not reachable from reset, but a proof
by induction does not know that, so the check falls back on simulation
from reset, where the two agree.

The coder's two flops can hold 1: after power-up or scan shift they hold
whatever they came up with, until the coder's first ``LOAD`` of precinct
0 after reset. After that load they hold 0 for good. Every read of them
comes after that load in the coder's state sequence: the picture header's
width and height fields in ``HEADERS``, the ``Lcod`` product in
``LENGTH``, which reads ``height`` one bit per cycle, and the last-precinct
compare and the band group counts, which use bits 11 to 1 only. A 1 held
before the first load never reaches a port.

What was not checked
--------------------

A release of over 10,000 cells leaves the kit's extra DRC rules out.
They passed on the GDS of 1.0 in the skew closure run. On the block's GDS
of 1.1 they were run after the release by the ``drc`` check alone
(``signoff run signoff/xsenc.toml --only drc`` on the release's build
folder), which passed with every deck, the extra ones included, in 4,699
s::

    PASS  drc          3 of 3 items passed, 4699 s

The revision's GDS was not run with them. Metal and active fill density is not checked, and fill is left
to the chip (integration notes, section Fill). The FIFO pointer proof at
full size is bounded at 30 steps. The clock trees were judged on the tree
stage and the final database; the global route was judged only by the
route stage's timing gate (+0.022 ns setup, +0.034 ns hold), since the
clock tree check does not time a global route.
