Release 1.6 run
===============

Release 1.6 rebuilds the block and its pin revision from one RTL. The pass
timer of ``pix_in`` is now run out in the cycle in which an accepted frame
begins, as at reset (e71465d). Before, nothing ran it out at a frame start,
so a frame of one row, which has no odd row to restart it, held its pad
line until 2,200 cycles after the last trailing pass of the frame before.
Its trailing passes followed from there, the frame ended about 2,110
cycles later than the short-frame minimum blanking counts on, and the next
frame at that blanking was skipped. The pad line and the trailing passes
are the only passes that wait for the timer. The codestream, ports, pins,
registers and ``ID`` are those of release 1.5.

Function
--------

The bench runs ``budget``, ``borders`` and ``fifo_drift`` gain chains of
frames of one row (HEIGHT 6, and HEIGHT 2 or 4 after a frame of one row
pair) at widths 64, 1,024 and 2,048 (0c5ca92). Each frame of one row
follows a complete frame of HEIGHT 4 to 8 at 4,410, 6,500, 5,000, 7,000
or 6,000 cycles of blanking, a frame of HEIGHT 2 at its least blanking or
a short frame of three rows of eight, and is followed by the next frame at
the least blanking after it. ``budget`` opens with the failing sequence of
three frames: WIDTH 64, HEIGHT 6, BUDGET 42, the one-row frame rising
4,410 cycles after the first frame's fall and the third frame 8,842 cycles
after the second's. Every such frame is compared word for word, its
``STATUS`` is read, and ``STATE`` is read around its last trailing pass.

On the ``pix_in`` of release 1.5 all three runs fail, each at its first
group::

    [233285.760 ns] budget: frame 2: STATE 0 and STATUS 040 376 core cycles before its last trailing pass
    ERROR at 248072.160 ns: frame 2: STATUS 040, expected 000 in mask 4ff
    ERROR at 297103.630 ns: frame 2 segment 0 word 33: got 00060620 tlast 0, expected 00130620 tlast 0

``budget`` reads ``FRAME_SKIPPED`` for frames 2, 6, 10 and 14, ``borders``
for frames 18, 22 and 30, and ``fifo_drift`` for frames 4 and 16. With the
mend all 12 runs pass. The testbench raises ``pix_fval`` one cycle before
a frame record's blanking has run out, so the new frames carry one cycle
more, and see exactly the stated blanking.

The sign-off command's function checks on the RTL and bench of 0c5ca92
(``make function-checks``):

=========================  ==========================  ==========
figure                     result                      bar
=========================  ==========================  ==========
bench                      12 of 12 runs pass          all
``bench_line_cycles``      1,100                       1,100
line coverage              99.79% (1,926 of 1,930)     90%
branch coverage            99.53% (851 of 855)         90%
mutants, all modules       29 of 30                    85%
mutants, control logic     16 of 20                    70%
=========================  ==========================  ==========

The five surviving mutants are those of releases 1.4 and 1.5. The command
drew no mutant of the new term. The summed run time of the twelve runs rose
from 22.3 s to 31.1 s of the 40 s allowed.

Layout
------

The build ran from synthesis in an empty build folder, on 8 threads.
Synthesis counted 40,963 logic cells and 9,555 flops, 52.76% planned. The
stages took: synthesis 42 s, placement 276 s, clock trees 1,740 s, routing
2,346 s with no violation (global route read -0.036 ns of setup and
-0.016 ns of hold on its estimates), repair 1,000 s and the slew stage
960 s, then the final database, GDS and views about 270 s. Repair ended
with +0.378 ns of core_clk setup slack at slow on extracted parasitics.

The slew stage read 0.468 ns of core_clk skew at slow on the extracted
tree, so its trim made no edit. One ``link_clk`` register was over its
0.12 ns bound, and the stage gave it a buffer of its own::

    slew: u_out_fifo.read_gray_odd\[8\]$_SDFFE_PP0P_ moved from clknet_3_3_0_link_clk (0.126 ns of clock slew at slow) to u_out_fifo_read_gray_odd_8___SDFFE_PP0P__clock_net, 0 um from its buffer

The clock tree check on the final database, at slow:

=========  ==========  =========  ===========================
clock      insertion   skew       target 0.54 ns
=========  ==========  =========  ===========================
core_clk   2.148 ns    0.464 ns   met
axil_clk   1.520 ns    0.199 ns   met
link_clk   0.940 ns    0.308 ns   met
=========  ==========  =========  ===========================

The pin revision's stages added two buffers and one antenna diode, and
resized or moved no cell other than fill. The detailed route of its four changed nets
rewired one ``link_clk`` leaf net, ``clknet_leaf_15_link_clk``, whose
buffer and loads are unchanged; the revision's own comparison lists it::

    compare: 3 standard cells changed, fill not counted
    compare: 1 of 1798 clock nets with new wires

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran at eea5ac0, whose RTL, bench and
flow are the release's, in the build folder of the layout above, which it kept
by hash, in 8,918 s. The recording runs renew ``runs/signoff.csv``
(d96cce9), so the ``record`` check is not applicable in them:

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
with no marker, in 6,385 s (``xsenc``) and 6,555 s (``xsenc_eco``), the
two running side by side. The revision's ``frozen`` check passed 8 of 8,
with 2 cells added and the clock tree unchanged.

``make release`` then ran at d96cce9, which holds the renewed
``runs/signoff.csv``, in the same build folder: every flow stage kept its
hash, the clock tree checks and the skew target ran again, and the
sign-off runs of both levels with the release bars and every own check
followed, in 2,650 s:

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
figure                         1.5 ``xsenc``       1.6 ``xsenc``       1.6 ``xsenc_eco``
=============================  ==================  ==================  ==================
setup, func, slow              +0.375 ns           +0.381 ns           +0.381 ns
hold, func, fast               +0.061 ns           +0.052 ns           +0.052 ns
setup / hold, shift            +4.831 / +0.061 ns  +4.537 / +0.052 ns  +4.537 / +0.052 ns
core_clk skew, slow            0.435 ns            0.464 ns            0.464 ns
axil_clk, link_clk skew, slow  0.061 / 0.232 ns    0.199 / 0.308 ns    0.199 / 0.308 ns
core_clk insertion, slow       2.137 ns            2.148 ns            2.148 ns
clock slew                     65.8 ps             71.2 ps             71.2 ps
IR drop, VDD / VSS             0.065 / 0.065%      0.137 / 0.063%      0.137 / 0.063%
cell area                      1,155,971 um2       1,152,400 um2       1,152,400 um2
logic cells (synthesis)        40,910              40,963              40,963
flops                          9,555               9,555               9,555
placed utilisation             56.5%               56.4%               56.4%
power at the workload          75.20 mW            75.21 mW            75.23 mW
changed cells                  --                  --                  2
=============================  ==================  ==================  ==================

The worst setup path at slow runs from ``u_dwt.slot[0]`` to
``u_dwt.g_lane[0].high_previous[2][13]``, and the worst hold at fast from
``scan_in[4]`` to a scan data pin in ``u_precinct_buffer``, as the slack
check reports. The twelve SRAMs' read data keep 0.468 to 0.788 ns of setup
slack at slow on the final database. The worst ``VDD`` drop, 1.48 mV, is
at a split ``core_clk`` buffer beside ``u_hist0``.

Pins and outline
----------------

Release 1.5's build folder is not on this machine, so the LEF abstracts
were not compared with its files. Instead, ``make floorplan`` was run at
d5ca98b in a separate clone, and the die and every signal pin of its
floorplan database (name, layer and box, read with OpenROAD) were compared
with those of the new final database of ``xsenc``: all 192 signal pins and
the die are equal. The floorplan and pin scripts and the port list are
unchanged since release 1.5. The revision's pins were not compared with
release 1.5's.

Continuous integration was rehearsed at eea5ac0 in a clean clone with an
empty ``HOME``: ``.ci/run`` ended with exit code 0 in 907 s, with the two
recording runs of the sign-off command sharing the machine. A first attempt
that cleared the whole environment stopped at synthesis because the flow
needs ``FLOW_HOME``, which the machine sets.

What was not checked
--------------------

* ``make release`` was not started from an empty build folder. Every
  stage ran in this build from synthesis on, from an empty folder, and
  ``make release`` kept them by their input hashes.
* The testbench raises ``pix_fval`` one cycle before a frame record's
  blanking has run out, so every earlier frame that a run places at a
  minimum blanking sees one cycle less than stated. That errs on the safe
  side. The frames of one row carry one cycle more.
* Groups in which the fault could not show (blankings from 6,500 cycles at
  width 64, from 6,000 at 1,024, from 5,000 at 2,048, and the frames after
  ``HEIGHT`` 2 frames) check the specification's outcome but would pass on
  release 1.5 too. ``STATE.IN_FRAME`` of a frame of one row is judged by
  the next frame being accepted, not read at its fall.
* The input slew of clock tree buffers is not measured. The sign-off
  command checks register clock pins only.
* The FIFO pointer proof is bounded at 30 steps at full size, as before.
* Fill density is not checked, as the ``drc`` check notes.
