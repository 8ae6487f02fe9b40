Output FIFO pointer proof
=========================

The pointer proof of ``out_fifo`` was decided on the frozen RTL
(``rtl/out_fifo.sv`` unchanged since commit cdc3b93) with
``make -f scripts/formal.mk fifo-proof`` and ``fifo-proof-fault``, two
processes at a time. Before, the proof passed 40 bounded steps at full size
and its unbounded tasks did not finish within an hour. Both properties are
now proved unbounded with 2-word banks, and both proof tasks fail on a
planted fault.

====================================  =============================  ==============================
item                                  before                         after
====================================  =============================  ==============================
late resolution of a synchronizer     lost in elaboration            modelled, and counted by the
                                                                     script
model of a proof task, 4-word banks   clk2fflogic, 294 latches       edges as enables and the queue
                                                                     free, 139 latches
no overwrite (``writes``)             undecided after an hour        proved unbounded, 2-word banks
no read before write (``reads``)      undecided after an hour        proved unbounded, 2-word banks
bounded run at full size              40 steps pass                  30 steps pass
planted fault                         none                           both proof tasks fail
whole run                             undecided                      7 min 43 s on 2 cores
====================================  =============================  ==============================

Causes and fixes
----------------

The late resolution of every synchronizer was lost. ``read_slang`` keeps
``(* anyseq *)`` only as an attribute, so ``resolved_late`` in
``sync_bit.sv`` stayed undriven and the optimizer folded the mux away. The
first stage took its input straight, and no trace that needs a late bit
could be found. The models are now read with Yosys's own frontend, which
turns the attribute into a free signal, and the script counts the free
bits (16 with 2-word banks, 56 at full size).

The reset lengths could be shorter than their minimum. A reset's length in
cycles of the other clock was counted by a flop that cleared only when that
clock saw the pin high, so a reset that came back before the other clock
had an edge started from the old count. Once the late bit was restored,
PDR found a trace through such a reset in 8 s. Each assertion now flips a
toggle, and a pin is released only after the other clock has counted the
new assertion.

The late value was too old for free clocks. The first stage could take the
bit's value at the previous edge of its own clock, and with free clocks the
source can move several Gray steps between two such edges. A mix of two
distant codes is not a code between them. PDR found a trace in 23 s in
which the core's view of the read pointer went back, ``words_used``
exceeded the FIFO and ``fifo_room`` wrapped to 2047. The 8.0 ns limit on
the crossings rules this out in silicon, so the late value is now the value
before the last edge of either clock, which for a Gray pointer is an
adjacent code.

The clock model is new. ``clk2fflogic`` added sampling flops that about
doubled the state. Each step is now an instant with an edge of one clock or
both, and ``tests/formal/clock_edges.v`` maps every flop to an enable of
that step, with its asynchronous reset acting at once. The segment ends,
the queue and the reads in flight are left free, because no pointer
property depends on them.

Results
-------

``make fifo-proof`` ran all four tasks in 463 s of wall time on a machine
shared with other builds (load about 16 on 15 cores). The engine times are
taken from each task's log, because sby's own elapsed times count from the
start of the whole run.

==========  ==================  ===================  =========  ===========
task        size                engine               result     engine time
==========  ==================  ===================  =========  ===========
``writes``  ``ADDRESS_BITS=1``  abc pdr              PASS       279 s
``reads``   ``ADDRESS_BITS=1``  abc pdr              PASS       459 s
``cover``   ``ADDRESS_BITS=2``  smtbmc z3, 40 steps  PASS       119 s
``bmc``     full size           abc bmc3, 30 steps   PASS       60 s
==========  ==================  ===================  =========  ===========

From the log of that run::

    [out_fifo_writes] summary: engine_0 (abc pdr) returned PASS
    [out_fifo_writes] DONE (PASS, rc=0)
    [out_fifo_reads] summary: engine_0 (abc pdr) returned PASS
    [out_fifo_reads] DONE (PASS, rc=0)
    [out_fifo_cover] summary:   reached cover statement out_fifo_props._witness_.check_367 at out_fifo_props.sv:172.5-172.61 step 23
    [out_fifo_cover] DONE (PASS, rc=0)
    [out_fifo_bmc] summary: engine_0 (abc bmc3) returned PASS
    [out_fifo_bmc] DONE (PASS, rc=0)
    fifo-proof: every task passed

A repeat after edits to comments only passed again in 553 s, with engine
times of 463 s, 483 s, 87 s and 65 s, so the times spread by minutes on a
loaded machine. The four covers (a segment end, a fourth word read, a full
FIFO and a full queue) were reached at steps 19 to 23. ``make fifo-proof-fault`` planted
binary pointers in a copy of ``out_fifo.sv``, and both proof tasks failed
with a counterexample in 39 s (20 s in the repeat)::

    [out_fifo_writes] summary:   failed assertion out_fifo_props._witness_.check_331 at out_fifo_props.sv:155.9-155.43 step 31
    [out_fifo_reads] summary:   failed assertion out_fifo_props._witness_.check_332 at out_fifo_props.sv:164.9-164.65 step 32
    fifo-proof-fault: writes FAIL with a counterexample, engine 35 s, as expected
    fifo-proof-fault: reads FAIL with a counterexample, engine 30 s, as expected

In the reads trace the odd read pointer steps from 1 to 2, which changes
two bits in binary. The core takes one of them late and sees 0, so its
view goes back, ``fifo_room`` wraps to 2047 and the producer writes into a
bank that is already full. Both targets were also run from a makefile that sets
``SHELL := /bin/bash`` and ``BUILD ?= build/xsenc`` and includes the
fragment, as the top-level ``Makefile`` will. With the task timeout cut to
20 s, ``fifo-proof`` reported every task as TIMEOUT and failed. Sby itself
did not exit after that timeout, which is why the target also stops the
whole run after 900 s.

Not proved
----------

The unbounded proof stands for the full size by the uniform form of the
pointer logic, not by a run. With 4-word banks the two tasks reached their
1,800 s timeout, PDR at frames 32 and 31, and at full size they reached
their 900 s timeout at frames 52 and 81. The full size is checked for 30
steps only. The queue's own entries, the SRAM contents, ``beat_count``
above 5 and deadlock freedom are not covered.
