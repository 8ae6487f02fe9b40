Potto-XSENC implementation
==========================

Potto-XSENC is hardened as one flat block in IHP SG13G2. Data flows from
west to east. Samples enter on the west edge, the line SRAMs and the
Star-Tetrix array fill the west half, the rate allocator and the coder sit
in a courtyard between the histogram and FIFO islands, and the stream
leaves on the east edge. The AXI4-Lite port uses a window near the middle
of the north edge, and the test port and ``core_clk`` the matching window
of the south edge.

The floorplan, the clock trees and the power grid are derived from the
synthesized netlist and from the kit's LEF and Liberty files. Figures
marked as from the first placed run were measured in it: synthesis at
``N_CAND`` = 8, floorplan, scan replacement, power grid and global
placement, timed with ideal clocks and placement parasitics. No clock tree
has been built yet, so every clock delay below is an estimate.


Floorplan
---------

Outline
~~~~~~~

The core is a 3:1 rectangle, sized so that standard cells and macros fill
52% of it. You count every flop at the area of its scan twin
(``sg13g2_dfrbpq_1`` at 48.99 um2 becomes ``sg13g2_sdfrbpq_1`` at
63.50 um2), because scan replacement runs after the floorplan and would
otherwise add about 14.5 um2 per flop to a core that is already sized.
Each load of a tie cell counts as one more tie cell, since tie repair
splits them before placement.

``A_core = (A_macros + A_cells) / 0.52``, ``H = sqrt(A_core / 3)`` rounded
to whole rows of 3.78 um, ``W = A_core / H`` rounded to whole sites of
0.48 um.

The die adds 10.08 um on the west and east and 11.34 um on the north and
south, so the routing tracks that start at the die origin fall on the
cells' pin grid.

At the RTL freeze this gave a core of 3,880.80 x 1,292.76 um, and the die
of 3,900.96 x 1,315.44 um became a limit of the specification. Chip
integration holds the abstract of that outline, so the floorplan now places
the frozen core and stops unless the cells and macros fill it to 52%
within 1 point, the tolerance of the floorplan check. With the present RTL
the floorplan counts 967,991 um2 of cells at scan-flop area (9,555 flops and
11,078 tie loads) and 1,679,083 um2 of macros, which fill 52.76% of the
5,016,943 um2 core after scan replacement (runs, Release 1.6 run).

The macro sizes come from the kit's LEF files:

===================================  ================  =====  ============
macro                                size (um)         count  area (um2)
===================================  ================  =====  ============
``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.48 x 191.34   8      1,200,819
``RM_IHPSG13_2P_512x16_c2_bm_bist``  402.61 x 219.77   2      176,963
``RM_IHPSG13_2P_512x32_c2_bm_bist``  685.49 x 219.77   2      301,300
total                                                  12     1,679,083
===================================  ================  =====  ============

The cell figures come from ``build/xsenc/synth_report.txt`` and the
floorplan and placement logs of the first placed run:

=============================================  ==========================
term                                           first placed run
=============================================  ==========================
standard cells after synthesis                 50,713
logic cells, buffers, tie cells                46,996, 3,611, 106
flops                                          9,532
cell area before scan replacement              844,683 um2
cell area at scan-flop area                    983,042 um2
without ABC's buffers, with 11,214 ties        1,027,977 um2
macros                                         1,679,083 um2
core area at 52%                               5.206 mm2
core (``W`` x ``H``)                           3,957.60 x 1,315.44 um
utilization after scan replacement             52.0%
utilization after placement (62,962 cells)     52.8%
hold delay cells at the SRAM inputs, 1,000     +0.3% utilization
                                               (estimate)
=============================================  ==========================

The netlist came out well above the plan's figures of about 31,000 cells
and 6,000 flops, so the core is larger than the plan's 3,600 x 1,200 um,
and the macros take 32% of it. Port buffers and ``repair_design`` add the
0.8 points between scan replacement and placement.

Macro placement
~~~~~~~~~~~~~~~

Every signal pin of the three macros lies on Metal2 along one long edge,
the south edge in R0. Each macro is turned so that this edge faces the
logic it serves. The x positions are given for a core 3,600 um wide and
scale with the real width ``W`` (factor ``s = W / 3,600``, which is 1.099
in the first placed run). The two macros of a pair keep their 19.04 um gap,
and the two macros of an island keep their 100 um channel.

============================  ======  ==========================  ================================
macros                        orient  x (um)                      y
============================  ======  ==========================  ================================
``u_lw0``, ``u_lw1``          R0      20 s to 20 s + 1,588        against the north edge
``u_pb0``, ``u_pb1``          R0      1,890 s to 1,890 s + 1,588  against the north edge
``u_lw2``, ``u_lw3``          MX      as ``u_lw0``, ``u_lw1``     against the south edge
``u_pb2``, ``u_pb3``          MX      as ``u_pb0``, ``u_pb1``     against the south edge
``u_hist0`` over ``u_hist1``  R0, MX  1,500 s to 1,500 s + 403    50 um above and below the middle
``u_of0`` over ``u_of1``      R0, MX  2,780 s to 2,780 s + 685    50 um above and below the middle
============================  ======  ==========================  ================================

In the north row (R0) the pins face south, into the core. In the south row
(MX) they face north. In each island the upper macro (R0) and the lower one
(MX) face each other across their 100 um channel, where their capture flops
and hold cells sit. Every read-data capture flop is placed within 100 um of
its DOUT pin, because the DOUT paths of the FIFO's link side have only
about 0.5 ns of slack at the slow corner. In the first placed run, with
ideal clocks, the DOUT paths of the 12 macros have +0.50 ns (``u_of0`` and
``u_of1``) to +0.81 ns of setup slack, and the farthest capture flop lies
73 um from its macro (``place_sram_dout.txt``).

Regions and margins
~~~~~~~~~~~~~~~~~~~

The regions between the macros follow from the outline. The table gives
each size as a formula and as placed in the first placed run.

=================================  =========================  ============  ===========================================
region                             size                       placed        contents
=================================  =========================  ============  ===========================================
west channel                       x 0 to 1,500 s, between    1,649 x 933   ``pix_in`` at the west pins, line SRAM
                                   the rows                                 capture flops along the rows,
                                                                            ``star_tetrix`` near x 800 s,
                                                                            ``dwt53``, ``cg_gather``
AXI4-Lite window (north)           ``1,870 s - 1,588`` wide   467.8 um      pins, ``axil_regs`` under the window
test window (south)                ``1,870 s - 1,588`` wide   467.8 um      pins, ``core_clk`` root
courtyard                          ``1,280 s - 402.61`` by    1,005 x 540   ``rate_alloc``, ``bp_coder``, ``packer``
                                   539.54
north and south channels           ``(H - 922.22) / 2``       196.6 um      precinct buffer capture flops and hold
                                   high                                     cells along ``u_pb0`` to ``u_pb3``
island channels                    100 um high                100.0 um      histogram ports, FIFO capture flops
east strip                         ``1,710 s - 1,588`` wide   291.3 um      ``link_tx`` output slice, next to the
                                                                            base and the ECO stream pins
=================================  =========================  ============  ===========================================

In the first placed run, cells cover 31% of the west channel and 41% of
the courtyard, counted from the placed cell boxes in
``build/xsenc/place_boxes.txt``. The global-route estimate of that run has
no overflow on any layer. Placement uses no regions or fences, so the
contents column is the intent, not a constraint.

Rows and keep-outs
~~~~~~~~~~~~~~~~~~

Rows of ``CoreSite`` (0.48 x 3.78 um) fill the core, 348 rows of 8,245
sites in the first placed run. They are cut under every macro and its halo
of 10 um on each side. Row pieces shorter than 20 um are removed, such as
the pocket between the west edge and ``u_lw0``, because cells placed there
would be stranded against a macro edge. The 19.04 um gap inside each macro
pair is narrower than two halos, so it holds no rows and stays free for
routing.

Pins
~~~~

Pins are 0.8 um long and sit on the die edge, on Metal3 on the west and
east edges and on Metal2 on the north and south edges. Within each group
they are spread evenly, in the order below. This order is the team's pin order
that the LEF abstracts carry.

=========  =====  ================================  ======  ===============================================
group      edge   span                              layer   order
=========  =====  ================================  ======  ===============================================
samples    west   centred on the middle, 10 um      Metal3  north to south: ``pix_data[23]`` to
                  pitch                                     ``pix_data[0]``, ``pix_lval``, ``pix_fval``
control    north  AXI4-Lite window, inside the      Metal2  west to east: ``s_axil_awaddr[11:0]``,
                  halos of ``u_lw1`` and ``u_pb0``          ``awvalid``, ``awready``, ``wdata[31:0]``,
                                                            ``wstrb[3:0]``, ``wvalid``, ``wready``,
                                                            ``bresp[1:0]``, ``bvalid``, ``bready``,
                                                            ``araddr[11:0]``, ``arvalid``, ``arready``,
                                                            ``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``,
                                                            ``rready``, ``irq``, ``axil_clk``,
                                                            ``axil_rst_n``
stream     east   from 40 um below the core's top   Metal3  north to south: ``m_axis_tdata[31:0]``,
                  to 40 um above its middle                 ``m_axis_tvalid``, ``m_axis_tready``,
                                                            ``m_axis_tlast``, ``link_clk``, ``link_rst_n``
test       south  centred in the test window, 8 um  Metal2  west to east: ``test_mode``, ``scan_en``,
                  pitch                                     ``scan_in[7:0]``, ``scan_out[7:0]``,
                                                            ``core_clk``, ``core_rst_n``
=========  =====  ================================  ======  ===============================================

Buses run from their highest bit to bit 0 in the direction given. In the
first placed run the 109 pins of the control group stand 4.15 um apart
(x 1,630.6 to 2,078.4 um), well above the Metal2 pitch of 0.48 um, and the
37 pins of the stream group 16.0 um apart.

In the ECO revision the 35 stream pins (``m_axis_tdata[31:0]``,
``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``) move to the north
edge, inside its east third, over the east strip between the halo of
``u_pb1`` and the core's east corner. They keep the same order, west to
east, on Metal2. ``link_clk`` and ``link_rst_n`` stay on the east edge,
because moving them would change the clock tree. In the first placed run
the strip is 291.3 um wide and leaves about 281 um for the 35 pins. The
base places the stream flops in the east strip, close to both pin sets.


Clock trees
-----------

Each clock has its own tree. At every corner a tree has at most 3.0 ns of
insertion delay and at most 0.6 ns of skew across all its sinks, macro
clock pins included. The kit's fanout limit of 8 holds on clock nets too,
so every buffer or gate of a tree drives at most 8 sinks. Leaf clusters are sized so that the
slew at every clock pin stays under 150 ps at the typical corner.

======================  ==============  ===============================  ======  ==================
clock                   root            sinks                            levels  insertion at slow
======================  ==============  ===============================  ======  ==================
``core_clk``            south window    8,862 flops,                     5       about 2.2 ns
                                        14 macro clock pins
``axil_clk``            north window    343 flops of ``axil_regs``       3       ``core_clk``
                                        and its reset synchronizer               less 0.4 ns
``link_clk``            east edge       327 flops of the FIFO read       3       about 1.0 ns
                                        side and ``link_tx``,
                                        2 macro clock pins
======================  ==============  ===============================  ======  ==================

The flop counts are those of the first placed run's netlist. The levels
count the clusters of 8 that the sinks need (5 levels serve up to 32,768
sinks, 3 levels up to 512). The insertion figures are estimates from the
slow Liberty tables, not from a built tree.

``core_clk``
~~~~~~~~~~~~

The root buffer stands at the ``core_clk`` pin in the south window. The
histogram island lies right above the window, so the trunk climbs only
into the south channel and splits there. One branch runs west and serves
the west channel from its centre near x 800 s. The other runs east into
the courtyard and serves the courtyard, both islands and the precinct
buffer channels. The farthest sinks, the ``pix_in`` flops at the west edge,
lie about 2.6 mm from the root along the tree in the first placed run's
outline.

======================================================  =======  ===========
part                                                    stages   slow (ns)
======================================================  =======  ===========
root buffer at the pin                                  1        0.2
trunk and branches, 2.6 mm, one buffer per 0.5 mm       5        0.7
cluster levels, fanout 8                                5        1.3
total, before the 5% derate                                      2.2
======================================================  =======  ===========

The netlist has no clock gate, so the estimate counts no gate stage. This
leaves about 0.7 ns under the 3.0 ns limit after the late derate. If the
built tree comes out longer, the trunk buffers are upsized first, because
the cluster levels are already at the fanout limit.

The ``core_clk`` sinks include 14 macro clock pins: ``A_CLK`` of the four
line SRAMs and the four precinct buffer SRAMs, ``A_CLK`` and ``B_CLK`` of
both histograms, and ``A_CLK`` of both FIFO banks.

``axil_clk``
~~~~~~~~~~~~

The chip divides ``core_clk`` by two ahead of the ``axil_clk`` pin, and its
divider places the ``axil_clk`` edge 0 to 0.8 ns after the ``core_clk``
edge at the pins. Paths between the two domains are timed as synchronous
paths, so the two trees are balanced against each other over that window.
The ``axil_clk`` tree is built to a mean sink arrival 0.4 ns earlier than
that of ``core_clk``, within 0.2 ns, with delay cells at its root. The
``axil_regs`` flops then see their edge between 0.4 ns before and 0.4 ns
after the core flops across the whole window, and the worst offset in
either direction is 0.6 ns.

The functional SDC models the window as inter-clock uncertainty on the
crossing paths, each check taking the end of the window that binds it.
Section Constraints gives the values, and the reason why the window is not
a source latency. Because the timer adds the uncertainty to the propagated
arrivals of both trees, the 0.4 ns offset of the built tree still counts.
In the first placed run, with ideal clocks, the worst hold path from
``core_clk`` to ``axil_clk`` (into ``u_axil_regs.status[7]``) has
-0.181 ns. The offset should bring it to about +0.2 ns, and hold repair
after the clock tree covers what remains.

``link_clk``
~~~~~~~~~~~~

The ``link_clk`` pin stands on the east edge just below the stream pins.
The tree serves the read port ``B_CLK`` of ``u_of0`` and ``u_of1``, their
capture flops in the FIFO island's channel, the read pointers and
synchronizers, and ``link_tx`` in the east strip. It stays on the east
edge in the ECO revision, which does not touch the tree.

Macro clock pins
~~~~~~~~~~~~~~~~

Each macro clock pin gets a buffer of its own beside the pin, fed from the
register tree near the flops that capture its read data. The write-only
ports (``A_CLK`` of the histograms and FIFO banks) are fed the same way,
near the flops that drive their address and data. A port is clocked
within a small window around its flops, and the bound below sets how late
it may be.

A port that is clocked later than its capture flops loses the lag from its
read setup slack at slow, and its input pins need the lag in extra hold.
Releases up to 1.0 therefore forbade any lag, at any corner, because the
FIFO's link-side read had about 0.46 ns of slack in the plan. The routed
database of release 1.0 measured the ports' real margins (runs, Clock skew
breakdown of release 1.0):

* The worst read, ``u_of0`` B_CLK, keeps +0.441 ns of setup at slow at
  zero lead, ``u_of1`` B_CLK +0.467 ns, and every other read +0.70 ns or
  more.
* The input hold of every port, after the flow's hold repair, is +0.112
  ns or more at slow and +0.060 ns or more at fast.

From release 1.1 on, a port may trail the earliest of its flops by at most
0.10 ns at every corner. The bound is worked out for each port and set for
all of them by the tightest, the FIFO's link-side reads:

* Read setup. With a lag of 0.10 ns the worst read keeps 0.441 - 0.10 =
  +0.34 ns at slow. The margin kept for changes of load and place near the
  macro is 0.24 ns, the read's setup uncertainty (3% of the ``link_clk``
  period) once more, and the bound leaves 0.10 ns beyond it.
* Input hold. A lag of 0.10 ns raises the hold that the port's address,
  data and mask inputs need by the same amount. The flow repairs hold after
  the tree with a margin of 0.1 ns, and on the routed database with 0.06
  ns, so the repair covers the lag, and sign-off times every macro input
  for hold at every corner.

The tree stage aims each port at a lead between -0.03 and +0.06 ns at slow
and no more than 0.05 ns of lag at fast, so that 0.05 to 0.07 ns of the
bound is left for the move to routed wires. The clock tree check holds the
final database to the bound at every corner.

Port registers
~~~~~~~~~~~~~~

The port budgets count from the mean clock arrival at the registers, so
every flop on a port path stays within 0.5 ns of its tree's mean arrival.
The sample, control and stream flops therefore hang from ordinary leaf
clusters and are never tapped early or late.

Scan shift
~~~~~~~~~~

Scan shift uses the same three trees. The tester drives every clock pin at
20 MHz and holds every reset pin released. ``test_mode`` opens every clock
gate (``sg13g2_slgcp_1``, through its ``SCE`` pin) and makes every reset
follow its pin. Chains 0 to 5 are on ``core_clk``, chain 6 on ``axil_clk``
and chain 7 on ``link_clk``, so no chain crosses a tree and no lock-up
latch is needed.


Power grid
----------

The block has two supply nets, ``VDD`` and ``VSS``. Its supply pins are
vertical TopMetal1 straps across the full height of the core, on which the
chip's TopMetal2 grid lands. The block has no shape on TopMetal2 and no
power ring.

==========  ==========  ===================================  ========  ==================================
layer       direction   use                                  width     pitch
==========  ==========  ===================================  ========  ==================================
Metal1      horizontal  rails along every row                0.44 um   7.56 um per net (two rows)
Metal5      horizontal  ties between the TopMetal1 straps,   1.6 um    pairs every 105.84 um (28 rows),
                        in the standard cell area                      ``VSS`` and ``VDD`` one row apart
Metal5      horizontal  macro grids over each SRAM           2.0 um    pairs every 16 um, 2.0 um apart
TopMetal1   vertical    block straps and supply pins         4.0 um    pairs every 75.6 um, 6.0 um apart
==========  ==========  ===================================  ========  ==================================

The Metal1 rails are tied to the TopMetal1 straps by a via stack (Via1 to
TopVia1) at every crossing, so each rail is fed every 75.6 um by each net.
Metal5 runs parallel to the rails, and a strap over a rail would meet only
that one rail and block its via stacks. The standard cell Metal5 straps are
therefore centred in the middle of a row, clear of the rails, and connect
only to the TopMetal1 straps, which they tie together across the core.
The TopMetal1 straps are 4.0 um wide, well above the 1.64 um minimum,
because the chip's TopMetal2 straps land on them.

In the first placed run the grid has 53 TopMetal1 straps of each net, all
of them supply pins. The power grid stage finds every shape of ``VDD`` and
``VSS`` connected (PSM-0040), and the floorplan check finds every supply
pin of every instance on a net. One TopMetal1 strap straddles the east
edges of ``u_lw1`` and ``u_lw3``, and at six spots of ``VDD`` there it
overlaps the ends of Metal5 straps too little for a via (warning
PDN-0110). The grid stays connected without those vias.

Macro grids
~~~~~~~~~~~

Each SRAM has Metal4 supply pins in vertical stripes: ``VDD!`` in the
periphery band next to its pin edge (38.8 um deep on the 512x64, 47.0 um
on the two-port macros, plus a few full-height stripes), ``VDDARRAY!`` over
the array beyond it, and ``VSS!`` over the full height. The macros block
Metal1 to Metal4 but not Metal5, so each macro gets its own grid of Metal5
strap pairs, 2.0 um wide and 2.0 um apart, every 16 um from 4 um inside its
outline. At that pitch at least two pairs cross the periphery band in
either orientation and pick up ``VDD!``, and the others pick up
``VDDARRAY!``. Every strap connects to each Metal4 stripe of its own net
that it crosses (Via4) and to each TopMetal1 strap of its net (TopVia1).
``VDD!`` and ``VDDARRAY!`` both join ``VDD``. A 512x64 macro gets 12 pairs
and a two-port macro 14.

No decap cells are placed, because the kit's decap cells break its M1.b
rule. The gaps get plain fill cells.

IR drop
~~~~~~~

The specification's 3% per rail covers the whole path from the chip's
supply to the cells, and the drops of the chip and the block add. The
block takes 1.0% of the supply per rail, measured from its TopMetal1 pins,
and leaves 2.0% to the chip's TopMetal2 grid up to those pins. The sign-off
command holds the block to the specification's 3%, because the locked
limits file sets it and a configuration cannot tighten a limit to another
value there. The block's share is therefore read from the figures.

A small share is enough for the block, because its supply pins run over
the whole core. A rail between two via stacks is fed from both ends, so
its worst drop is ``j * h * P^2 * R_s / (8 * w)``, with current density
``j``, row height ``h`` = 3.78 um, stack pitch ``P`` = 75.6 um, sheet
resistance ``R_s`` = 0.135 ohm per square and rail width ``w`` = 0.44 um.
Even at 100 mA/mm2 this is 0.08 mV, against 12 mV for 1.0% of 1.2 V. The
strap pitch is therefore set by the macro grids and the chip's landing,
not by the drop. In the sign-off run of the second route the drop was
0.09% on VDD (0.995 mV) and 0.11% on VSS (1.18 mV) at the slow corner (section Sign-off configuration gives the sources and the
workload).


Constraints
-----------

Each mode has its own SDC in ``flow/``, arranged by clock and then by
interface. Sign-off reads ``xsenc_func.sdc`` for mode ``func`` and
``xsenc_shift.sdc`` for mode ``shift`` from the project's root.

The functional SDC has three readings, chosen by the environment variable
``XSENC_SDC_VIEW``:

===========  ================================================================
view         use
===========  ================================================================
``signoff``  the default, and what sign-off reads: ``test_mode`` and
             ``scan_en`` held at 0 by case analysis
``flow``     every OpenROAD stage of the flow: the same constraints with
             ``test_mode`` and ``scan_en`` left free
``eco``      preview reports only: the sign-off view with the ECO
             revision's sample and stream budgets
===========  ================================================================

Clocks
~~~~~~

==============  =========================================  ===========  ===============  ==============
clock           definition                                 period (ns)  setup unc. (ns)  hold unc. (ns)
==============  =========================================  ===========  ===============  ==============
``core_clk``    ``create_clock`` on the port                8.0808       0.2424           0.05
``axil_clk``    ``create_generated_clock -divide_by 2``    16.1616      0.4848           0.05
                ``-source [get_ports core_clk]`` on the
                port ``axil_clk``
``link_clk``    ``create_clock`` on the port                8.0          0.24             0.05
==============  =========================================  ===========  ===============  ==============

The setup uncertainty is 3% of each period. Cells and nets are derated by
5% early and late.

The chip's divider delivers the ``axil_clk`` edge 0 to 0.8 ns after
``core_clk`` at the pins. Each crossing direction takes the 0.8 ns at the
end of the window that is worse for it, as inter-clock uncertainty:

======================  ==========  ==========  ======================================
from, to                setup (ns)  hold (ns)   end of the window that binds
======================  ==========  ==========  ======================================
core_clk to axil_clk    0.4848      0.85        hold at 0.8 ns late, setup at 0 ns
axil_clk to core_clk    1.0424      0.05        setup at 0.8 ns late, hold at 0 ns
======================  ==========  ==========  ======================================

Inside ``axil_clk`` the window cancels, so those paths keep the plain 3%
and 50 ps. A source latency of 0 and 0.8 ns on ``axil_clk`` models the same
window, but sign-off rejects a source latency on a generated clock, because
it replaces the latency measured from the master. OpenSTA warns that no
path leads from ``core_clk`` to the ``axil_clk`` port (warning 1062). That
is expected, because the divider lies outside the block.

Ports
~~~~~

Every input, the clock ports included, is driven by ``sg13g2_buf_4``, and
every output is loaded with 10 fF. The delays count from the mean clock
arrival at the registers (``at_mean_arrival`` from ``/opt/signoff/sdc.tcl``,
sourced after the clocks, the case analysis and the loads). Every minimum
delay is 0.

===========================================  ==========  ==========  ===========  ==============
ports                                        clock       input (ns)  output (ns)  ECO view (ns)
===========================================  ==========  ==========  ===========  ==============
``pix_data``, ``pix_lval``, ``pix_fval``     core_clk    3.2                      input 4.0
``s_axil_*``, ``irq``                        axil_clk    7.3         7.3
``m_axis_tready``                            link_clk    3.2
``m_axis_tdata``, ``tvalid``, ``tlast``      link_clk                3.2          output 4.4
``core_rst_n``, ``test_mode``, ``scan_en``   core_clk    3.2
``axil_rst_n``                               axil_clk    3.2
``link_rst_n``                               link_clk    3.2
``scan_in[5:0]``, ``scan_out[5:0]``          core_clk    3.2         3.2
``scan_in[6]``, ``scan_out[6]``              axil_clk    3.2         3.2
``scan_in[7]``, ``scan_out[7]``              link_clk    3.2         3.2
===========================================  ==========  ==========  ===========  ==============

In mode ``shift`` every clock has a period of 50 ns with 1.5 ns of setup
uncertainty, ``axil_clk`` is a clock of its own on its port, because the
tester drives all three pins, and every port has 20 ns. ``test_mode`` and
``scan_en`` are held at 1.

Exceptions
~~~~~~~~~~

Every exception has its reason written beside it in the SDC. There is no
multicycle path and no clock group. Each bounded path has ``set_max_delay
8.0 -ignore_clock_latency`` and ``set_false_path -hold``, and 8.0 ns is the
specification's longest ``set_max_delay``.

==========================  ====================================================
paths                       reason
==========================  ====================================================
from the reset pins         ``core_rst_n``, ``axil_rst_n`` and ``link_rst_n`` are
                            asynchronous to every clock and reach the flops
                            through reset synchronizers.
into ``sync_bit`` stages    ``link_clk`` is asynchronous to the other two clocks.
                            The first stages (``meta``) are found by name among
                            the registers of each clock and bounded from the
                            other domain only, so the two ``sync_bit`` delays in
                            ``axil_regs``, which stay within one domain, keep
                            their timing.
packet-end queue            The link side of ``u_out_fifo`` reads an entry of
                            ``queue_last`` into ``segment_last`` only after the
                            queue's Gray count has passed its synchronizer.
==========================  ====================================================

``test_mode`` and ``scan_en`` are held by case analysis, at 0 in mode
``func`` and at 1 in mode ``shift``.

Every SDC stops with an error where a list of first stages comes out empty.

Flow and sign-off views
~~~~~~~~~~~~~~~~~~~~~~~

The flow times the ``flow`` view, so the shift paths (``Q`` to ``SCD``) and
the ``scan_en`` tree are timed and repaired with the functional paths.
Sign-off holds the test controls by case analysis in each mode instead.
The two views differ in these points:

- In the ``flow`` view ``test_mode`` and ``scan_en`` reach every domain.
  Their paths are bounded by ``set_max_delay`` from the two ports, because
  a static control has no edge pair between unrelated clocks. Their hold
  checks remain. The bound is derived from the tester below.
- The reset bypass of the reset synchronizers is timed in the ``flow``
  view, and off in the ``signoff`` view of mode ``func``.
- Mode ``shift`` is not timed by the flow. Its 50 ns period leaves its
  setup far from critical, and its hold paths are the flow view's.

The tester runs shift and capture cycles at 20 MHz on all three clocks and
changes ``scan_en`` between them. It drives its inputs up to 20 ns after a
clock edge (the input budget of mode ``shift``), and a new ``scan_en``
value must reach every scan flop's ``SCE`` pin and every clock gate before
the next edge, less the 1.5 ns setup uncertainty of mode ``shift``. The
bound is therefore 50 - 20 - 1.5 = 28.5 ns.
``test_mode`` stays constant for a whole test, so the same bound is
conservative for it. The timer measures these paths from the port with the
functional input delay of 3.2 ns and the clock's source arrival included,
which adds to the path and not to the bound. The earlier bound of 8 ns, one
``link_clk`` period, had no such derivation and was missed by up to 0.598
ns on the ``scan_en`` tree into ``u_bp_coder``.

Every OpenROAD stage reads the SDC through one procedure that stops on any
name that matches nothing (warnings STA-0300 to STA-0399 that end in "not
found").


Flow
----

The flow is the team's own Yosys and OpenROAD Tcl, one script per stage,
driven by make from the project's root. Each stage reads the database of
the stage before it and writes its own under ``build/xsenc/``.

===============  ======================  =====================  ==========================================
make target      script                  writes                 work
===============  ======================  =====================  ==========================================
``synth``        ``flow/synth.tcl``      ``synth.v``,           Yosys with ``read_slang``, mapping to the
                                         ``synth_report.txt``   slow corner's Liberty
``floorplan``    ``flow/floorplan.tcl``  ``floorplan.odb``      outline, tracks, macros, rows, pins, ties
``scan``         ``flow/scan.tcl``       ``scan.odb``           every flop swapped for its scan twin
``pdn``          ``flow/pdn.tcl``        ``pdn.odb``            power grid and macro grids
``place``        ``flow/place.tcl``      ``place.odb``          port buffers, global placement,
                                                                ``repair_design``, legalization
``reports``      ``flow/reports.tcl``    ``reports/place_*``,   timing, SRAM read paths, utilization,
                                         ``eco_preview_*``      congestion estimate, ECO preview
``picture``      ``flow/picture.tcl``,   ``reports/place.png``  the placed layout, cells coloured by unit
                 ``flow/picture.py``
===============  ======================  =====================  ==========================================

``make`` runs every stage, the reports, the picture and both checks. A
stage runs again only when the SHA-256 of its inputs changes: its script,
``flow/config.tcl``, ``design.json``, the SDC, the RTL for synthesis, and
the hash file of the stage before it. The hash is kept in
``build/xsenc/STAGE.hash``. File dates are never used, because the checkout
is laid anew with fresh dates while ``build/`` is kept. To force a stage,
remove its hash file. Each stage's log is in ``build/xsenc/logs/``, and
make prints the stage's progress lines and its time.

Every OpenROAD script sets its thread count from the make variable
``THREADS`` (8 by default), so that runs repeat exactly. Placement and
routing give the same database only at the same count, and the count is
part of every stage's hash. The kit's files are read where they are installed: the cells from
the ORFS platform folder, the SRAM views from the kit's ``sg13g2_sram``
folder.

Synthesis
~~~~~~~~~

Synthesis reads the sources of ``design.json`` with ``read_slang`` and the
three SRAM macros as black boxes from their Liberty files. The hierarchy is
kept through mapping, so that the cell report can count each module, and
the netlist is flattened at the end. Flops keep their register names,
because ``rename -wire`` names them after the wires they drive before
``dfflibmap``. Two steps keep those names equal to the RTL's, which the
sign-off command's proof against the RTL needs to pair every register:

- The slang front end turns every unpacked array into a memory, and the
  generic memory passes merge the ports of an array written element by
  element into wide words. The flops were then named after word and bit of
  the wider word, so ``product_offset[1][3]`` of ``rate_alloc`` held element
  4, and the proof paired 24 registers wrongly. Every memory is therefore
  mapped to registers one element at a time right after elaboration
  (``proc`` and ``memory_map``), which names each flop
  ``array[element][bit]``.
- State machines keep their encoding (``synth -nofsm``). The one-hot
  recoding of ``b_stage`` in ``dwt53`` left two of its flops without a
  name, and the proof could not pair ``word_level`` of ``cg_gather``, which
  registers a function of it.

With both, the proof passes on every register. Two compare points still
rest on random cycles instead of a proof (bit 0 of ``width`` and
``height`` in ``bp_coder``, which synthesis ties to 0 because the register
file clamps both to even values), and ``even_last[0]`` of ``dwt53``, which
nothing reads, is removed. The count rose from 38,878 to 39,234 logic cells
and the flops fell from 9,210 to 9,195, because the one-hot state flops are
gone. Logic is mapped by ABC with a delay-oriented script
(``strash``, ``dch``, ``map -B 0.9``, then buffering and sizing), which met
timing on IHP where ABC's default script did not. The buffers that ABC adds
are removed at the floorplan. Constants are driven by ``sg13g2_tiehi`` and
``sg13g2_tielo``, and the platform's don't-use cells and every
``sg13g2_IOPad*`` are excluded.

``build/xsenc/synth_report.txt`` gives the totals and the logic cells of
each module, each with its submodules and before flattening:

========================================  ==========================================
figure                                    counts
========================================  ==========================================
standard cells                            every cell but the macros
logic cells                               without buffers and tie cells
flops                                     every flop, each with a scan twin
area with flops at scan-flop area         each flop at its twin's area, for sizing
macro area                                the 12 SRAMs
========================================  ==========================================

Floorplan and scan stages
~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan script sizes the core by the rule of the section Floorplan,
after removing ABC's buffers, and places the SRAMs by query: each one is
found by its master and by its wrapper's instance name (``u_lw0`` and so
on), never by its position in a list. The script stops if a planned macro
is missing or found twice. It then cuts the rows, places the pins in the
team's order and splits the tie cells, one beside each load. The routing
tracks have a pitch of 0.48 um in x and 0.42 um in y on Metal1 to Metal5,
the cells' pin grid. The platform's own tracks miss that grid. Signals are
routed on Metal2 to Metal5, and Metal1 carries only the cells' pins and
rails.

Scan replacement runs as a stage of its own before the power grid, because
``scan_replace`` crashes on IHP once the grid is built.

Scan chains
~~~~~~~~~~~

The chains are stitched by ``flow/scan_stitch.tcl`` inside the placement
stage, after global placement and before ``repair_design``, so that the
links are placed, buffered and repaired with the rest of the logic. The
script groups the scan flops by the clock that the timer finds at their
``CLK`` pins and stops if a flop has none of the three or is not a scan
flop. The ``core_clk`` flops are sorted by x and cut into six strips of
equal count, one per chain. Within a chain the flops are walked in bands
of 30 um, west to east and back, so that each link joins near neighbours.

A synchronizer's first stage (an instance named ``meta``) is always
followed by its own second stage. The first stage's ``Q`` then feeds only
the flop that already samples it, and no chain can end on it. Every ``SCE``
pin is tied to ``scan_en``, the first ``SCD`` of chain ``k`` to
``scan_in[k]``, and the last flop's ``Q`` drives ``scan_out[k]``. The tie
cell that held ``scan_out`` low in the RTL is removed. The ports are
buffered only after stitching, since the scan ports have no load before it.
The script writes ``reports/scan_chains.txt``, a line per chain with its
clock and length, which the shift simulation reads.

=====  ==========  ======  ======================================
chain  clock       flops   region
=====  ==========  ======  ======================================
0-5    core_clk    1,419   six strips from west to east, the last
                   to      holding 1,444 because each second stage
                   1,444   follows its first stage
6      axil_clk    342     AXI4-Lite register file
7      link_clk    327     FIFO read side and ``link_tx``
=====  ==========  ======  ======================================

The lengths are those of the second routed run.

Placement
~~~~~~~~~

Placement places timing-driven at a target density of 0.60, stitches the
scan chains, buffers every port with ``sg13g2_buf_4``, repairs slew,
capacitance and fanout with ``repair_design``, and legalizes. The flow's
view of the SDC holds slew under 0.75 ns. In the first routed run, nets
that the repairs had left at 1.7 ns of slew moved by 0.5 ns of setup
between the flow's parasitics and the extracted ones. Routability mode is off. Its estimate
counts the tiles over the macros, where only Metal5 is free, as overflowed
(a quarter of all tiles), so it never reached its target and only added
iterations. The global-route layer adjustments are not set before
placement either, because the placer reads them as well. The reports
estimate congestion with a global route instead, at adjustments of 0.65 on
Metal2, 0.5 on Metal3 and 0.15 above, which is a report only.

Reports
~~~~~~~

``make reports`` times the placed database with placement parasitics at
the slow corner, in the ``signoff`` view and again in the ``eco`` view:

========================================  ============================================
file in ``build/xsenc/reports/``          contents
========================================  ============================================
``place_summary.txt``                     worst setup slack per clock against the goal
                                          at placement (5% of the period), the bounded
                                          crossings, the worst slack from unit to unit,
                                          both ``core_clk`` and ``axil_clk`` crossing
                                          directions at setup and hold, each SRAM's
                                          read path with its farthest capture flop,
                                          utilization and the congestion estimate
``place_worst_paths.txt``                 the 20 worst endpoints, the 5 worst in full
``place_sram_dout.txt``                   the DOUT path of each of the 12 macros
``place_crossings.txt``                   the ``core_clk`` and ``axil_clk`` crossings
``eco_preview_summary.txt``               slack per clock and at the sample and stream
                                          ports with the ECO revision's budgets
``congestion.rpt``                        overflowed global-route cells
``place.png``                             the picture
========================================  ============================================

Checks
~~~~~~

``make ci-flow`` runs the flow through placement and then two checks, and
fails when either fails. CI runs it on every landing.

``make check-timing`` reads the placed database once for each of the views
``flow``, ``signoff`` and ``eco`` and for mode ``shift``, and fails on a
name in the SDC that matches nothing and on every finding of the timer's
``check_setup``: an unconstrained endpoint, a register without a clock, a
port without a delay, a loop, or a generated clock without its master.
Note that ``check_setup`` does not report a
port that has only a minimum delay, so a lost ``-max`` line passes this
check. Sign-off's own check of the port budgets catches it (``signoff run
--early``).

``make check-floorplan`` runs ``scripts/check_floorplan.tcl``. It reports
each item as it checks it and exits with an error if any item fails:

========================  =================================================
item                      passes when
========================  =================================================
utilization               after scan replacement, within 1 point of 52%
scan flops                no flop is left without its scan twin
outline                   the core's aspect is 3:1 within 0.01
macros                    each of the 12 is found by master and name, in
                          its row and orientation, and fixed
macro legality            every macro inside the core, on the
                          manufacturing grid, overlapping none
island channels           100 um within 1 um between each island pair
pin windows               no macro in the AXI4-Lite or test window, each at
                          least ``282 s - 30`` um wide
east strip                at least 120 um free of macros east of the north
                          row, for the ECO revision's stream pins
macro halos               no standard cell within 10 um of a macro
pins                      each group on its edge, in its order, and the
                          control and test groups inside their windows
signal layers             Metal2 to Metal5 in the database and settings,
                          no signal pin above Metal5, tracks on Metal1 to
                          Metal5
supply                    straps only on Metal1, Metal5 and TopMetal1, the
                          block's supply pins only on TopMetal1, and every
                          supply pin of every instance on a net
scan chains               each of the 8 chains, followed from ``scan_in``
                          through buffers and ``SCD`` pins, reaches its own
                          ``scan_out``, holds flops of its planned clock
                          only (traced through buffers and clock gates to
                          a clock port), has every ``SCE`` on ``scan_en``
                          and does not end on a synchronizer's first stage
scan coverage             every scan flop is on a chain
========================  =================================================

On the placed database of the first routed run, which had no chains, the
scan items failed as they should (``scan chain 0: FAIL, 0 scan loads after
scan_in[0]`` and ``scan coverage: FAIL, 9210 scan flops on no chain``).

The tolerance of 1 point on utilization covers the estimate of tie cells
and the change in cell area since the outline was frozen (section
Outline).

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

``signoff/xsenc.toml`` adds to the locked limits what follows from the
implementation: the files of a run, the two modes with their SDC, the SRAM
macros, the scan ports that the flow inserts, and the entries below. Give
``-D build=FOLDER`` to judge a run folder other than ``build/xsenc``.

Every clock-domain crossing and asynchronous input has an entry. The
registers named are those of ``u_out_fifo``, apart from the reset
synchronizers.

=============  ==========================================  ================  =============================================
crossing       from                                        scheme            reason
=============  ==========================================  ================  =============================================
resets         ``core_rst_n``, ``axil_rst_n``,             ``reset``, mode   each pin is asserted at once and released
               ``link_rst_n`` to ``meta`` and              ``func``          through the two flops of its own synchronizer
               ``held`` of each ``reset_sync``
bank pointers  ``write_gray_even``, ``write_gray_odd``,    ``synchroniser``  Gray write and read pointer of each FIFO
               ``read_gray_even``, ``read_gray_odd``                         bank, one ``sync_bit`` per bit
queue counts   ``queue_write_gray``, ``queue_read_gray``   ``synchroniser``  Gray write and read count of the
                                                                             packet-end queue
handshake      ``core_stop``, ``core_echo``,               ``synchroniser``  stop and echo bits of the FIFO reset
               ``link_stop``, ``link_echo``                                  handshake
queue entries  ``queue_last`` to ``segment_last``          ``qualified``     loaded in ``link_clk`` only after the
                                                                             queue's Gray write count has crossed
=============  ==========================================  ================  =============================================

The top bit of a Gray count equals the top bit of its binary count. Until
synthesis kept every register's name, it merged the two, and the top bit of
the queue's Gray read count left from ``queue_read[5]``, which the entry
then named. Now ``queue_read_gray[5]`` stands as a flop of its own, and the
stale name failed the ``crossings`` check in the run of ceefb37. In mode ``func`` the check takes ``axil_clk``
as part of ``core_clk``, because the SDC generates it from ``core_clk``, so
the paths between the two need no entry. The two ``sync_bit`` stages in
``axil_regs`` sample a reset of their own domain and are not crossings.

The check does not look inside the FIFO macros, whose port A runs on
``core_clk`` and port B on ``link_clk``, and it rejects an entry for them as
matching nothing. A word is read on port B only after the bank's Gray write
pointer has crossed, which the testbench run ``fifo_drift`` and the FIFO
pointer proof cover.

In mode ``shift`` the SDC holds the reset pins released, so the reset
bypass is no crossing there. If that case analysis is ever dropped, the
reset pins need an entry of scheme ``other`` for mode ``shift``. On a
database without scan chains the check also finds 312 crossings between
``axil_clk`` and ``core_clk`` in mode ``shift``, because the ``SCE`` pins are
on no net and the functional paths stay live. With every ``SCE`` pin on
``scan_en`` the check has nothing to search in that mode.

The structure check allows these ports, because the interface leaves them
unused:

================  ==========================================  ================================================
item              ports                                       reason
================  ==========================================  ================================================
unread input      ``s_axil_awaddr[1:0]``,                     byte addresses of 32-bit registers, whose bits
                  ``s_axil_araddr[1:0]``                      1:0 are ignored
unread input      ``s_axil_wdata[31:13]``,                    no writable field lies above bit 12 (PRIO of a
                  ``s_axil_wstrb[3:2]``                       band register)
constant output   ``s_axil_bresp[0]``, ``s_axil_rresp[0]``    the slave answers only OKAY (0) and SLVERR (2)
constant output   ``s_axil_rdata`` bits 18, 19, 21, 23 to     only ID has bits above 15, and these bits of
                  26, 29 and 31                               ``0x58530102`` are 0
================  ==========================================  ================================================

The scan ports get no allowance. The ``[[inserted]]`` entry serves the
equivalence check, the comparison with the RTL and the gate simulation
only. Until the chains are stitched, the structure check reports
``scan_in`` and ``scan_en`` as unread, ``scan_out`` as constant and every
``SCD`` and ``SCE`` pin as undriven.

Power is taken from the testbench's sustained workload run in mode
``func`` at the slow corner, at which the specification states its
targets. The window runs from the first frame start at 5,171 ns to the end
of the last frame at 585,756 ns, which leaves out the start-up clear. The
IR check feeds each net where the chip's TopMetal2 straps land on the
block's TopMetal1 straps, not over their whole length. The chip's grid is
not drawn yet, so it is taken at the pitch of the reference grid of the
kit's OpenROAD platform, one TopMetal2 strap per net every 75.6 um, with the
``VSS`` straps halfway between the ``VDD`` straps. Coordinates are in um in
the die's frame, with ``k`` from 0 to 51 and ``j`` from 0 to 16.

=======  ====================  ==================  ======
net      strap x               landing y           points
=======  ====================  ==================  ======
``VDD``  33.68 + 75.6 ``k``    24.94 + 75.6 ``j``  884
``VSS``  23.68 + 75.6 ``k``    62.74 + 75.6 ``j``  884
=======  ====================  ==================  ======

The x positions are those of ``flow/pdn.tcl`` on the current outline, so
the list must be written again if the core width changes. On the first
routed database the drop is as follows. The first row feeds each net over
the whole length of its straps, at the command's default corner and over
the whole run. The pitches are in um, and the last row takes a chip grid
four times coarser.

=====================  =======  ==========  ================  ================
feed                   corner   power (mW)  ``VDD``           ``VSS``
=====================  =======  ==========  ================  ================
whole straps           typical  138.2       1.40 mV, 0.117%   1.46 mV, 0.122%
landings every 75.6    slow     109.8       1.24 mV, 0.115%   1.36 mV, 0.126%
landings every 302.4   slow     109.8       1.44 mV, 0.133%   1.45 mV, 0.135%
=====================  =======  ==========  ================  ================

The worst drop lies on the rails and via stacks inside the core, at a
``core_clk`` leaf buffer near x 1,610 um for ``VDD`` and at a hold buffer
near x 3,177 um for ``VSS``, so the landing pitch hardly moves it. Both
rails stay well inside the block's 1.0% share. Note that the command
holds each rail to the locked 3%, because a configuration cannot set a
bar that its included limits already set.


Clock tree and routing
----------------------

Five stages follow placement. Each reads the database of the stage before
it, writes its own under the run folder and keeps its hash like the earlier
stages. The OpenROAD stages load the slow and the fast corner together
(``flow/corners.tcl``), so setup and hold are repaired and reported at both.

=================  =====================  ================================  ==============================================
make target        script                 writes                            work
=================  =====================  ================================  ==============================================
``cts``            ``flow/cts.tcl``       ``cts.odb``,                      register trees, SRAM clock ports, ``axil_clk``
                                          ``reports/cts_*``                 delay, repair at both corners
``route``          ``flow/route.tcl``     ``grt.odb``, ``route.odb``,       global route, repair, antenna diodes, detailed
                                          ``reports/route_*``               route, fill
``repair``         ``flow/extract.tcl``,  ``route.spef``, ``repair.odb``,   extraction of the routed database, repair on
                   ``flow/repair.tcl``    ``reports/repair_*``              its parasitics, incremental route
``final``          ``flow/final.tcl``     ``final.odb``, ``.def``, ``.v``,  hand-off views, extraction, routed reports
                                          ``.sdc``, ``.spef``,
                                          ``reports/final_*``
``gds``            make recipe            ``xsenc.gds``                     the DEF streamed with the kit's cell and SRAM
                                                                            GDS by ORFS's ``def2stream.py`` in KLayout
=================  =====================  ================================  ==============================================

``make check-clock-tree`` measures the trees of ``cts.odb`` at the slow,
typical and fast corners. Set ``CLOCK_STAGE=final`` to measure the routed
database with extracted parasitics instead.

Building the trees
~~~~~~~~~~~~~~~~~~

The SRAM clock pins are disconnected before the tree is built, and the tree
builder then serves only registers and clock gates. Every cluster holds at
most 8 sinks, because the kit's fanout limit of 8 holds on clock nets too.
The trunk gets a buffer every 300 um. At 100 um the ``core_clk`` tree was 20
stages deep, with 3.3 ns of insertion at the slow corner. The tree is built
without non-default rules. They were left out at first because
``repair_timing`` crashed with ODB-0445 after a tree built with them. With
the installed OpenROAD (26Q2) a probe on the placement of release 1.0
built the tree with ``-apply_ndr root_only`` (44 nets) and with
``-apply_ndr half`` (58 nets), and ``repair_design`` and setup and hold
repair ran to the end on both, so the crash no longer stands there. The
probe did not go on to routing. The rules are still not applied, because
a wider trunk serves the earliest and the latest sinks alike: on the final
database of release 1.0 the two share the root and the first five
buffers, and the skew arises below them (runs, Clock skew breakdown of
release 1.0).

The ``core_clk`` root buffer stands at the pin in the south window. The
``axil_clk`` and ``link_clk`` roots stand at their pins on the north and
east edges.

Clock wires are estimated at 1.66 ohm and 0.170 fF per um in every stage
that works on placement parasitics, the tree builder included. These are
the platform's layer figures weighted by the layers that the routed clock
nets of commit a30f8e4 used (79 mm on Metal2, 146 mm on Metal3, 32 mm on
Metal4 and 19 mm on Metal5). The platform's own clock figures, 2.49 ohm and
0.145 fF per um, lie near Metal2 alone and read long clock wires too slow.
On the tree of that commit they gave 0.608 ns of ``core_clk`` skew at the
tree stage, where the routed and extracted database read 0.373 ns. The
weighted figures read 0.487 ns on the same tree.

The clustering leaves a few registers on a buffer far away. In the routed
database of commit a30f8e4 a ``core_clk`` register hung 447 um from its
leaf buffer and a ``link_clk`` register 273 um from a level-3 buffer, and
their clock pins read 0.155 and 0.211 ns of slew at slow, against 150 ps.
Every other clock pin read under 0.10 ns. After the tree is built, a
register more than 100 um from its clock buffer therefore moves to the
nearest buffer of the same tree and depth that drives fewer than 8 cells,
so its clock keeps the arrival of its level. Where every such buffer is
full, the register gets a copy of its own buffer beside it, fed from the
same parent net. The stage reports the five slowest clock pins at the end.

A whole group can stand far from its buffer too. On the tree stage of
4f1e3dc a level-7 buffer stood in the channel between the FIFO SRAMs,
about 850 um from all six of its leaf buffers in the north-east corner,
and its registers arrived 0.30 ns after the mean. A tree buffer with three
or more loads, none of them within 300 um, therefore moves to the centre of
its loads before the tree is legalized, so that one wire from its parent
replaces the long ones. Trunk buffers, which drive one or two loads at a
set spacing, keep their places.

Before those moves, long tree nets are split. In the routed database of
release 1.0 the latest ``core_clk`` registers hung below a level-7 buffer
whose seven leaf buffers spread along the south precinct buffer channel.
The router took that net over 1,203 um, where its pins spanned 724 um, and
its slow edge made the leaf buffers slow as well. A tree net with three or
more loads whose pins span more than 600 um (twice the trunk's buffer
spacing) is therefore cut in two along its longer side. A copy of its
driver, fed from the same parent net, takes the far half, and each of the
two stands at the centre of its half. A parent that already drives 8 cells
keeps its net whole.

After the tree is legalized, subtrees that arrive early are slowed. Some
gated trees are shallower than the register tree, and a far-sink copy
that drives one register skips the leaf level, so their registers
arrived up to 0.24 ns ahead of the mean on the tree stage. Where the
latest register below a tree buffer arrives more than 0.12 ns ahead of its
clock's mean at slow, the highest such buffer is resized. It takes the
size from ``sg13g2_buf_16`` down to ``sg13g2_buf_1`` that brings that
register nearest to 0.05 ns ahead of the mean without passing it, as long
as the slew at the buffer's loads stays under 0.10 ns at slow. A second
round treats the subtrees that the first left early.

SRAM clock ports
~~~~~~~~~~~~~~~~

Left to the tree builder, the macro clock pins of ``core_clk`` form a
tree of their own, balanced against the registers only as a whole. In
trial trees the ports arrived up to 0.13 ns behind their capture flops with
up to 8 macros on one leaf across 1.5 mm, and up to 0.36 ns behind with a
leaf for every macro. The pins are therefore hung on the register tree by
script. Each port (both ports of a histogram, which share one clock) gets
an ``sg13g2_buf_8`` of its own beside its clock pin. The script finds the
port's flops, takes the tree node above the leaf of the earliest of them,
and moves the buffer's input up the tree one node at a time until the port
arrives no more than 0.03 ns after that flop at the slow corner and no more
than 0.05 ns after it on the early arrivals, which are the fast corner's.
A node that already drives 8 cells is passed over. Both figures keep the
port inside the bound of section Macro clock pins with room for routing.

Up to release 1.0 the port had to lead its flop by 0.05 ns at slow and
0.02 ns at fast. A port fed through a long wire loses most of its lead
towards fast, because the wire's delay shrinks less than the cells', so
the fast lead took ports three or four nodes up the tree, onto feeds of
about 1 mm. The tree stage reads such wires too slow (runs, Clock skew
breakdown of release 1.0), and on the routed database of release 1.0 the
port of ``u_pb2`` arrived 0.162 ns earlier than on its tree stage and set
the early end of the skew.

Where a port leads by more than 0.06 ns at slow, trim buffers go in ahead
of its buffer, one at a time and at most four, while the port stays inside
both bounds. ``sg13g2_buf_1`` is tried first (about 0.14 ns at slow and
0.06 ns at fast), then ``sg13g2_buf_2``, ``sg13g2_buf_4``, ``sg13g2_buf_8``
and ``sg13g2_buf_16``, which are quicker at the small load of a port
buffer's input.

The flops of a read port are those that capture its ``DOUT``. For
``A_CLK`` of the FIFO macros, which writes on ``core_clk`` while the read
port runs on ``link_clk``, they are the flops that drive its address and
data.

``axil_clk`` against ``core_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the tree is built, the script measures the mean register arrival of
both clocks at the slow corner. While ``axil_clk`` leads ``core_clk`` by
more than 0.6 ns, a delay cell is inserted on the ``axil_clk`` root net,
20 um inside the pin. It starts as ``sg13g2_dlygate4sd3_1`` and is shortened
through ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd1_1`` and
``sg13g2_buf_4`` until the lead is at least 0.2 ns. In the run below one
``sg13g2_dlygate4sd2_1`` took the lead from 1.135 ns to 0.445 ns.

Clock net types
~~~~~~~~~~~~~~~

The flow's later passes tell clock nets from data nets by their type. The
SRAM input buffering of the tree, repair and slew stages, for example,
considers every SRAM input whose net is typed as a signal, so a macro clock
pin on such a net could be buffered like a data input after the tree is
built. The tree stage therefore types every net that it creates on a
clock path as ``CLOCK`` where it creates it:

* the nets of the copies that split long tree nets and serve far sinks,
* the output net of each SRAM port buffer and of each of its trim buffers,
* the nets on both sides of each ``axil_clk`` delay cell.

The nets of the tree builder itself are typed ``CLOCK`` by the tool. Two
items of the clock tree check hold the database to this (section Clock
tree check).

Repair after the tree
~~~~~~~~~~~~~~~~~~~~~

The SDC is read again with ``::clock_tree_built`` set to 1, so that the
port budgets count from the mean clock arrival of the built tree. Then
``repair_design`` runs, setup is repaired with a margin of 0.05 ns, and
hold with a margin of 0.1 ns, both at the two corners. The hold margin
covers the change from placement to routed parasitics. The macros'
address, data and mask inputs need about 1 ns of hold at the slow corner,
and they take most of the hold buffers. All 12 macros are in use, and the
inputs of the four line SRAMs are repaired like those of the others. The
write mask of ``u_lw0`` comes from a flop as its address and data do, and
the other single-port macros have their mask tied high. Hold repair added
953 buffers in the run below, against about 1,000 planned for the SRAM
inputs.

The macros' Liberty limits input slew to 0.595 ns at the slow corner, and
the repairs see that limit. Hold repair, though, leaves the last buffer of
a delay chain beside the launching flop. In the clean-checkout run of
a30f8e4 the five SRAM inputs over the limit were each driven by an
``sg13g2_buf_1`` or ``sg13g2_buf_2`` 270 to 520 um away, and read up to
0.710 ns once extracted, where the estimate had kept them under the limit.
Every SRAM input net whose driver stands more than 80 um from the pin, or
whose slew at slow exceeds 0.48 ns (80% of the limit), is therefore ended
on an ``sg13g2_buf_2`` 3 um outside the macro edge nearest its pins, one
buffer for each net and macro. This is done before hold repair, because the
sharper edge at the pin raises the macro's hold requirement (a trial that
buffered these nets after hold repair lost 0.1 ns of hold), and once more
after it for the nets that the delay chains made long, followed by a last
round of hold repair. A pin with under 1 ns of setup slack would be left
unbuffered and reported.

Routing
~~~~~~~

Global routing reserves 65% of the Metal2 tracks, 50% of Metal3 and 15% of
Metal4 and Metal5 for the router's pin access and detours. The stage times
the global route, runs ``repair_design``, setup and hold repair once more
(hold margin 0.05 ns), legalizes and routes the changed nets again. It then
places ``sg13g2_antennanp`` diodes where the global route breaks the
antenna rules, and writes ``grt.odb``.

Detailed routing starts only if the global route is within 0.24 ns (3% of
the ``core_clk`` period) on setup and within 0.1 ns on hold at either
corner. Otherwise the stage stops with ``grt.odb`` written, so that you
can read the paths before another run. The hold bound was 10 ps until the
run of 360e076 stopped there. Its hold repair had reached +0.050 ns at
fast, and the incremental route and antenna repair after it left four
scan paths into the gated wavelet trees at -0.042 ns. A second hold repair
after the antenna repair stopped with EST-0104 (inconsistent parasitics
state), so such misses are left to the repair stage, which fixes them on
the routed database. Signals are routed on
Metal2 to Metal5, and the router reaches the cells' pins on Metal1. Up to
three rounds of antenna repair and detailed routing follow. The gaps are
then filled with ``sg13g2_fill_8`` to ``sg13g2_fill_1``. Decap cells are
not used, because they break the kit's M1.b rule.

Repair on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global-route parasitics leave the timing of the routed design uncertain by
about 0.2 ns of hold and more on nets with slow edges. The repair stage
therefore extracts the routed database (``flow/extract.tcl``) with the
kit's RCX rules, which give one nominal corner. The slow corner reads the
capacitance 12% higher and the fast corner 12% lower, as maximum and
minimum RC, by scaling the SPEF's capacitance unit. A second session
(``flow/repair.tcl``) reads these parasitics, because extraction drops the
router's patches from the database and a session that extracts never
writes it. On the database of the first routed run, the flow's figures
then equalled those of sign-off to the picosecond (setup -0.169 ns on
``link_clk``, hold -0.113 ns on ``axil_clk`` at fast).

The session removes the fill cells and runs ``repair_design``, setup
repair with a margin of 0.03 ns and hold repair with a margin of 0.06 ns
at both corners, with the SRAM input nets ended on buffers before and after
hold repair as in the tree stage. The setup margin is small because the
parasitics are those of sign-off's corners. The hold margin covers the
rerouting of the changed nets here and in the slew stage: with a margin of
0.03 ns the clean-checkout run of a30f8e4 ended at +0.032 ns of hold at
fast, and the slew stage's reroute of 101 nets in a trial on the second
route took hold from +0.029 to +0.013 ns, so 0.06 ns leaves about 0.04 ns
after the largest change seen. Every cell that kept its master and place is locked while
the new and resized cells are legalized, so the wires of the rest stay
valid. The wires of every net whose pins were added, removed, resized or
moved are destroyed, and an incremental global route and a detailed route
connect them again. Antenna repair, fill and the supply connections
follow, as in the route stage.

The final stage writes ``final.odb`` and the DEF before it extracts the
parasitics, for the same reason, and times the design with the same
corner scaling.

Clock tree check
~~~~~~~~~~~~~~~~

``scripts/check_clock_tree.tcl`` loads one corner per session, so that
every arrival is that corner's. It uses the late arrival of the rising edge
at each sink and reports each item as it checks it:

=======================  ===================================================
item                     passes when
=======================  ===================================================
macro clock net types    every net on a macro clock pin is typed ``CLOCK``
clock tree net types     every net from a clock pin up through buffers,
                         inverters and delay cells to its root is typed
                         ``CLOCK``
timed sinks              every register clock pin and macro clock pin has
                         one clock and an arrival
insertion                the latest sink of each clock arrives within 3.0 ns
skew                     the latest and earliest sinks of each clock,
                         macro clock pins included, are within 0.6 ns
SRAM ports               every macro clock pin with a clock arrives at most
                         0.10 ns after the earliest of its read or write
                         flops, and fails when it has none
=======================  ===================================================

Each skew line also names the trees' target of 0.54 ns at slow, 10% under
the limit, as met or missed. The target does not fail the check. ``make
signoff`` runs the check at every corner on the final database and then
``make skew-target``, which fails unless the slow log shows every domain at
0.54 ns or less.

``scripts/clock_breakdown.tcl`` takes the same settings (``CLOCK_STAGE``,
``CLOCK_CORNER``) and reports, without passing or failing anything, the
spread of the flops alone, each SRAM port against its flops with its read
setup and input hold slack, the tree path of the earliest and the latest
sink stage by stage with wire lengths and routed layers, and the arrival
by region, into ``reports/clock_breakdown_<stage>_<corner>.txt``. It also
lists every clock net and every sink, for comparing two databases.
Clock gates are nodes of the tree and are not counted as sinks. The flops
of each SRAM port are found from the timed paths through its ``DOUT`` pins,
or for a write-only port from the paths into its address and data pins, so
repair buffers and the histogram's address logic do not hide them.

Results of the first routed run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run used the netlist with clock gates, 41,723 logic cells and 9,354
flops at synthesis. It ran on 8 threads in ``build/xsenc_route``. Slack is
given in ns, at placement parasitics for the tree stage, at global-route
parasitics for the route stage, and with the routed design extracted by the
platform's RCX rules for the final stage. Both corners use the one SPEF,
so the fast figures carry no minimum RC. Global-route repair used a hold
margin of 0.05 ns in this run.

=====================  ============  ============  ============  ============
figure                 tree, before  tree, after   global route  final,
                       repair        repair        after repair  extracted
=====================  ============  ============  ============  ============
setup, slow            -0.207        +0.228        +0.063        +0.368
(worst clock)          (link_clk)    (core_clk)    (core_clk)    (link_clk)
setup TNS, slow        -0.898        0             0             0
hold, slow             -0.574        +0.104        +0.131        -0.063
(worst clock)          (core_clk)    (core_clk)    (core_clk)    (core_clk)
hold, fast             -0.262        +0.090        +0.023        -0.106
(worst clock)          (core_clk)    (core_clk)    (core_clk)    (axil_clk)
hold TNS, both         -104.1        0             0             -0.64
=====================  ============  ============  ============  ============

The SRAM read paths kept 0.57 ns (``u_of1``) to 0.99 ns (``u_hist0``) of
setup slack at every stage. The FIFO's link-side read stays the tightest,
at +0.566 ns for ``u_of1`` and +0.643 ns for ``u_of0`` in the final timing.

The tree stage inserted 953 hold buffers and the route stage 20 more. The
global route had no overflow on any layer. Metal2 was used to 33.2% of its
reduced capacity, Metal3 to 30.9%, Metal4 to 7.5% and Metal5 to 6.5%.
Detailed routing ended with 0 violations after one round of antenna repair
for 51 nets, and the final database has no antenna violation. The tree
stage took 583 s, the route stage 1,387 s and the final stage 95 s.

The extracted final timing missed hold at 3 ``core_clk`` SRAM inputs by up
to 0.063 ns at slow, and at 7 AXI4-Lite input paths by up to 0.106 ns at
fast. Against the global route, hold slack fell by up to 0.19 ns. A rerun
of the route stage with a hold margin of 0.2 ns found 3,948 endpoints
inside that margin and had not finished its first repair iteration after
12 minutes, so it was stopped and the margin stays at 0.05 ns.

The clock tree check gave these figures (latest arrival and skew, in ns):

==========  =====  ====================  ============  ============
clock       stage  slow                  typ           fast
==========  =====  ====================  ============  ============
core_clk    cts    2.460, 0.673 (fails)  1.832, 0.574  1.471, 0.566
core_clk    final  2.175, 0.565          1.487, 0.419  1.097, 0.336
axil_clk    cts    1.664, 0.199          1.105, 0.146  0.776, 0.113
axil_clk    final  1.538, 0.181          0.991, 0.124  0.668, 0.090
link_clk    cts    0.907, 0.268          0.651, 0.214  0.503, 0.182
link_clk    final  0.904, 0.306          0.610, 0.223  0.437, 0.174
==========  =====  ====================  ============  ============

Every SRAM port led its flops at every corner, in the final database by
0.047 to 0.225 ns at slow, 0.031 to 0.150 ns at typical and 0.021 to
0.110 ns at fast. The smallest leads belong to ``B_CLK`` of ``u_of1`` and
``A_CLK`` of ``u_pb3``.

The first route's hold misses after extraction, its setup miss on the
link side and the FIFO write enable's slew are closed in the second route
by the repair stage on extracted parasitics. The tree stage's skew check
at slow still reads over the limit on placement parasitics (0.673 ns in
the first route, 0.608 ns in the second) and passes on the routed and
extracted database.

Results of the second routed run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second run used the stitched chains, the repair stage and the slew
stage, on 4 threads in ``build/xsenc_scan`` (runs, Second route with scan
chains). A clean clone of the same commit ran the flow in a folder of its
own and wrote a final DEF and netlist identical to this run's, byte for
byte. The flow's own figures, in ns, worst clock:

=====================  ============  ============  ============  ============  ============
figure                 tree, after   global route  routed,       after repair  after slew
                       repair        after repair  extracted                   repair
=====================  ============  ============  ============  ============  ============
setup, slow, sign-off  +0.039        -0.070        +0.121        +0.663        +0.677
view
hold, slow             +0.090        +0.077        -0.005        +0.093        +0.093
hold, fast             +0.080        +0.046        -0.031        +0.029        +0.029
=====================  ============  ============  ============  ============  ============

Up to the extracted route the slack is that of the flow's view, in which
``scan_en`` and ``test_mode`` are timed with an 8 ns bound. After the
repair stage that bound is missed by up to 0.598 ns on the ``scan_en`` tree
into ``u_bp_coder`` and by 0.293 ns from ``test_mode``, because the tree's
new buffers had no parasitics when they were sized. Sign-off holds both
pins constant in each mode and does not time them, and at 20 MHz the
tester has 50 ns, so this stays a weakness of the flow's guard and not a
miss. The last two columns give the sign-off view.

The tree stage inserted 1,487 hold buffers, the route stage 27 more and
three rounds of antenna repair (120 diodes), the repair stage routed 188
changed nets again and the slew stage 11. The clock tree check on the
final database passed at every corner:

==========  ================  ================  ================
clock       slow              typ               fast
==========  ================  ================  ================
core_clk    2.086, 0.371      1.357, 0.260      0.951, 0.223
axil_clk    1.458, 0.178      0.911, 0.120      0.601, 0.088
link_clk    0.947, 0.541      0.612, 0.362      0.414, 0.255
==========  ================  ================  ================

(latest arrival and skew in ns, on the database of the repair stage)

Slew stage
~~~~~~~~~~

The slew stage (``flow/slew.tcl``) works on the repaired database with
its extracted parasitics at both corners. ``repair_design`` sizes on its
own wire estimate, so one step comes before it, decided on the extracted
slew. Every SRAM input still over 0.48 ns at slow gets one
``sg13g2_buf_2`` just outside the macro edge nearest its pins, as in the
tree and repair stages. Setup is then repaired with a margin of 0.05 ns
and hold with 0.06 ns, at both corners, because the repair stage meets its
setup margin on parasitics that its own reroute changes. In the run of
ceefb37 one ``bp_coder`` path behind a chain of fanout buffers went from
that margin to -0.091 ns at slow once the changed nets were routed and
extracted. Only new and resized cells are legalized, the changed nets lose
their wires and are routed again, and antenna repair and fill follow as in
the repair stage.

Before those repairs the stage trims the ``core_clk`` skew on the
extracted tree, because the tree stage judges skew on placement estimates
and the routed tree can differ from them by a fifth of a nanosecond. In
the build of release 1.4 the tree stage read 0.620 ns at slow and the
routed database 0.780 ns (runs, Release 1.4 run). In the builds of
releases 1.5 and 1.6 the routed database read 0.435 ns and 0.468 ns, and
the stage made no edit (runs, Release 1.6 run). Two edits are made, each
only when the extracted arrivals show that it narrows the spread. The
subtree that holds the latest sink is hung one level higher, onto the net
above its parent buffer, which takes the parent's stage delay off all its
sinks. The clock gate above the earliest sink then gets a delay cell on
its output, the one of ``sg13g2_dlygate4sd1_1``, ``sg13g2_buf_2``,
``sg13g2_buf_4`` and ``sg13g2_dlygate4sd2_1`` that narrows the spread
most. Both edits keep every sink on its leaf net, and the changed nets are
routed again with the stage's other changes. The stage stops if no delay
cell narrows the spread.

The tree stage moves registers that stand far from their driver
(Building the trees), but it sees placement estimates, not the routed
wire. In the build of release 1.5 the routed level-3 net of ``link_clk``
that fed ``u_out_fifo.segment_last[10]`` went round ``u_of0`` over
1,114 um, and its clock pin read 0.259 ns of slew at slow on the extracted
tree, against 0.104 ns or less at every other register (runs, Release 1.5
run). The stage therefore moves each register over 0.12 ns at slow, after
the trim. It goes to the nearest net within 100 um that a tree buffer on
its own net drives, if that buffer drives fewer than 8 cells and no SRAM
port, or else gets an ``sg13g2_buf_4`` of its own beside it, fed from the
same net. Either way the register takes the next level's arrival, as the
leaf buffers on its net do. In the build of release 1.6 the stage gave
``u_out_fifo.read_gray_odd[8]``, at 0.126 ns on a level-3 ``link_clk``
net, a buffer of its own (runs, Release 1.6 run). An earlier version of
the stage put a buffer in front of every register clock pin over 0.15 ns,
fed from the pin's own leaf net, which delayed the sink by a whole stage
below its level.

Open items
~~~~~~~~~~

- ``core_clk`` skew at the slow corner reads 0.480 ns on the final
  database of release 1.1, 0.060 ns under the 0.54 ns target (runs,
  Release 1.1 run). The largest remaining term is the detour of two
  cluster nets at the east end, one over the FIFO island's packet-end
  queue and one along the south precinct buffer channel. The router takes
  each over about 1,100 um where their pins span about 550 um, and they
  feed the latest registers. The tree stage cannot see a detour, so a
  later change that crowds those channels can take part of the margin.
- The SRAM port bound of section Macro clock pins costs hold buffering at
  the macros' inputs: the final database of release 1.1 holds 1,589 hold
  buffers against 1,326 in release 1.0, 0.2% more design area.
- The density of metal and active fill is not checked by the sign-off run.
  The kit's density deck, run once on the first route's GDS, found every
  metal layer under its minimum (Metal1 25.7% to Metal5 12.2% against 35%)
  and Activ at 32.4% against 35%, because the flow places fill cells but
  no metal fill. Fill is left to the chip.


ECO revision
------------

The revision ``xsenc_eco`` is built by ``make eco`` from the block's final
database into ``build/xsenc_eco``, and nothing of the block's RTL,
constraints or scripts changes, so ``make`` rebuilds the block's database
unchanged. Its scripts and constraints are in ``eco/``:

===========================  ============================================================
file                         work
===========================  ============================================================
``eco/pins.tcl``             finds the 35 stream ports by name, checks them against the
                             team's order and places them on Metal2 tracks at the north
                             edge over the free strip east of ``u_pb1``, then reroutes
                             the stream nets with antenna repair
``eco/extract.tcl``,         extraction, then timing repair against the revised budgets
``eco/repair.tcl``           at both corners, with every unchanged cell held in place
``eco/final.tcl``            final database, DEF, netlist and SPEF
``eco/compare.py``           cells added, removed, resized and moved, and nets rerouted,
                             against the block's final DEF
``eco/xsenc_eco_func.sdc``   mode ``func`` with 4.0 ns on the samples and 4.4 ns on the
                             stream outputs; ``m_axis_tready`` and mode ``shift`` keep
                             the block's budgets
===========================  ============================================================

``signoff/xsenc_eco.toml`` includes its own limits file, a copy of the
block's locked limits with the two budgets tightened, because a tighter
entry after a locked one never binds. Its ``[frozen]`` table keeps ports,
logic, clock tree, outline, pins other than the stream group, pin order and
placement against the block's final database, and a goal holds the changed
cells to 1,500. ``make eco-signoff`` runs the revision's flow, the sign-off
command and the own checks on it: the floorplan check with
``XSENC_CHECK_ECO`` set (stream group on the north edge's east third, in
order, ``link_clk`` and ``link_rst_n`` on the east edge, utilization
against the block's) and the clock tree check at every corner, compared
line by line with the block's. CI runs ``make eco-early``.

A trial on the a30f8e4 database (runs, ECO revision trial on the
clean-checkout base) placed the pins from x 3,646.56 to 3,890.88 um, 7.2
um apart, changed no logic cell, added one antenna diode at the
``m_axis_tready`` input, rerouted only the 35 stream nets and moved no
clock wire. The base's own ``electrical`` and ``clocks`` misses carried
over.

``make signoff`` builds both levels. It brings the block's flow and views
up to date, runs the block's clock tree check on the final database, whose
figures the revision's check compares with, and the skew target step. It
then runs, in a make of two jobs, the block's sign-off and own checks
(``signoff-block``) beside ``eco-signoff``, which builds the revision,
writes its views with ``make eco-views`` and signs it off. The revision's flow is short, so its
sign-off runs alongside the block's DRC and LVS decks, which take most of
the time. Each side writes its own summary, and ``make signoff`` fails
when either names a failure or is missing. ``make release`` runs the same
with the release bars (``--release``), into run folders of its own.


Frame-done change
-----------------

Release 1.2 added ``STATUS.FRAME_DONE`` as a scripted ECO on the routed
database of release 1.1, in two levels of its own, and was released from
commit ca3465c. Since release 1.3 the change is part of ``rtl/``, and its
scripts, patches and configurations stay in ``eco/frame_done/``, outside
the build and CI.
