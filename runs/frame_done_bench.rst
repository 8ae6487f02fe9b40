Frame-done bench
================

The bench and model change of release 1.2 (``eco/frame_done/bench.patch``)
was written from the interface description, sections STATUS bits, Frame
done and Resets, by someone who did not write the RTL change. It changes
``tb/xsenc_tb.sv``, ``model/xsenc_model.py``, ``tests/gen_cases.py`` and
``tests/test_model.py`` in the patched copy only. The bench in ``tb/``
stays that of release 1.1.

What it checks
--------------

A tracker in every run reads ``STATUS`` bit 8 twice for each frame. Before
the frame's last line ends the bit must read 0, since the last precinct
cannot be finished before its rows arrive. This also catches a stray event
from an earlier skipped or abandoned frame. Once the frame's last word has
been sent, or a later frame has sent a word, the bit must read 1. The
tracker then checks ``irq`` and clears the bit by writing 1 to it alone.
At the end of each run no further event may come.

=======================  ================================================================
run                      frame-done cases
=======================  ================================================================
all twelve               normal frames set the bit once, at the end, never before the
                         last line
registers                ``ID`` reads ``0x58530101``; skipped frame starts set nothing;
                         frame 0 replayed 9 times: ``irq`` with only ``IRQEN`` bit 8 set,
                         writing 0 keeps the bit and writing 1 clears it, no ``irq``
                         without ``IRQEN`` bit 8 and ``irq`` when it is then set, an
                         ``axil_rst_n`` with the bit set clears it and ``irq`` at once
                         and the first read after it returns 0, a reset spanning the
                         event loses it and one well before keeps it, and a clear swept
                         from 2 cycles before to 2 after the event leaves the bit set
                         where both meet; ``FRAMES`` counts all 10 frames
frame_size               long frame sets it; short frame reads 0 while ``STATE.FILLER``
                         is set and 1 after the filler; a short frame with overrun sets
                         ``FRAME_DONE`` and ``OVERRUN``; skipped frames set nothing
backpressure             a frame whose rest was dropped on overrun sets it
reset_core               frames abandoned by ``core_rst_n`` never set it; ``STATUS`` read
                         in the first cycle after the reset shows 0
reset_axil               frames with ``axil_rst_n`` in mid-frame set it; a frame reset at
                         its start sets it only if it was coded whole
reset_link               frames cut by ``link_rst_n`` still set it; ``STATUS`` read in
                         the first cycle after the reset shows 0
reset_all, reset_sweep   frames cut by a core reset read 0, frames cut by a link reset 1
=======================  ================================================================

The committed vectors are unchanged. The bench adds ``FRAME_DONE`` to the
expected events of each accepted frame itself, and the patched model
reports ``FRAME_DONE`` for every frame, which the vector generator leaves to
the bench as it does ``CLAMPED``. The patched generator writes all twelve
vector files byte for byte as committed. The patched model's self-test
passes 185 checks, among them a new one for bit 8 in normal, long, short
and overrun frames.

Results
-------

``make frame-done-function`` (``signoff run signoff/xsenc_frame_done.toml
--only lock,design,bench,coverage,mutants``) on the patched sources:

=======================  ========================  ================
figure                   result                    bar
=======================  ========================  ================
bench, twelve runs       all pass, 12.1 s of RTL   under 40 s
                         simulation (9.2 s in 1.1)
line coverage            99.79% (1,865 of 1,869)   90%
branch coverage          99.5% (796 of 800)        90%
mutants, all modules     28 of 30 caught           26
mutants, control logic   14 of 20 caught           14
=======================  ========================  ================

The eight survivors are the same eight as in release 1.1 (runs, Bench,
coverage and mutants), with the reasons given there. No drawn mutant fell in the new
lines, so 14 mutants of the new logic were made by hand in scratch copies
of the patched RTL and run on the patched bench. 13 were caught. The one
that survived stops a core reset from clearing events already on their way
to STATUS. That path exists unchanged in release 1.1, and the
specification does not say what happens to an event that meets a core
reset in those cycles. It is listed below.

Weaknesses
----------

* The bench reads its vectors from ``tests/cases`` in the checkout, not
  from the patched copy, so a vector that a patch changed would be
  ignored without an error. No vector changes.
* For a frame whose output a link reset dropped, the bench expects the
  bit by the next frame start. It assumes that the coder finishes a frame
  that it drops within the blanking, which the specification does not
  bound.
* An event that reaches STATUS at the very edge on which the register file
  leaves reset is not tested. The mid-frame resets of ``reset_axil`` all
  end before the frame's last line, so that row of the Frame done table is
  covered only by the two replays of the ``registers`` run.
* Two events within the same last precinct would merge in the sticky bit
  and cannot be told apart. Extra events at earlier precincts are caught.
* When ``irq`` is high and only a late ``FRAME_DONE`` could explain it,
  the per-frame status check reads STATUS again before failing. That path
  never ran.
* The clear sweep relies on the event landing in the same cycle in every
  replay. It did in every replay, and the bench fails where it does not.
* An event that meets a core reset while it is being stretched (the hand
  mutant that survived) has no specified outcome and no test.
