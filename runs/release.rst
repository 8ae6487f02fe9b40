Release 1.0 run
===============

Release 1.0 is commit 1f82863. Its ``make release`` gave ``SIGNOFF PASS``
at both levels with the sign-off command's release bars, and every own
check passed. The design is the one of the skew closure run (a5566c4).
The commits between them change only the documents, the run records, the
pending list (now empty) and the ``release`` target of the Makefile.

How it ran
----------

A clean clone of 1f82863 ran ``make release`` with ``SIGNOFF_JOBS=8``.
The build folder was a copy of the skew closure run's, so ``make`` kept
every stage of the block's flow, its views and the revision's stages,
because the hashes of their inputs had not changed. The GDS, the netlists
and the databases that were judged are therefore those of the skew closure
run, and no stage was rebuilt. The flow part took 278 s, mostly the clock
tree check at three corners, and the whole run 48 min 25 s::

    signoff: flow done in 278 s
    SIGNOFF PASS xsenc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xsenc_eco: 31 passed; not applicable: rebuilt, levels, faults
    signoff: done in 2905 s

A release run of a design of over 10,000 cells leaves the kit's extra DRC
rules out. By the dates of the deck files, the block's DRC ran from 11:52
to 12:03 here, against 86 minutes (08:54 to 10:20) with the extra rules in
the skew closure run, which found 0 markers on the same GDS. The release run also holds every figure to
``runs/signoff.csv`` (check ``record``, 17 items at the block and 18 at
the revision), and every one matched.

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
FIFO pointer proof                         pass (bounded task 334 s)      not run (same RTL)
FIFO proof with binary pointers            fails, as it must              not run
=========================================  =============================  =============================

Figures
-------

Each figure equals the skew closure run's.

================================  ===================  ===================
figure                            block                revision
================================  ===================  ===================
setup, slow (ns)                  +0.223               +0.223
hold, fast (ns)                   +0.060               +0.060
shift setup, slow (ns)            +5.453               +5.453
clock slew (ps)                   104.9                104.9
``core_clk`` skew, slow (ns)      0.599                0.599
``core_clk`` insertion, slow      2.240                2.240
IR drop                           0.095%               0.095%
power at the workload (mW)        69.26                69.29
cell area (um2)                   1,106,399            1,106,399
DRC markers, main rules           0                    0
LVS                               pass                 pass
changed cells                     --                   0
nets rerouted                     --                   36
frozen comparison                 --                   8 of 8
================================  ===================  ===================

What was not checked
--------------------

The release run did not run the kit's extra DRC rules, which passed in the
skew closure run on the same GDS. Metal and active fill density was not
checked, since fill is left to the chip (integration notes, section Fill).
The FIFO pointer proof at full size is bounded at 30 steps. The
equivalence check rests 2 of its 31,426 compare points on random cycles
(bit 0 of ``width`` and ``height`` in ``bp_coder``), as in every earlier
run. The ``core_clk`` skew at slow passes by 1 ps, which another placement
could miss (implementation guide, Open items).
