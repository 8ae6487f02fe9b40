Closure trials after the clean-checkout run
===========================================

The clean-checkout run of a30f8e4 left ``rtl``, ``clocks`` and
``electrical`` open (runs, Sign-off run from a clean checkout). Each was
traced to its cause on that run's databases, and every fix was tried on a
trial build of the frozen RTL (``build/m3``: synthesis to the tree stage on
4 threads) before it went into the flow. This record gives the tool's
lines, the cause and the figures before and after. The full run that
confirms them is recorded on its own.

Register names in synthesis
---------------------------

The sign-off command's proof against the RTL paired 24 registers wrongly::

    differs registers u_rate_alloc.product_offset[1][3]
    unmatched registers u_rate_alloc.weighted_sum[1][10]
    unmatched registers u_cg_gather.word_level[0]
    only in the final netlist: u_rate_alloc.product_offset[0][15]

``product_offset`` holds eight 12-bit elements, so bit 15 of element 0
cannot exist. The slang front end turns every unpacked array into a
memory, and the generic memory passes merged the element-wise write ports
into two 48-bit words, whose flops were named after word and bit. Mapping
every memory to registers right after elaboration (``proc``,
``memory_map``) named them ``product_offset[element][bit]``. A proof on the
floorplanned netlist then left only ``word_level``::

    fail registers: 3 of 9426 registers' next states differ from the RTL:
      u_cg_gather.word_level[0], u_cg_gather.word_level[1], u_cg_gather.word_level[2]
    note: 2 registers of the final netlist have no partner: _49184_, _49185_

The two unnamed flops were part of ``b_stage`` in ``dwt53``, which the FSM
passes had recoded one-hot into seven flops. ``word_level`` registers a
function of ``b_stage``, so its next state could not be paired. With state
encodings kept (``synth -nofsm``) the proof passed every register::

    FAIL  rtl          7 of 8 items passed, 267 s
            fail pending/*: nothing fails under the pending row xsenc:rtl: remove the row
            note: not a full proof: 2 of 31426 compare points rest on 20000 random cycles
            (u_bp_coder.height[0], u_bp_coder.width[0])

The pending row was then removed. ``points.txt`` still lists the two
points above, which rest on random cycles because synthesis ties bit 0 of
both settings to 0 (the register file clamps them to even values), and
``only in the RTL: u_dwt.even_last[0]``, a register that nothing reads.

=========================  ==============  ==============
synthesis                  before          after
=========================  ==============  ==============
logic cells                38,878          39,234
flops                      9,210           9,195
registers paired wrongly   24              0
=========================  ==============  ==============

Clock pin slew
--------------

A probe of the a30f8e4 final database at the slow corner, with its
extracted parasitics, found two clock pins over 0.10 ns out of 9,224::

    0.211 u_out_fifo.segment_last[10]   net clknet_3_0_0_link_clk  sinks 7 dist 279 hpwl 471
    0.155 u_cg_gather.inc_bin[2]        net clknet_7_88__leaf_core_clk_regs  sinks 6 dist 441 hpwl 769
    0.099 u_dwt.g_shift[1].u_shift_gate.u_cell   net clknet_leaf_0_core_clk  sinks 3

Both registers sat exactly where the tree builder had left them, 279 and
441 um from their buffer (the clusters are limited to 60 um across). The
tree stage now moves every register more than 100 um from its buffer to a
net of the same tree and depth with room that stands at most half as far,
and gives a register still more than 200 um away a copy of its own buffer
on the same parent net. On the trial build the first version moved 51
registers and gave 20 their own buffer. The tree stage's own estimate then
read the slowest clock pins at 0.168 and 0.159 ns (two ``dwt53`` clock
gates on one leaf net 1.1 mm across, which read 0.099 ns routed on
a30f8e4), 0.151 and 0.143 ns (two ``cg_gather`` registers behind a level
clock gate) and 0.126 ns (a moved ``pix_in`` register). These are
placement estimates. Sign-off judges the extracted database.

Tree-stage skew
---------------

The tree stage read 0.608 ns of ``core_clk`` skew at slow where the routed
database read 0.373 ns. The platform estimates clock wires at 2.49 ohm and
0.145 fF per um, while the routed clock nets of a30f8e4 (274.5 mm) ran 29%
on Metal2, 53% on Metal3 and 18% on Metal4 and Metal5, which averages 1.66
ohm and 0.170 fF per um. The same tree read with those figures:

=============  ================  ================
clock          platform figures  routed layer mix
=============  ================  ================
``core_clk``   2.365, 0.608      2.263, 0.487
``axil_clk``   1.732, 0.176      1.798, 0.167
``link_clk``   0.951, 0.522      0.924, 0.491
=============  ================  ================

(latest arrival and skew in ns at slow, a30f8e4 tree stage)

The wire model therefore explains half of the difference. Built with the
new figures, the trial tree read 0.675 ns. Its latest sinks (2.47 ns) hang
on two leaf buffers in the north-east corner 865 um from their level-7
parent, which arrives at 2.01 ns, and the earliest (1.80 ns) sit behind
the settings clock gates. Moving tree buffers more than 300 um from their
parent to a net at most half as far moved a few leaves (434 to 84 um, for
one) but found no such net for those two. The row stays open.

SRAM port leads at the fast corner
----------------------------------

On the tree of the clean-checkout run of ceefb37, the tree stage's own
check passed skew at every corner (``core_clk`` 0.495 ns at slow, 0.405
ns typical, 0.356 ns fast) but found three SRAM ports behind one of their
flops at fast, on placement parasitics::

    check: u_out_fifo.u_of0.u_macro A_CLK: FAIL, core_clk port 1.000 ns, its 41 write flops from 0.991 ns, lead -0.008 ns
    check: u_out_fifo.u_of1.u_macro A_CLK: FAIL, core_clk port 0.999 ns, its 41 write flops from 0.990 ns, lead -0.009 ns
    check: u_precinct_buffer.u_pb2.u_macro A_CLK: FAIL, core_clk port 1.026 ns, its 64 read flops from 1.011 ns, lead -0.016 ns

The tree stage hangs each port to lead its flops by 0.05 ns at slow, and
it finds the flops by connection (33 and 40 for the FIFO write ports),
while the check finds them on the timed paths (41). A trial that joined
the timed flops and asked for 0.12 ns at slow raised ``core_clk`` skew at
slow to 0.569 ns and still left ``u_pb2`` at -0.001 ns at fast, because a
port fed from higher up the tree over a longer wire gains less at the fast
corner. It was not adopted. The lead has to be judged at the fast corner
itself.

SRAM inputs
-----------

The five SRAM inputs over 0.595 ns in the a30f8e4 run were each driven by
an ``sg13g2_buf_1`` or ``sg13g2_buf_2`` 270 to 520 um away, the last
buffer of a delay chain that hold repair had left beside the launching
flop::

    0.710 u_precinct_buffer.u_pb1.u_macro/A_DIN[31]  sg13g2_buf_2  dist 420
    0.623 u_precinct_buffer.u_pb2.u_macro/A_DIN[28]  sg13g2_buf_1  dist 311
    0.623 u_out_fifo.u_of0.u_macro/A_WEN             sg13g2_buf_1  dist 274

The macros' limit of 0.595 ns is in their Liberty and the repairs see it
(``report_check_types`` lists these pins against 0.60). The estimate had
kept them under it. The tree and repair stages now end every SRAM input
whose driver is more than 80 um away, or whose slew is over 0.48 ns, on an
``sg13g2_buf_2`` 3 um outside the macro. On the trial build:

==========================================  ================  ================
tree stage, trial build                     after first try   adopted order
==========================================  ================  ================
SRAM nets ended before hold repair          --                533
SRAM nets ended after hold repair           516               0
hold at fast, core_clk (ns)                 +0.015            +0.075
hold at slow, core_clk (ns)                 +0.003            +0.139
==========================================  ================  ================

The first try ended the nets after hold repair and lost 0.1 ns of hold,
because the sharper edge at the pin raises the macros' hold requirement.
On the a30f8e4 routed database the same procedure would have ended 530
nets at the repair stage.

Not run in these trials: routing, extraction and sign-off of the trial
build. The full run from a clean checkout decides them.
