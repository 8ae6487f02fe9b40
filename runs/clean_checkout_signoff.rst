Sign-off run from a clean checkout
==================================

A clean clone of a30f8e4 (the frozen RTL of cc5d29c with the flow of
20403ab) ran ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
in an empty build folder, from synthesis to GDS, the hand-off views, the
sign-off command and the project's own checks. It started at 10:17 and
ended at 14:20 (about four hours), on a machine that was otherwise running
one 4-thread OpenROAD session and short probes.

Stage times: placement 446 s, clock tree 774 s; the DRC deck took 5,044 s
and LVS 1,470 s of the sign-off run.

Verdict
-------

::

    SIGNOFF OPEN xsenc (not signed off): 26 passed; open: rtl, clocks,
    electrical; not applicable: frozen, rebuilt, levels, faults, record

The lock was compared and passed. Each open check was on the pending list
when the run started:

- ``electrical``: 5 SRAM input pins over 0.595 ns at slow, worst
  ``u_precinct_buffer.u_pb1.u_macro/A_DIN[31]`` at 0.7102 ns.
- ``clocks``: clock slew 165.71 ps at the typical corner (limit 150 ps) at
  ``u_out_fifo.segment_last[10]$_DFFE_PP_/CLK``; 1 of 9,210 pins over.
- ``rtl``: 24 of 9,426 registers' next states differ from the RTL (the
  naming of flattened arrays in ``rate_alloc`` and ``cg_gather``); all 76
  compared outputs and 3,264 macro inputs are proved equal.

Figures written by ``--record`` (``runs/signoff.csv``): setup slack
+0.667 ns, hold slack +0.032 ns, 41,715 synthesized cells, cell area
1,100,290 um2, wire length 3,215,070 um, power 69.39 mW at the workload,
core aspect 3.002. They differ by a few picoseconds and square microns
from the second route (+0.677 ns setup, +0.029 ns hold, 166.28 ps clock
slew), which was built in a warm folder from the same committed flow; the
cause was not looked for.

Own checks
----------

The summary of ``make signoff``::

    flow: pass
    signoff run: pass
    floorplan and scan check: pass
    clock tree check: pass
    scan shift simulation: pass
    four-state reset simulation: pass
    scan shift simulation fails on a cut chain: pass
    reset simulation fails on a flop without reset: pass

The last two steps pass when the simulation fails on its planted fault
(``reset-xcheck-fault: the check failed on m_axis_tvalid``).

Layout
------

``runs/final_layout.png`` was drawn from this run's GDS by
``scripts/layout_picture.py`` until the closure run replaced it.

Clock and SRAM input slew after the run
---------------------------------------

The slew stage now buffers what sign-off found (implementation guide,
section Slew stage): each SRAM input whose extracted slew at slow exceeds
0.48 ns gets a ``sg13g2_buf_2`` beside the macro, and each register clock
pin over 0.15 ns at slow gets a ``sg13g2_buf_8`` beside it. The stage was
run on the second route's repaired database (``build/xsenc_trial``), with
``flow/final.tcl`` after it, and judged by ``signoff run --only
timing,clocks,electrical``:

- 45 SRAM-input buffers and 2 clock buffers (``u_cg_gather.inc_bin[2]`` at
  0.156 ns, ``u_out_fifo.segment_last[10]`` at 0.211 ns); 101 nets routed
  again, 0 violations after one antenna round.
- ``slack`` 36 of 36 pass, setup +0.677 ns, hold +0.013 ns (from +0.029).
- ``clocks`` and ``electrical`` pass every item; the only failures were the
  two pending rows with nothing under them, which are now removed. The
  worst SRAM input left is ``u_precinct_buffer.u_pb3.u_macro/A_DIN[32]``
  at 0.568 ns, up from 0.452 ns in the second route; why it rose was not
  looked into, and it is the closest pin to the limit.

That trial is a partial run on the second route's repaired database, not
on the clean-checkout run's, whose figures differ slightly. No full ``make
signoff`` with the new slew stage has been run yet.
