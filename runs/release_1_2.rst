Release 1.2 run
===============

Release 1.2 adds ``STATUS.FRAME_DONE`` and the new ``ID`` (interface
description, section Frame done) as a scripted ECO on the routed block of
release 1.1. Two levels are new: ``xsenc_frame_done``, the block with the
change, and ``xsenc_eco_frame_done``, the pin revision made from it by the
revision's own stages. ``xsenc`` and ``xsenc_eco`` are unchanged and are
still built from ``rtl/`` as in 1.1. The ECO stage and its checks are
described in the implementation guide, section Frame-done change.

How the run was made
--------------------

The run was made in a clean clone on 8 threads with a build folder that
started empty.

#. ``make gds`` at 0d44c0b, the last commit before the change, rebuilt the
   start from the empty folder in 6,893 s. Its final database has the
   SHA-256 ``68183eee...16ce23`` of the release 1.1 build, so it is that
   build's database byte for byte.
#. ``make release`` was then launched four times in the same clone and
   folder, each time at a newer commit. Every stage keeps its hash while
   its inputs are unchanged, so each launch kept what the one before had
   built where its inputs had not changed:

   ==========  ================================================================
   commit      what ran, and why it was stopped
   ==========  ================================================================
   92a2c3b     the start check and the patched synthesis (53 s); stopped to
               give the ECO's cells readable names
   2035898     the ECO stage; stopped when a trial sign-off of the same change
               found a fanout of 10 on a net that the ECO taps (below)
   21595ef     the ECO stage, the pin revision, both levels' views and clock
               tree checks (2,437 s); stopped at the start of its sign-off,
               because the ``record`` check fails on a level with no row in
               ``runs/signoff.csv``
   ca3465c     the rows added (section Recording runs); every stage kept,
               the start check, all clock tree checks, the skew target step
               and both sign-offs; exit code 0 after 3,618 s
   ==========  ================================================================

The commits after 21595ef change only ``runs/signoff.csv`` and documents,
so the databases, GDS and views judged at ca3465c are those that 21595ef
built. The start was built from an empty folder, but not by the same
``make`` invocation as the new levels, and one ``make release`` from an
empty folder at ca3465c, about 7,000 s more, was not run.

The change
----------

The patched RTL's synthesis has 9,199 flops against the block's 9,195 and
39,241 logic cells against 39,234. The ECO adds 37 cells to the start's
final database and removes, resizes and moves none.

==========================================  =======================  ============================================
cell                                        kind                     place and purpose
==========================================  =======================  ============================================
``u_axil_regs.event_first[8]$_DFF_P_``      ``sg13g2_sdfrbpq_1``     the coder's frame end, first stage
``u_axil_regs.event_second[8]$_SDFF_PN0_``  ``sg13g2_sdfrbpq_1``     event stretch, second stage
``u_axil_regs.event_third[8]$_SDFF_PN0_``   ``sg13g2_sdfrbpq_1``     event stretch, third stage
``u_axil_regs.status[8]$_DFF_PN0_``         ``sg13g2_sdfrbpq_1``     ``STATUS.FRAME_DONE``
``eco_frame_done_tie_0`` to ``_2``          ``sg13g2_tiehi``         reset ties of the three event flops
``eco_frame_done_cell_0`` to ``_25``        26 gates                 ``delta.sv`` mapped by Yosys: 7 ``inv_1``,
                                                                     4 ``nand4_1``, 4 ``nor4_1``, 4 ``nor2_1``,
                                                                     2 ``nor3_1``, 2 ``o21ai_1``, 2 ``and2_1``,
                                                                     ``nand2_1``, ``nand3_1``, ``nor2b_1``,
                                                                     ``a21o_1``
``eco_frame_done_hold_0`` to ``_3``         ``sg13g2_dlygate4sd3_1`` two in front of ``status[8]`` D and two in
                                                                     front of ``irq`` D, for hold across the
                                                                     ``axil_clk`` window
==========================================  =======================  ============================================

The D pins of ``irq``, ``s_axil_rdata[0]`` and ``s_axil_rdata[8]`` were
cut from their old next states and fed through the new logic. The taps of
``core_reset_seen`` moved to ``net25319``, which a buffer of the start
drives from that net, because the flop's output would otherwise have
driven 10 loads against the limit of 8. The event flops hang on
``clknet_leaf_427_core_clk_regs`` (7 sinks before), ``clknet_leaf_445``
(6) and ``clknet_leaf_333`` (5) of the ungated ``core_clk_regs`` tree, and
``status[8]`` on ``clknet_leaf_15_axil_clk`` (7). No leaf buffer was
needed. Three flops went into chain 3 and ``status[8]`` into chain 6, each
after a flop on its own leaf:

====================  =====  ============================================
new flop              chain  after
====================  =====  ============================================
``event_first[8]``    3      ``u_pix_in.beats_left[8]``, 21.8 um away
``event_second[8]``   3      ``u_axil_regs.event_third[6]``, 8.2 um away
``event_third[8]``    3      ``u_rate_alloc.walk_done[10]``, 17.8 um away
``status[8]``         6      ``u_axil_regs.prio[21]``, 41.1 um away
====================  =====  ============================================

Each cell took the filler gap nearest its target, removing 74 fillers. The
router changed 95 nets (the frozen comparison's ``nets_rerouted``)
with 0 violations after one round of antenna repair. The pin revision
changed no cell of the frame-done block and rerouted the 35 stream nets
and the ``m_axis_tready`` input, as in 1.1.

Paths through the new logic
---------------------------

From the final stage's report on extracted parasitics, one path per
endpoint:

==========================================  ======================================  ============
from                                        to                                      slack (ns)
==========================================  ======================================  ============
``event_third[7]``                          ``irq`` D, setup at slow                +1.054
``frames[0]``                               ``s_axil_rdata[0]`` D, setup at slow    +3.479
``frames[8]``                               ``s_axil_rdata[8]`` D, setup at slow    +4.309
``event_third[8]``                          ``status[8]`` D, setup at slow          +4.416
``u_bp_coder.state[0]``                     ``event_first[8]`` D, setup at slow     +4.750
``u_sync_core_reset.q``                     ``event_second[8]`` D, setup at slow    +6.127
``frames[8]``                               ``s_axil_rdata[8]`` D, hold at fast     +0.161
``event_third[8]``                          ``status[8]`` D, hold at fast           +0.192
``state_second[0]``                         ``s_axil_rdata[0]`` D, hold at fast     +0.237
``event_third[8]``                          ``irq`` D, hold at fast                 +0.309
``event_first[8]``                          ``event_second[8]`` D, hold at fast     +0.287
``u_bp_coder.state[2]``                     ``event_first[8]`` D, hold at fast      +0.332
==========================================  ======================================  ============

The ``irq`` path keeps 1.054 ns at slow, against 2.601 ns for the worst
``axil_clk`` path in 1.1, because its two delay cells also delay the old
next state of ``irq``.

The block's worst setup path moved. ``u_bp_coder.state[0]`` feeds the new
state decode, and its output load grew from 0.04 to 0.05 pF, so its
path to ``issue_truncation[0]`` lost 0.06 ns and became the worst at
+0.265 ns, against +0.299 ns in 1.1. A first trial placed the decode
between the coder and the register file and lost more (+0.224 ns); the
ECO now places a cell that taps nets of the start beside their drivers.

Clock trees
-----------

Latest arrival and skew from the clock tree check of each final
database, in ns:

==============  =======  ==============  ==============================  ==============================
clock           corner   1.1 block       ``xsenc_frame_done``            ``xsenc_eco_frame_done``
==============  =======  ==============  ==============================  ==============================
``core_clk``    slow     2.225, 0.480    2.225, 0.480 (8,543 sinks)      2.225, 0.480
``core_clk``    typical  1.425, 0.316    1.425, 0.316                    1.425, 0.316
``core_clk``    fast     0.978, 0.237    0.978, 0.237                    0.978, 0.237
``axil_clk``    slow     1.474, 0.167    1.477, 0.167 (343 sinks)        1.477, 0.167
``axil_clk``    typical  0.922, 0.117    0.924, 0.117                    0.924, 0.117
``axil_clk``    fast     0.608, 0.089    0.609, 0.089                    0.609, 0.089
``link_clk``    slow     1.050, 0.311    1.050, 0.311                    1.050, 0.311
``link_clk``    typical  0.700, 0.235    0.700, 0.235                    0.700, 0.235
``link_clk``    fast     0.494, 0.196    0.494, 0.196                    0.494, 0.196
==============  =======  ==============  ==============================  ==============================

Every domain meets the 0.54 ns target at slow in both new levels, and the
release's skew target step passed. The added ``axil_clk`` sink on leaf 15
makes its latest arrival 3 ps later. Every SRAM port stays within the
0.10 ns bound at every corner.

Sign-off
--------

``signoff run --release`` gave ``SIGNOFF PASS`` for both new levels, each
with 31 checks passed and ``rebuilt``, ``levels`` and ``faults`` not
applicable::

    SIGNOFF PASS xsenc_frame_done: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xsenc_eco_frame_done: 31 passed; not applicable: rebuilt, levels, faults

Among them, for both levels: ``equiv`` and ``rtl`` against the patched RTL's
synthesis and the patched RTL, ``bench``, ``gatesim`` (24 of 24),
``coverage`` and ``mutants`` on the patched sources, ``crossings``,
``electrical`` (19 of 19), ``clocks`` (22 of 22), ``slack`` (36 of 36),
``ir`` (0.111%), ``drc`` (main rules, 0) and ``lvs`` (12 of 12), ``goals``
and ``record`` (18 of 18 against the rows recorded below).

=========================  ============================  ============================  ============================
figure                     release 1.1 ``xsenc``         ``xsenc_frame_done``          ``xsenc_eco_frame_done``
=========================  ============================  ============================  ============================
setup, func, slow          +0.299 ns                     +0.265 ns                     +0.265 ns
hold, func, fast           +0.061 ns                     +0.061 ns                     +0.061 ns
hold, func, slow / typ     +0.191 / +0.112 ns            +0.191 / +0.112 ns            +0.191 / +0.112 ns
setup / hold, shift        +5.288 / +0.061 ns            +5.288 / +0.061 ns            +5.288 / +0.061 ns
clock slew                 68.8 ps                       68.8 ps                       68.8 ps
static IR drop             0.111%                        0.111%                        0.111%
power at the workload      69.52 mW                      69.54 mW                      69.56 mW
cell area                  1,111,436 um2                 1,111,997 um2                 1,111,997 um2
wire length                3,226,246 um                  3,230,209 um                  3,245,493 um
frozen comparison          --                            6 of 6 (ports, clock tree     8 of 8 (as ``xsenc_eco``)
                                                         with the 4 new sinks listed,
                                                         outline, pins, pin order)
changed cells              --                            37 added, 0 removed,          0
                                                         resized or moved
nets rerouted              --                            95                            36
=========================  ============================  ============================  ============================

The LEF abstract of ``xsenc_frame_done`` is byte for byte that of the
release 1.1 block, and that of ``xsenc_eco_frame_done`` that of the 1.1
revision, each with the same pin order file.

Stage times
-----------

From the launch at 21595ef, on a machine shared with the ``drc`` run
below: the patched synthesis 53 s (in the launch at 92a2c3b), the added
logic 1 s, the ECO stage 519 s, its final database 108 s and GDS 14 s; the
pin revision's pins 507 s, repair 161 s, final database 105 s, GDS 14 s and
comparison 5 s; the views of both levels about 200 s each. The flow part
with the three levels' clock tree checks took 2,437 s. In the launch at
ca3465c the flow part, with every stage kept, took 632 s and the sign-off
of both levels side by side 2,986 s.

Recording runs
--------------

``runs/signoff.csv`` gained the rows of both new levels from recording
runs on the release's build folder, before the release's sign-off, since
the command refuses ``--record`` in a release and the ``record`` check
needs a row. Each ran ``signoff run ... --only
bench,size,placement,routing,power,slack,constrained,exceptions,goals,frozen
--record``.

=========================  ======  ==============================================
run                        time    verdict
=========================  ======  ==============================================
``xsenc_frame_done``       490 s   PARTIAL, 10 checks passed, 16 figures written
``xsenc_eco_frame_done``   571 s   PARTIAL, 10 checks passed, 16 figures written
=========================  ======  ==============================================

Both runs passed ``frozen``, so ``changed_cells`` is recorded as measured
(37 and 0). The rows hold the same build's figures that the release then
compared with.

What was not checked
--------------------

* The release bars leave out the kit's extra DRC rules. A ``drc`` run of
  its own (``signoff run signoff/xsenc_frame_done.toml --only drc``, which
  runs them) passed on the release's ``xsenc_frame_done`` GDS in 5,207 s.
  The same run on the release's ``xsenc_eco_frame_done`` GDS passed in
  4,735 s. Both runs report that density was not checked and that the
  kit's SRAM macros are black boxes. The 1.1 revision's GDS was never run
  with these rules.
* One ``make release`` from an empty build folder at ca3465c was not run.
  The start was built from an empty folder at 0d44c0b and kept by its
  hashes, as described above.
* The ECO logic is written by hand from the RTL difference in
  ``delta.sv`` and mapped by Yosys. It is not cut from the patched RTL's
  synthesis, whose gate names do not match the start's. ``equiv`` and
  ``rtl`` prove the result.
* The ECO costs 0.034 ns of the block's worst setup slack, through the
  load on ``u_bp_coder.state[0]``. Setup stays positive at every corner.
* Fill density is not checked, the full-size FIFO proof is bounded at 30
  steps, and the bench's weaknesses are listed in its own record (runs,
  Frame-done bench).
