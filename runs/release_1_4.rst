Release 1.4 run
===============

Release 1.4 rebuilds the block and its pin revision from one RTL. The
colour transform is the standard's full Star-Tetrix (Cf = 0) over the four
line SRAMs, computed in passes two row pairs behind the input, with
trailing passes after each frame (specification, sections Colour transform
and Throughput and blanking). CTS reads ``00 00``. Ports, pins, registers
and ``ID`` (``0x58530102``) are those of release 1.3.

Function
--------

The reference model's self-test (264 checks) passes. Its check of the
frame with a raised odd-row green at row 1, against the standard's
figures, and the random lossless frames at the four CFA phases failed 23
checks on the in-line transform. A unit simulation of ``pix_in``,
``line_window`` and ``star_tetrix`` against the whole-frame transform,
outside the repository, matched 40 random frames (full and short, every
CFA, widths 64 to 2,048, odd quad counts, back-to-back lines) before the
bench was run.

The sign-off command's function checks, run on the RTL and bench of
1dda699 apart from the mutants (5e79d44):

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

A frame without lines was added to the bench case ``frame_size`` for the
one branch of the new ``pix_in`` code that no run reached (filler from
precinct 0). The five surviving mutants are four of release 1.3's eight
(runs, Bench, coverage and mutants) and the inverted load of
``pair_shift`` in ``line_window``, which follows ``fs_cfa`` a cycle late.
``fs_cfa`` changes only when a frame is accepted, and at the minimum
vertical blanking of 4,410 cycles that comes at least 20 cycles after the
last quad of the frame before has left the lifting, so no port shows it.
This rests on reading the logic, with no proof run.

Size
----

The first synthesis of the new RTL (a20475a) counted 42,019 logic cells
and 10,109 flops, and the floorplan stopped::

    floorplan: the cells fill 53.65% of the frozen 3880.80 x 1292.76 um core, target 52% within 1 points

The line window had a transport register and a hold register on each
read path, write data registers for the state SRAMs, and ``pix_in``
compared full pass indices. At bcc2fe1 the read word goes from the capture
flops at the macro pins over one cycle of transport into the word register
at the lifting array, the state SRAMs are written from pipeline registers
that hold two quads, and ``pix_in`` counts its trailing passes. No function
was removed.

===============================  ==========  ==========
figure                           a20475a     bcc2fe1
===============================  ==========  ==========
logic cells                      42,019      40,942
flops                            10,109      9,555
``line_window`` cells            3,542       2,806
``pix_in`` cells                 1,290       872
planned utilization              53.65%      52.75%
===============================  ==========  ==========

Placement at e43f101 reached core_clk +0.214 ns (``dwt53``), and the line
SRAMs' read data 0.726 to 0.739 ns of setup slack with capture flops 45 to
72 um from the pins.

Clock skew
----------

The first build through the flow (``make signoff`` with ``--record``,
launched at e43f101 in a build folder that held synthesis and placement
of the same inputs, 5,653 s for its flow part) read, on the final
database::

    check: core_clk skew: FAIL, 0.780 ns over 8897 sinks, earliest u_bp_coder.gain[87]$_DFF_P_/CLK, limit 0.60 ns, target 0.54 ns missed

The tree stage had read 0.620 ns on placement estimates. The clock
breakdown at slow showed two tails. The subtree below
``clkbuf_5_29_0_core_clk_regs`` (156 sinks of the ``out_fifo`` queue, from
2.027 to 2.341 ns) hung eleven buffers below the port, with a 2,395 um net
on its root. The tree under ``bp_coder``'s settings gate (251 sinks, from
1.561 to 1.806 ns) was three buffers deep behind the gate. Every other
sink lay between 1.673 and 2.115 ns. The run was stopped during sign-off.

The slew stage now trims the skew on the extracted tree before its
repairs (fd08ec1): it hangs the latest subtree one level higher and puts a
delay cell behind the gate above the earliest sink, each only when the
extracted arrivals show a narrower spread (implementation guide, section
Slew stage). On a copy of the repaired database the stage printed::

    slew: clkbuf_5_29_0_core_clk_regs hung from clknet_3_7_0_core_clk_regs above clkbuf_4_14_0_core_clk_regs, 0.190 ns earlier, core_clk skew 0.590 ns expected
    slew: u_bp_coder_u_settings_gate_u_cell_skew_delay (sg13g2_dlygate4sd1_1) behind u_bp_coder.u_settings_gate.u_cell, core_clk skew 0.456 ns expected

and the final database read 0.504 ns at slow, with setup +0.441 ns and
hold +0.046 ns at fast.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` then ran at fd08ec1 in the same
build folder. Every stage up to the repair stage kept its hash, and the
slew stage and the stages after it ran again (825 s). The recording runs
renew ``runs/signoff.csv`` (c61ab95), so the ``record`` check is not
applicable in them:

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
with no marker, in 3,644 s.

``make release`` then ran at c61ab95, which holds the renewed
``runs/signoff.csv``, in the same build folder: every flow stage kept its
hash, the clock tree checks and the skew target ran again, and the
sign-off runs of both levels with the release bars and every own check
followed, in 1,686 s:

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
of ``make release`` passed again.

=============================  ==================  ==================  ==================
figure                         1.3 ``xsenc``       1.4 ``xsenc``       1.4 ``xsenc_eco``
=============================  ==================  ==================  ==================
setup, func, slow              +0.345 ns           +0.441 ns           +0.441 ns
hold, func, fast               +0.061 ns           +0.051 ns           +0.051 ns
setup / hold, shift            +5.141 / +0.061 ns  +5.091 / +0.051 ns  +5.091 / +0.051 ns
core_clk skew, slow            0.477 ns            0.504 ns            0.504 ns
axil_clk, link_clk skew, slow  0.206 / 0.156 ns    0.174 / 0.206 ns    0.174 / 0.206 ns
core_clk insertion, slow       2.116 ns            2.177 ns            2.177 ns
clock slew                     62.1 ps             73.0 ps             73.0 ps
IR drop, VDD / VSS             0.104 / 0.081%      0.101 / 0.086%      0.101 / 0.086%
cell area                      1,051,586 um2       1,155,747 um2       1,155,747 um2
logic cells (synthesis)        37,966              40,942              40,942
flops                          8,648               9,555               9,555
placed utilisation             54.4%               56.5%               56.5%
power at the workload          61.86 mW            75.43 mW            75.45 mW
changed cells                  --                  --                  0
=============================  ==================  ==================  ==================

Power rises by 13.6 mW. The four line SRAMs are now read and written in
every pass, and the block holds 907 more flops. The power check gives
11.1 mW for the macros and 28.2 mW for the clock network of release 1.4;
release 1.3's split was not read, so the shares of the rise are not
known. The worst
setup path at slow runs from ``u_cg_gather.word_level[1]`` to
``u_cg_gather.inc_bin[2]``; the worst hold at fast from
``u_bp_coder.bank_read_address[5]`` to an address pin of ``u_pb1``. The
line SRAMs' read data keep 0.660 to 0.780 ns of setup slack at slow.

Pins and outline
----------------

The LEF abstracts of both levels, written by ``make views`` and ``make
eco-views``, are byte for byte release 1.3's files (``diff`` of
``build/xsenc/views/xsenc.lef`` and ``build/xsenc_eco/views/xsenc.lef``
against release 1.3's build), so the 194 pins, their order, layers and
boxes and the die size are unchanged.

What was not checked
--------------------

* The release run was not started from an empty build folder. The stages
  up to the repair stage come from the first build, launched at e43f101,
  and the slew stage and after from the recording build at fd08ec1. The
  stage hashes show that their inputs are those of c61ab95.
* The unit simulation of the transform is not part of the repository.
* The pad line of a short frame can still follow a pass too closely
  (design review, row R14-4), and a frame of HEIGHT 2 relies on the
  specification's blanking (row R14-2).
* The FIFO pointer proof is bounded at 30 steps at full size, as before.
* Fill density is not checked, as the ``drc`` check notes.
