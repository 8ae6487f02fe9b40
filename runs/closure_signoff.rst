Closure sign-off run
====================

A clean clone of ceefb37 ran ``make signoff THREADS=4 SIGNOFF_JOBS=8
SIGNOFF_FLAGS=--record`` in an empty build folder from 16:56. It carried
every closure change of the trials (runs, Closure trials after the
clean-checkout run) and the repeatable scan stitching (runs,
Repeatability of the flow). After the repair stage the flow's own report
read one setup miss, so the run was stopped in the slew stage at 19:30, the
slew stage was given a last timing repair (commit 8b98327), and ``make
signoff`` of that commit continued in the same build folder. Every stage
up to the repair stage kept its hash and was not rebuilt. A second clean
clone of ceefb37, built on 4 threads beside it, gave byte-identical
``synth.v``, ``place.odb``, ``cts.odb`` and ``route.odb``.

Stage times: placement 497 s, clock tree 993 s, route 5,008 s, repair
1,994 s, slew 1,940 s, final 190 s. The machine also ran the second build,
an ECO trial and formal proofs during the flow.

The setup miss after the repair stage
-------------------------------------

::

    slew: core_clk slow setup  -0.091 tns   -0.091 (1), hold   0.120 tns    0.000 (0)

    Startpoint: u_bp_coder.state[0]$_DFFE_PN0P_
    Endpoint: u_bp_coder.issue_truncation[0]$_SDFFCE_PP1P_
         ... place22072/X (sg13g2_buf_2) ... place22067/X (sg13g2_buf_2)
         fanout29007/X ... fanout29005/X (sg13g2_buf_1)
                                 -0.09   slack (VIOLATED)

The path runs through a chain of six placement buffers and three fanout
buffers. The repair stage met its 0.03 ns setup margin on its own
estimate, and its reroute of 184 changed nets took the path to -0.091 ns
once extracted. The slew stage only repaired slew, so the miss would have
reached sign-off. The slew stage now repairs setup (margin 0.05 ns) and
hold (0.06 ns) on the extracted parasitics before its own reroute. In this
run it changed 10 nets and buffered no SRAM input.

Flow figures
------------

=====================  =================  =================  =================
figure (flow view)     tree stage         after repair,      final, extracted
                                          extracted
=====================  =================  =================  =================
setup, slow, core_clk  +0.161             -0.091             +0.083
hold, fast, core_clk   +0.062             +0.059             +0.062
SRAM inputs ended      550 before hold,   1 before hold,     0 (slew stage)
on a buffer            0 after            0 after
=====================  =================  =================  =================

The tree stage moved 83 far sinks and buffers and gave 6 registers a
buffer of their own. Its five slowest clock pins read 0.137 ns and under,
on placement parasitics.

Clock trees on the final database
---------------------------------

``scripts/check_clock_tree.tcl`` with ``CLOCK_STAGE=final`` (latest
arrival and skew in ns):

==========  ================  ================  ================
clock       slow              typ               fast
==========  ================  ================  ================
core_clk    2.116, 0.398      1.375, 0.289      0.963, 0.237
axil_clk    1.623, 0.174      1.004, 0.119      0.656, 0.090
link_clk    0.975, 0.574      0.643, 0.395      0.447, 0.288
==========  ================  ================  ================

Every SRAM port led its flops at every corner. On the tree stage's
placement parasitics, skew passed at every corner (``core_clk`` 0.495 ns at
slow), but three SRAM ports trailed a flop by up to 0.016 ns at the fast
corner, which stays on the pending list.

Sign-off
--------

The sign-off run started at 20:16 and ended at 22:02; its DRC deck took
6,454 s and LVS 1,861 s::

    SIGNOFF FAIL xsenc (not signed off): 27 passed; failed: crossings, goals;
    not applicable: frozen, rebuilt, levels, faults, record

The lock was compared and passed. ``rtl``, ``clocks`` and ``electrical``,
open in the clean-checkout run of a30f8e4, passed. Two checks failed, and
neither was on the pending list.

The ``crossings`` check failed on one stale name::

    FAIL  crossings    6 of 7 items passed, 221 s
            fail synchroniser/u_out_fifo.queue_write_gray: u_out_fifo.queue_read[5]: matches no crossing
            that an earlier entry has not taken

The entry named ``queue_read[5]``, because synthesis had merged the top bit
of the queue's binary and Gray read counts. With the register names kept,
``queue_read_gray[5]`` is a flop of its own and crosses through its
``sync_bit``. The name was dropped from the entry (commit 87f4a91), and
``signoff run --only crossings`` on this run's database then passed::

    PASS  crossings    7 of 7 items passed, 86 s

The ``rtl`` check passed every register of the 9,195::

    PASS  rtl          7 of 7 items passed, 1376 s
            note: not a full proof: 2 of 31426 compare points rest on 20000 random cycles
            (u_bp_coder.height[0], u_bp_coder.width[0])

``points.txt`` lists those two points and ``only in the RTL:
u_dwt.even_last[0]``, a register that nothing reads.

The ``goals`` check failed on the outline that the locked limits froze::

    FAIL  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 5.1321e+06 (at most 5.1315e+06)

The floorplan sized the core from the cell area, and the 39,234-cell
netlist made it one site wider (3,881.28 um against 3,880.80 um). The
floorplan now keeps the frozen core and stops if the cells would size it
more than ten sites away (commit f082c56). On this run's netlist it gives
the frozen core at 52.00% planned utilization, and with a target of 45% it
stops as it should.

Figures written by ``--record`` (``runs/signoff.csv``):

=====================  =================  =================
figure                 clean checkout,    closure run
                       a30f8e4
=====================  =================  =================
setup slack            +0.667 ns          +0.083 ns
hold slack             +0.032 ns          +0.044 ns
clock slew (typical)   165.71 ps          67.15 ps
worst SRAM input slew  0.710 ns           under 0.595 ns
logic cells            38,878             39,234
placed cells           60,573             61,225
cell area              1,100,294 um2      1,103,538 um2
power at the workload  69.39 mW           69.04 mW
IR drop, worst rail    0.109%             0.084%
die area               5,131,479 um2      5,132,110 um2
=====================  =================  =================

Setup fell from +0.667 to +0.083 ns. The worst path is the ``bp_coder``
path above, which the slew stage repaired to its margin of 0.05 ns on its
own estimate.

Own checks
----------

The summary of ``make signoff`` at 8b98327, which ended at 22:14::

    flow: pass
    signoff run: FAIL
    floorplan and scan check: pass
    clock tree check: pass
    scan shift simulation: pass
    four-state reset simulation: pass
    scan shift simulation fails on a cut chain: pass
    reset simulation fails on a flop without reset: pass

The FIFO pointer proof joined ``make signoff`` after that commit. It ran on
its own at 99c6fd5 from 19:35: ``make fifo-proof`` passed every task and
``make fifo-proof-fault`` failed both proofs on the planted binary
pointers, as it must (runs, Output FIFO pointer proof).

Not run in this record: a repeat of the repair and later stages in the
second build, the ECO revision (``make signoff`` does not build it yet),
and a whole ``make signoff`` from a clean checkout of the commit that
carries both the slew-stage repair and the crossing entry.
