Release 1.5 run
===============

Release 1.5 rebuilds the block and its pin revision from one RTL. The pad
line of a short frame that ends on an even row now waits for ``pix_in``'s
pass timer, 2,200 cycles after the first beat of the last odd row, as the
trailing passes do (04cc656). Before, it started as soon as the padding of
the last line was done, and when the odd rows came late in the row-pair
period its pass followed the last odd row's by far less than a period.
The units behind the colour transform take one pass per period, and such
a frame was lost from the stream whole. The codestream, ports, pins,
registers and ``ID`` are those of release 1.4.

Function
--------

The bench case ``frame_size`` gains the frame of seven lines of 64 (HEIGHT
8, BUDGET 42) whose odd rows end 11 cycles before the next even row and
whose ``pix_fval`` falls two cycles after row 6, and eight short frames
that end on an even row with the odd rows early, in the middle and late in
the period, at widths 64, 512, 1,280 and 2,048, each followed at exactly
the new minimum blanking (8a6bfae). On the ``pix_in`` of release 1.4 the
run stops in the first of them::

    %Error: cg_gather.sv:116: Assertion failed in xsenc_tb.dut.u_cg_gather: 'assert' failed.

and with assertions off, as gate-level and mutant runs see the design, the
stream check fails on the frame's first word, because the picture header
and precinct 0 are missing::

    ERROR at 1108671.275 ns: frame 11 segment 0 word 0: got 013a0100 tlast 0, expected 50ff10ff tlast 0

With the mend the frame gives its four segments of 42 words word for word
and no filler, and all 12 bench runs pass. The ``frame_size`` run grows
from 129,882 to 276,020 core cycles, about 1.5 s more of simulation.

The sign-off command's function checks on the RTL and bench of 8a6bfae
(``make function-checks``):

=========================  ==========================  ==========
figure                     result                      bar
=========================  ==========================  ==========
bench                      12 of 12 runs pass          all
``bench_line_cycles``      1,100                       1,100
line coverage              99.793% (1,924 of 1,928)    90%
branch coverage            99.532% (850 of 854)        90%
mutants, all modules       29 of 30                    85%
mutants, control logic     16 of 20                    70%
=========================  ==========================  ==========

The five surviving mutants are those of release 1.4 (runs, Release 1.4
run). The command drew no mutant of the pad line's new wait for the pass
timer. The ``pix_in`` of release 1.4, which lacks that term, fails the
bench as shown above, and mutant 105, on the same expression, is caught by
``frame_size``.

Layout
------

Synthesis counted 40,910 logic cells and 9,555 flops, 52.74% planned. The
build ran from synthesis on 8 threads: placement 261 s (core_clk +0.056
ns on placement parasitics), clock trees 1,476 s, routing 1,765 s with no
violation, repair 1,081 s and the slew stage 413 s (443 s once it moved the register below). The tree stage read
0.644 ns of core_clk skew at slow on placement estimates, and the slew
stage 0.435 ns on the extracted tree, so its trim made no edit.

The first recording sign-off of that database failed one check::

    FAIL  clocks       20 of 22 items passed, 368 s
            fail slew/func/typ_1p20V_25C: 214.48 ps (at most 150), u_out_fifo.segment_last[10]$_DFFE_PP_/CLK; 1 of 9555 pins over

The register hung directly on the level-3 ``link_clk`` net
``clknet_3_2_0_link_clk``, whose driver stands in the channel between
``u_of0`` and ``u_of1`` and whose far loads stand north of ``u_of0``. The
router took the net round the macro over 1,114 um (Metal3 502 um, Metal4
405 um), and the clock pin read 0.259 ns of slew at slow, 0.214 ns at typ
and 0.186 ns at fast, where every other register read 0.104 ns or less at
slow. The tree stage had read 0.131 ns on placement estimates. The run was
stopped.

The slew stage now moves such a register (9bec469): on the extracted tree
every register clock pin over 0.12 ns at slow goes to a nearby net below
its own, or gets a buffer of its own fed from the same net. The stage
printed::

    slew: u_out_fifo.segment_last\[10\]$_DFFE_PP_ moved from clknet_3_2_0_link_clk (0.259 ns of clock slew at slow) to u_out_fifo_segment_last_10___DFFE_PP__clock, 0 um from its buffer

The register became the latest ``link_clk`` sink, at 0.957 ns at slow, with
0.228 ns of ``link_clk`` skew. The second recording sign-off passed
the ``clocks`` check and failed another::

    FAIL  parasitics   0 of 3 items passed, 326 s
            fail slow_1p08V_125C: 1 of 64497 loaded nets have no or partial parasitics (unrouted or open?): u_out_fifo_segment_last_10___DFFE_PP__clock

The net was routed, and the command's SPEF held it with both pins, but the
stage had given the net the name of its new buffer. Read into OpenROAD,
that SPEF left the register's clock pin unannotated, and with the net
renamed in the database and the SPEF it annotated in full. The stage now
names the net after the buffer with ``_net``, as the tree stage does
(f653a52), and the run was stopped and started again.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` then ran at f653a52 in the same
build folder. The slew stage and the stages after it ran again, and the
flow part took 916 s. The recording runs renew ``runs/signoff.csv``
(d5ca98b), so the ``record`` check is not applicable in them:

==============  =====================================================================
run             verdict
==============  =====================================================================
``xsenc``       SIGNOFF PASS xsenc: 29 passed; not applicable: frozen, rebuilt,
                levels, faults, record
``xsenc_eco``   SIGNOFF PASS xsenc_eco: 30 passed; not applicable: rebuilt, levels,
                faults, record
==============  =====================================================================

Every own check passed: the clock tree checks at three corners and the
0.54 ns skew target, floorplan and scan, scan shift, four-state reset, the
FIFO pointer proof, the three planted-fault runs (which must fail and did),
and the revision's floorplan, pin, utilization and clock tree checks. The
``drc`` check ran the kit's 862 KLayout rules, the extra rules included,
with no marker, in 4,602 s. The whole run took 6,607 s.

``make release`` then ran at d5ca98b, which holds the renewed
``runs/signoff.csv``, in the same build folder: every flow stage kept its
hash, the clock tree checks and the skew target ran again, and the
sign-off runs of both levels with the release bars and every own check
followed, in 2,105 s:

=====================  ==============================================================
run                    verdict
=====================  ==============================================================
``release_xsenc``      SIGNOFF PASS xsenc: 30 passed; not applicable: frozen, rebuilt,
                       levels, faults
``release_xsenc_eco``  SIGNOFF PASS xsenc_eco: 31 passed; not applicable: rebuilt,
                       levels, faults
=====================  ==============================================================

The ``record`` check passed with every figure within 2% of the renewed
file. With the release bars the ``drc`` check ran 590 KLayout rules, and
notes that the kit's extra rules are not run for a release of over 10,000
cells; the recording runs above ran all 862 with no marker. Every own check
of ``make release`` passed again. The figures below are the release runs'
and the clock tree check's on the final database.

=============================  ==================  ==================  ==================
figure                         1.4 ``xsenc``       1.5 ``xsenc``       1.5 ``xsenc_eco``
=============================  ==================  ==================  ==================
setup, func, slow              +0.441 ns           +0.375 ns           +0.375 ns
hold, func, fast               +0.051 ns           +0.061 ns           +0.061 ns
setup / hold, shift            +5.091 / +0.051 ns  +4.831 / +0.061 ns  +4.831 / +0.061 ns
core_clk skew, slow            0.504 ns            0.435 ns            0.435 ns
axil_clk, link_clk skew, slow  0.174 / 0.206 ns    0.061 / 0.232 ns    0.061 / 0.232 ns
core_clk insertion, slow       2.177 ns            2.137 ns            2.137 ns
clock slew                     73.0 ps             65.8 ps             65.8 ps
IR drop, VDD / VSS             0.101 / 0.086%      0.065 / 0.065%      0.065 / 0.065%
cell area                      1,155,747 um2       1,155,971 um2       1,155,971 um2
logic cells (synthesis)        40,942              40,910              40,910
flops                          9,555               9,555               9,555
placed utilisation             56.5%               56.5%               56.5%
power at the workload          75.43 mW            75.20 mW            75.22 mW
changed cells                  --                  --                  0
=============================  ==================  ==================  ==================

The worst setup path at slow runs from ``u_dwt.slot[0]`` to
``u_dwt.g_lane[0].b_high_before[15]``, and the worst hold at fast from
``u_cg_gather.ended[2]`` to a scan data pin in ``u_cg_gather``, as the
slack check reports. The twelve SRAMs'
read data keep 0.469 to 0.776 ns of setup slack at slow on the final
database.

Pins and outline
----------------

The LEF abstracts of both levels, written by ``make views`` and ``make
eco-views``, are byte for byte release 1.4's files (``cmp`` against copies
of release 1.4's build), so the 194 pins, their order, layers and boxes and
the die size are unchanged.

What was not checked
--------------------

* The release run was not started from an empty build folder. Every stage
  ran in this build from synthesis on, and ``make release`` kept them by
  their input hashes.
* The first frame of the new tests runs at the 9,000 cycles of blanking
  of its case, below the short-frame minimum that the specification now
  gives (10,965 cycles for it), because that minimum counts four trailing
  passes and the frame runs two. The next frame is accepted.
* The level-3 ``link_clk`` net above still runs 1,114 um round ``u_of0``.
  Its two far leaf buffers read about 0.26 ns of input slew at slow. The
  sign-off command checks register clock pins only, and those below the
  buffers read under 0.10 ns.
* The FIFO pointer proof is bounded at 30 steps at full size, as before.
* Fill density is not checked, as the ``drc`` check notes.
