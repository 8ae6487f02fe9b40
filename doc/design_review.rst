Potto-XSENC design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it: area and pins against the floorplan, budgets across the
block's boundaries and corners, the clock and power plans, and the
design's own hazards. Each row is a fault that a case showed, with its
fix or the reason for none, and the run or check that covers it. Rows
DR-1 to DR-17 held for the plan. Rows DR-18 to DR-23 were found by working
the same kind of cases through the specification, the interface
description and the microarchitecture. Every fix now stands in those
documents or in the implementation guide, except where a row says open.

The last column names the run that covers each row and says what is still
open. Bench runs, gate simulation, the crossing check and sign-off timing
are those of the sign-off run from a clean checkout of a30f8e4, which
carries the RTL frozen at cc5d29c with ``N_CAND`` = 8 (runs, Sign-off run
from a clean checkout). In that run the sign-off check ``bench`` passes
all twelve bench runs on the RTL, and ``gatesim`` passes each of them on
the synthesized and on the final netlist, without delays, from three
random start states and from all ones, so a bench run named in a row has
passed on the RTL and on both netlists. The bench runs of the first
landing, at ``N_CAND`` = 16 and before the ``out_fifo`` reset fix, are
superseded. Placed figures with ideal clocks come from the first placed
run.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - DR-1
     - high
     - The four Star-Tetrix steps cascade, so the full-extent transform of
       a quad depends on sensor rows four lines away. A five-line window of
       raw rows computes something else. One bright sample six rows above
       a quad changes the standard's output but not the design's.
     - The restricted vertical extent first chosen here is not the
       standard's (row R13-1), and neither is the in-line form of release
       1.3 what the requirements ask for (row R14-1). Since release 1.4 the
       transform is the standard's full extent (Cf = 0), computed in
       passes two row pairs behind the input over the four line SRAMs.
     - Model self-test: the impulse test at every row and column offset
       around a quad checks the reach against the whole-mosaic lifting,
       and the exact round trip passes (264 checks at ba2043b). Bench run
       ``borders`` codes impulse frames against the model.
   * - DR-2
     - high
     - Even and odd FIFO words are written in one core cycle, so a single
       Gray write pointer steps by two (4 to 6, Gray 110 to 101). A
       link-side sample taken during the change can read Gray 7 and send
       one stale word.
     - One Gray write pointer and one read pointer per bank, each stepping
       at most once per cycle. The reader alternates between the banks.
     - Formal proof of the pointers (runs, Output FIFO pointer proof):
       no overwrite and no read before write are proved unbounded by PDR
       with 2-word banks, which stand for the full size because the
       pointer logic is built bit by bit from ``ADDRESS_BITS``. The full
       size is checked for 30 bounded steps. A planted binary pointer fails
       both proofs. Clean-checkout sign-off run of a30f8e4: bench run
       ``fifo_drift`` (BUDGET 991, ``link_clk`` at 8.0768 ns with 0.03 ns
       of wobble against ``core_clk`` at 8.0808 ns) passes. The
       ``crossings`` check passes the pointer synchronizers (item
       ``synchroniser/u_out_fifo.write_gray_even``, 40 crossings in both
       directions, and ``synchroniser/u_out_fifo.queue_write_gray``, 12).
       That check reads structure only, so Gray coding rests on the bench
       and the proof.
   * - DR-3
     - high
     - ``axil_clk`` comes from the chip's divider and reaches its pin 0.2
       to 0.6 ns after ``core_clk``. Block timing with the two clocks
       aligned closes hold between them with 50 ps of margin, so the real
       offset breaks hold by up to about half a nanosecond, and no
       abstract shows it.
     - The integration notes require the ``axil_clk`` edge 0 to 0.8 ns
       after ``core_clk`` at the pins. The SDC adds the 0.8 ns as
       inter-clock uncertainty to hold from ``core_clk`` and to setup from
       ``axil_clk``, the checks that the late end binds. It is not a source
       latency, because sign-off rejects a source latency on a generated
       clock. The ``axil_clk`` tree is built 0.4 ns shorter than
       ``core_clk`` to centre the window.
     - Clean-checkout sign-off run of a30f8e4: the ``slack`` check passes
       setup and hold in ``func`` at every corner, timed with 0.85 ns of
       hold uncertainty from ``core_clk`` to ``axil_clk`` and 1.042 ns of
       setup uncertainty from ``axil_clk`` to ``core_clk``. The worst hold
       path from ``core_clk`` to ``axil_clk`` has +0.040 ns at fast
       (``event_second[2]`` to ``irq``). The ``axil_clk`` tree arrives
       0.50 ns before ``core_clk`` at slow (mean 1.359 against 1.856 ns).
       Six bench runs apply ``axil_clk`` 0.8 ns late and pass. The first
       placed run had read -0.181 ns of hold with ideal clocks.
   * - DR-4
     - high
     - The plan had no slice header. A standard parser expects SLH after
       the picture header, reads the first precinct's length as a marker
       and rejects the frame.
     - An SLH before precinct 0 and every eighth precinct after it, its
       6 bytes counted inside that precinct's segment.
     - The model decoder parses every frame while the vectors are made.
       Clean-checkout sign-off run of a30f8e4: all twelve bench runs
       compare the stream word for word and pass.
   * - DR-5
     - high
     - A reset of one side of the output FIFO left the other side's
       pointer in place. After a core reset alone the link side saw 948
       words to send, 668 of them stale, and the packet ends no longer
       matched.
     - The FIFO, its packet-end queue and ``link_tx`` form one reset unit.
       Each reset reaches the other side through a reset synchronizer and
       clears both sides, and neither side leaves reset before the other
       has seen it.
     - Clean-checkout sign-off run of a30f8e4: bench runs ``reset_core``,
       ``reset_axil``, ``reset_link``, ``reset_all`` and ``reset_sweep``
       pass. The ``crossings`` check passes the reset handshake of the FIFO
       (item ``synchroniser/u_out_fifo.core_stop``, 4 crossings). The
       pointer proof holds each reset at its minimum length, counted in
       cycles of the other clock, and passes unbounded with 2-word banks.
       It found a reset-ordering fault in ``out_fifo``, since fixed. The
       earlier bounded run that found it modelled no late synchronizer
       bit, because the attribute that frees that bit was lost in
       elaboration (runs, Output FIFO pointer proof).
   * - DR-6
     - high
     - The histograms were never cleared after reset, power-up or scan
       shift. A gate simulation from all ones scores every candidate at
       millions of bits, and the stream departs from the model.
     - Both histograms are cleared (384 writes each) after ``core_rst_n``
       is released, before a frame is accepted. A frame that starts during
       the clear is skipped with FRAME_SKIPPED.
     - Clean-checkout sign-off run of a30f8e4: bench run ``reset_core`` (a
       core reset during scoring) passes, and ``gatesim`` passes every
       bench run from three random starts and from all ones, on the
       synthesized and the final netlist.
   * - DR-7
     - high
     - With ``m_axis_tready`` low for more than about 6,400 core cycles at
       a 4:1 budget, the FIFO fills, the coder stalls, and the transform
       rewrites the bank that the coder is still reading.
     - Before each precinct the coder checks that the FIFO has room for
       the whole budget. If it has not, the rest of the frame is dropped
       with OVERRUN and ``irq``. The budget is capped at 991 words.
     - Clean-checkout sign-off run of a30f8e4: bench run ``backpressure``
       (``tready`` held low until a frame overruns and keeps 3 of its 5
       segments, checked against the model's rule for a dropped frame)
       passes.
   * - DR-8
     - medium
     - The stream has no TKEEP, so a precinct that ends inside a word
       cannot be delimited. The picture header and EOC are not whole
       words, and stray bytes fall between packets.
     - The budget is in 32-bit words, and every segment is exactly
       BUDGET words. A precinct that carries header bytes is shortened by
       them.
     - Every bench run checks that each packet is BUDGET words long.
       Clean-checkout sign-off run of a30f8e4: all twelve pass.
   * - DR-9
     - medium
     - The header needs the frame height before the frame ends, and the
       sensor may disagree with the set size. A 2,100-sample line at width
       2,048 overruns the line SRAM, and a short line leaves stale code
       groups in the bank.
     - A HEIGHT register. ``pix_in`` cuts long lines, pads short ones,
       drops extra lines and completes short frames with filler precincts,
       each with a status bit. WIDTH is even, 64 to 2,048. Settings are
       copied once per frame, and the minimum vertical blanking is 2,200
       cycles.
     - Clean-checkout sign-off run of a30f8e4: bench runs ``frame_size``
       (long and short lines and frames) and ``workload`` (minimum
       blanking) pass.
   * - DR-10
     - medium
     - A budget below the fully truncated precinct (127 bytes at width
       1,920, made of 964 one-bit bitplane counts and the 6-byte precinct
       header)
       fits no candidate, and a reset value of 0 did the
       same. The plan gave no outcome.
     - A legal budget range with clamped writes and CLAMPED, legal reset
       values (BUDGET 480), and a fallback at full truncation with NO_FIT.
     - Clean-checkout sign-off run of a30f8e4: bench runs ``budget``
       (BUDGET 36 raised at width 1,920, BUDGET 991, and a frame that sets
       NO_FIT) and ``registers`` (clamped writes) pass.
   * - DR-11
     - medium
     - The courtyard was 427 x 540 um for about 12,000 cells, over 100%
       after repair buffers, while the west channel stood at about 21%.
     - The histogram islands moved west to x 1,500 to 1,903 at the
       3,600 um outline, which makes the courtyard 877 x 540 um.
     - First placed run: at the 3,957.6 um outline the courtyard is
       1,005 x 540 um, cells cover 41% of it, and the global-route
       estimate has no overflow. The CI floorplan check passes. The
       trimmed placement (3,880.8 um core) and the first route had no
       global-route overflow. Clean-checkout sign-off run of a30f8e4: the
       ``routing`` check finds 0 violations and 0 open nets.
   * - DR-12
     - medium
     - The early-clock rule covered only the line and precinct SRAMs. The
       FIFO's link-side read keeps about 0.46 ns at a clean edge, so a tree
       that clocks ``u_of0`` 0.5 ns after its capture flops fails setup.
     - The rule covers all 12 macros and both ports of the two-port
       macros, at every corner. Each macro clock pin is tapped one level
       above the leaves of its capture flops. From release 1.1 the rule is
       replaced by a bound derived from the routed figures of release 1.0:
       a port may trail its flops by at most 0.10 ns at any corner, which
       leaves the worst read (``u_of0`` B_CLK, +0.441 ns at zero lead)
       +0.34 ns at slow, and the hold repair after the tree covers the
       extra input hold (implementation guide, section Macro clock pins).
     - Clean-checkout sign-off run of a30f8e4: the flow's routed report
       lists the DOUT paths of all 12 macros by name, with +0.776 to
       +0.955 ns of setup slack at slow. The clock tree check passes at
       every corner, with each macro clock pin 0.041 to 0.406 ns ahead of
       its flops at slow, and the ``slack`` check passes setup at every
       corner. The first placed run, with ideal clocks, had +0.50 to
       +0.81 ns. In the sign-off run of both levels the read paths keep
       +0.737 to +0.953 ns at slow, and every macro clock pin leads its
       flops at every corner (by 0.043 ns at least, at fast). Leading by
       up to 0.22 ns at slow, the pins also set the early end of that
       run's 0.701 ns ``core_clk`` skew. In the skew closure run the
       ports' leads are trimmed, every macro clock pin leads its flops at
       every corner (by 0.024 ns at least, at fast), the final database's
       read paths keep +0.494 ns (``u_of0``) to +0.911 ns at slow, and
       the skew passes at 0.599 ns. In the release 1.1 run, under the
       derived bound, the ports lie between 0.043 ns behind and 0.074 ns
       ahead of their flops at slow, the reads keep +0.442 ns (``u_of1``)
       to +0.782 ns at slow, and the ``core_clk`` skew is 0.480 ns.
   * - DR-13
     - medium
     - Sizing the outline from the synthesized area counts flops before
       scan replacement, which adds about 14.5 um2 to each. About 6,000
       flops take the placed block from 52% to about 54%.
     - The floorplan counts each flop at its scan twin's area. The cells
       limit stays at twice the estimate, as a ceiling for synthesis
       settings, and the project's own count steers ``N_CAND`` towards
       31,000.
     - The floorplan check reads 52.0% after scan replacement in the first
       placed run and 52.00% in the clean-checkout sign-off run of
       a30f8e4, and passes.
   * - DR-14
     - high
     - During a core reset alone, ``link_tx`` holds a mid-packet beat with
       ``m_axis_tvalid`` high and ``m_axis_tready`` low. Closing the packet
       by setting ``m_axis_tlast`` on that beat changes a waiting beat,
       which AXI4-Stream forbids, and a framer that has registered tlast
       low misses the end. If the reset comes while ``m_axis_tvalid`` is
       low, there is no beat to mark, and the next frame's headers join
       the cut packet.
     - A waiting beat keeps its ``tdata`` and ``tlast`` until it is taken.
       If the packet is still open after it, or the port is idle inside a
       packet, one beat with ``tdata`` 0 and ``tlast`` 1 follows before
       anything of the next frame (interface description, section
       Resets).
     - Clean-checkout sign-off run of a30f8e4: bench run ``reset_core`` (a
       waiting beat with ``tready`` low, and ``tvalid`` low in mid-packet)
       passes, and its checker holds every waiting beat stable.
   * - DR-15
     - high
     - ``axil_rst_n`` is asserted asynchronously while the core runs. The
       settings flops clear at any time relative to ``core_clk`` and feed
       the frame settings and ``cfg_enable`` without a synchronizer, so a
       ``frame_accept`` in that window loads a mix of old and reset bits,
       or goes metastable, and a whole frame is coded with, for example,
       an illegal width. A core reset alone clears pointers that the live
       ``link_tx`` reads in the same way. Synchronizing the release alone
       does not help, and RTL simulation shows a clean change.
     - No flop that a running domain samples is cleared asynchronously by
       another domain's reset. The settings return to their reset values
       on an ``axil_clk`` edge, the core-side flops that ``axil_clk`` reads
       clear on a ``core_clk`` edge, and the FIFO pointers are cleared only
       after the far side has stopped reading them. The minimum reset
       lengths include this handshake (interface description, section
       Resets).
     - Clean-checkout sign-off run of a30f8e4: bench runs ``reset_axil``
       (resets at random times and at a frame start) and ``reset_sweep``
       pass. The ``crossings`` check passes the reset inputs (item
       ``reset/core_rst_n``, the six flops of the three reset
       synchronizers) and finds 0 crossings without an entry. Open: a
       sweep of ``axil_rst_n`` over each ``core_clk`` cycle around
       ``frame_accept``. ``reset_sweep`` steps only ``core_rst_n`` and
       ``link_rst_n`` around the first beat, 8 ns at a time.
   * - DR-16
     - high
     - The lowest legal budget was the fully truncated precinct alone, but
       the first precinct of a frame also carries 130 header bytes (the 24
       gains and 24 priorities alone take 48), so the first segment of
       every frame overran. Setting the lowest budget at width 64 and then
       width 1,920 also passed both clamps, yet the 964 code groups need
       more bits than that segment holds.
     - BMIN(W) includes the largest header that a precinct can carry
       (132 bytes) and the 6-byte precinct header. At frame acceptance the
       budget is raised to BMIN(WIDTH) and BUDGET_RAISED is set.
     - Clean-checkout sign-off run of a30f8e4: bench run ``budget``
       (BMIN(64) at width 1,920, raised with BUDGET_RAISED, and a
       one-precinct frame at BMIN(64)) passes.
   * - DR-17
     - medium
     - The set height is 1,080 lines, but ``pix_fval`` falls after 540.
       The remaining 270 filler precincts at a 480-word budget need
       129,600 link cycles (about 128,300 core cycles) even with
       ``tready`` always high, while 45 blank lines last 49,500 core
       cycles. The next frame arrives while filler is still owed, and the
       plan had no rule for it.
     - A frame start is skipped with FRAME_SKIPPED while filler is owed.
       Filler precincts wait for FIFO room and are never dropped for lack
       of it.
     - Clean-checkout sign-off run of a30f8e4: bench run ``frame_size`` (a
       frame of 3 of 12 lines whose filler is still owed at the next frame
       start, which is skipped whole) passes.
   * - DR-18
     - medium
     - At ``N_CAND`` = 8 the allocator makes two passes over the 384 bins,
       but the first pass writes ``C[b][g]`` back into each bin, so the
       second pass reads ``C`` instead of the histogram. At width 1,920
       and BUDGET 65 (``A`` = 2,032 bits without headers), with every group
       at GCLI 8 and every gain 0, the right choice is Q = 8 at 964 bits.
       A scorer that sums bin times cost over ``C`` counts each group nine
       times (8,676 bits), rejects Q = 8 to 15 and falls back to full
       truncation.
     - The second pass takes each count as the difference between the
       sums of its bin and of the bin above (microarchitecture, section
       Allocation, coding and packing).
     - Clean-checkout sign-off run of a30f8e4, at ``N_CAND`` = 8: bench run
       ``budget`` passes with a frame whose chosen Q runs from 2 to 13
       over its row pairs (runs, Bench, coverage and mutants), so the
       second pass chooses Q for part of it.
   * - DR-19
     - medium
     - The depth of the packet-end queue is not given. At width 64 the
       smallest budget is 36 words, and 28 whole segments fit in the
       1,024-word FIFO (28 x 36 = 1,008), each with its own entry. The
       queue reaches that depth with ``m_axis_tready`` held low, and even
       with it always high in a short frame, because filler precincts are
       made about twice as fast as the link drains them. A queue of fewer
       than 28 entries loses a packet end, and two precincts leave as one
       tlast segment.
     - The queue has 32 entries, and ``fifo_room`` is 0 while it is full,
       so the room check counts a full queue as no room
       (microarchitecture, section Output path and registers).
     - Open. No bench run of the clean-checkout sign-off run fills the
       queue. Bench runs at width 64 and BUDGET 36, one with ``tready``
       low for 30 row-pair periods and one with a short frame and
       ``tready`` high, will cover it. The bench already has the 12 runs
       that sign-off allows, so these cases must join existing runs.
   * - DR-20
     - medium
     - A link reset alone comes while a short frame still owes filler
       precincts. The plan then drops the core's output until the next
       frame start, but a frame start is skipped while filler is owed, and
       nothing says whether the owed filler ends. If the coder stops
       making filler while its output is dropped, the filler stays owed,
       every frame start is skipped, and no frame is accepted again until
       a core reset.
     - Settled in part. A link reset drops the rest of the frame
       (interface description, section Resets), and the coder drops the
       owed fillers like any precinct and ends the owed state after the
       last one, so frames are accepted again. Open: no document bounds
       the time from the reset to the fall of STATE.FILLER, so a frame
       that starts in it may be skipped.
     - Open. ``reset_link`` resets the link with a waiting beat, with
       ``tvalid`` low, and for long enough that a frame starts inside the
       reset, but never while filler is owed. A bench run with a link
       reset during the filler of a short frame, followed by a normal
       frame, will cover it.
   * - DR-21
     - low
     - In a short frame a real precinct overruns. The rest of the frame
       is dropped, yet filler precincts are never dropped for lack of
       room, so the outcome for the filler that follows was not defined.
     - The filler that follows the dropped precinct is dropped with it
       (specification, section Output FIFO and overrun).
     - Clean-checkout sign-off run of a30f8e4: bench run ``frame_size``
       (an overrun in a frame of 3 of 12 lines, which keeps 1 of its 6
       segments and drops the filler with the precinct) passes.
   * - DR-22
     - low
     - The plan runs the Metal5 straps horizontally, parallel to the
       Metal1 rails. Rails alternate between the nets every 3.78 um, so a
       2.2 um strap covers at most one rail of its own net, and with the
       rails tied only to Metal5, 9 of every 10 rails at a 75.6 um strap
       pitch are connected to nothing.
     - The rails are tied to the vertical TopMetal1 straps by a via stack
       at every crossing. The Metal5 straps of the standard cell area sit
       mid-row, clear of the rails, and only tie the TopMetal1 straps
       together (implementation guide, section Power grid).
     - Clean-checkout sign-off run of a30f8e4: the ``grid`` check finds no
       pin or shape of ``VDD`` or ``VSS`` cut off, the ``ir`` check reads
       0.092% of static drop on ``VDD`` and 0.109% on ``VSS``, and the
       floorplan check passes its supply items.
   * - DR-23
     - low
     - Under ``axil_rst_n`` alone STATUS returns to 0, yet events that
       happen in ``core_clk`` are held until an ``axil_clk`` edge takes
       them, and no event may be lost. An overrun or a NO_FIT precinct
       during the reset therefore has no defined outcome. It may appear in
       STATUS after the release, or vanish.
     - Events of the core during the reset are not recorded, so STATUS
       shows only events after the release (interface description,
       section Resets).
     - Open. ``reset_axil`` asserts ``axil_rst_n`` in mid-frame and reads
       in the first cycle after release, but no frame of it raises NO_FIT.
       A bench run with ``axil_rst_n`` asserted during a frame that raises
       NO_FIT, and STATUS read in the first cycle after release, will
       cover it.

A locked limit of 31,000 cells was proposed and not adopted. The cells
limit is a ceiling against synthesis settings, which alone move the count
by half, so it stays at twice the estimate, and the planned size is held by
the project's own cell count at each synthesis. The corrected planned size
is given in the specification, section Size.

The colour transform's row dependence and its inversion, the codestream
and header lengths, the legal budget range, the pin counts against the
windows, the clock insertion budget and the precinct schedule at the
minimum period for widths 64 and 2,048 were also worked through and gave
no further fault.

Review of the frame-done change
-------------------------------

The frame-done change of release 1.2 was reviewed in the same way, from
the requirements and the plan's section on the change alone, before the
change was written. Rows FD-1 to FD-5 are its findings. The runs named are
those of the release record (runs, Release 1.2 run) and of the frame-done
bench (runs, Frame-done bench).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - FD-1
     - high
     - The new ``core_clk`` event flops sit in the register file beside
       the 242 frame-settings copies, which are clocked through
       ``u_settings_gate``. Hung on one of that gate's leaf nets, an event
       flop clocks only in the cycle of ``frame_accept``, and the one-cycle
       FRAME_DONE event is lost in almost every frame. The frozen
       comparison and the scan shift simulation both pass such a layout.
     - Each new flop takes a leaf of the clock and gating that the patched
       RTL's synthesis gives it. The three event flops go on leaves of the
       ungated ``core_clk_regs`` tree and the STATUS flop on an
       ``axil_clk`` leaf. The frozen comparison's exception names each new
       sink with its leaf net.
     - ``equiv`` and ``rtl`` of ``xsenc_frame_done`` prove each flop's
       clock, and every bench run checks FRAME_DONE on each frame.
   * - FD-2
     - medium
     - Under the AXI4-Lite window the chained flop nearest the new
       ``axil_clk`` STATUS flop can be on a ``core_clk`` chain. The
       floorplan and scan check read only the start's placement, and the
       scan shift simulation compares the flop count with a chain report
       that the ECO does not rewrite.
     - Each new flop goes into a chain of its own domain, after a flop on
       its own leaf, never after a synchronizer's first stage. The ECO
       rewrites the chain report, and both checks run on the ECO's final
       database with the block's pin rules.
     - Floorplan and scan check and scan shift simulation of
       ``xsenc_frame_done``.
   * - FD-3
     - medium
     - Writing the change into ``rtl/`` leaves no source for the start
       database. If the change did not fit, ``rtl/`` and the bench would
       describe FRAME_DONE while release 1.1 stayed the release, and 1.1's
       ``rtl`` check would fail.
     - ``rtl/``, the bench and the block's configuration stay at release
       1.1. The change is a patch applied to a copy of the sources, and
       the new levels have configurations of their own, each naming the
       patched RTL's synthesis as its synthesized netlist.
     - The release's start check and its sign-off of both new levels. CI
       keeps running the block's and the revision's checks on ``rtl/``.
   * - FD-4
     - low
     - The project's clock tree check passes up to 0.6 ns and only prints
       the 0.54 ns target, so a release at 0.55 ns would pass with the
       target missed.
     - The release runs a skew target step that fails unless every domain
       of both new levels is at most 0.54 ns at slow.
     - Skew target step of the release.
   * - FD-5
     - low
     - The sign-off command refuses ``--record`` in a release run, and a
       recording run without ``frozen`` fails a goal on changed cells, as
       the revision's did in 1.1.
     - ``runs/signoff.csv`` is renewed by recording runs on the release's
       build folder with ``frozen`` in ``--only``.
     - The recording runs named in the release record.

The same review found sound: the coder reaches its frame end once for
each accepted frame (normal, filler and dropped on overrun), bit 8 follows
the other events' stretch and set-wins rule, ``IRQEN`` bit 8 exists, the
new ``ID`` leaves the constant-output list valid, the ports, pins, pin
order and outline hold, and about 40 logic cells and their hold cells fit
in 300 changed cells.

Findings of release 1.3
-----------------------

Rows R13-1 to R13-3 are faults of release 1.2 that release 1.3 fixes. Row
R13-4 followed from the fix of R13-1, and release 1.4 closes it with rows
R13-5 and R13-6 (row R14-1). Rows R13-5 to R13-9 come
from a review of the change by a reviewer with no part in it, who read the
requirements, the plan and the change and worked cases through them. Row
R13-10 was found while the testbench was written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R13-1
     - high
     - The colour transform was not the standard's. A frame of WIDTH 64,
       HEIGHT 6, CFA 0, lossless, with every sample 2048 except row 1,
       column 0 at 2848, gave row pair 1 the components Ce(0) = -200,
       Y(0) = 50, Y(1) = 6 and D(1) = 25, where the standard's transform
       gives all 0. CTS also carried ``0x10 | CFA`` where the standard
       puts the weights e1 and e2.
     - The in-line transform (Cf = 3), CTS ``03 00``, and CRG and the
       component order (Y, Cb, Cr, D) as Annex F gives them
       (specification, section Colour transform).
     - Model self-test (``test_colour_transform_stream``): a decoder that
       takes Cf, e1 and e2 from CTS and the pattern from CRG and inverts
       the lifting as Annex F gives it returns this frame exactly, row
       pair 1 carries none of the raised sample, and random frames at the
       four CFA phases decode exactly. Bench run ``borders`` opens with
       this frame, and the testbench checks CTS and CRG in every picture
       header (23e22d9).
   * - R13-2
     - medium
     - A settings write whose commit met the fall of ``axil_rst_n`` could
       leave a setting as a mix of old and new bits. The commit came from
       flops that the pin cleared at once, so it could fall inside the
       setup window of the setting's flops, and the core could copy the
       mixed value at a frame start before the settings took their reset
       values.
     - The write enable is formed from ``aw_open``, ``w_open``,
       ``aw_taken`` and ``w_taken``, which have no asynchronous reset and
       clear on ``settings_clear``, the output of the two-flop synchronizer
       ``u_sync_axil_reset``. ``s_axil_awready`` and ``s_axil_wready`` are
       separate flops with the same next value as ``aw_open`` and
       ``w_open``, cleared at once by ``axil_reset_n`` (microarchitecture,
       section Output path and registers).
     - This review only. A zero-delay simulation cannot show the race, and
       no checker was added.
   * - R13-3
     - low
     - The nets of the SRAM port buffers that the tree stage creates, and
       the nets beside the ``axil_clk`` delay cells, were typed as signal
       nets. The later passes tell clock nets from data nets by that type,
       and the SRAM input buffering of the tree, repair and slew stages
       considers every SRAM input on a signal net, so it could buffer a
       macro clock pin like a data input after the tree was built.
     - Each such net is typed ``CLOCK`` where it is created, the
       ``axil_clk`` delay cells' nets included (implementation guide,
       section Clock net types).
     - The clock tree check's items ``macro clock net types`` and ``clock
       tree net types``, run at every corner on the final database.
   * - R13-4
     - medium
     - The in-line transform leaves ``u_lw2`` and ``u_lw3`` without data,
       while the requirements describe a line window of four line SRAMs
       that keeps four previous sensor lines.
     - None in this release. The macros stay in place, idle, because the
       outline is frozen, the floorplan is sized with all 12 macros, and
       the specification counts 12. Removing them, or a full transform
       (Cf = 0) that uses them, is left open.
     - Closed in release 1.4 by the full transform over all four line
       SRAMs (row R14-1).
   * - R13-5
     - high
     - The in-line transform reads no line outside the row pair, while the
       requirements ask for a window of the four previous sensor lines
       and neighbours two lines away, and name the read of about 200 bits
       from four macro strips as a risk. At 1080p, while odd row 2i+1
       arrives, only row 2i is stored. The full transform (Cf = 0) fits
       the four macros if each row is lifted one step per row behind the
       input, which keeps rows r to r-2 whole and the greens of r-3 and
       r-4, four lines of partly lifted values.
     - None in this release. The full transform changes the line window,
       the lifting, the latency by two row pairs and the frame end, which
       is a new design and layout. The choice between it and the in-line
       transform with two idle macros is left to the customer.
     - Closed in release 1.4 (row R14-1). The four lines of partly lifted
       values proposed here do not hold the precinct's other components
       while its luma waits two row pairs, and the design needs 126 bits
       per quad (row R14-7).
   * - R13-6
     - medium
     - ``u_lw2`` and ``u_lw3`` hold 300,204 um2 that stores nothing, 6.0
       points of the frozen core. Without them the block would fill 45.1%,
       outside the floorplan check's 1 point around 52%. The in-line
       window would also work with one line SRAM, since even-row writes
       and odd-row reads do not fall in the same cycle. The idle macros'
       clock pins count as ``core_clk`` sinks in the skew figure.
     - None in this release, as in R13-4. Their enables are tied low, so
       they draw no internal power in the kit's models and their inputs
       need no hold repair. One SRAM for the even row was not tried.
     - Closed in release 1.4 (row R14-1): every line SRAM is read and
       written in each pass.
   * - R13-7
     - high
     - A standard JPEG XS decoder cannot read the stream. CAP sets no
       capability bit although Cpih = 3, PIH gave the sensor size where
       the standard expects the quad grid, and the precinct header (Lprc,
       Q, R, FLAGS) and packets are the project's own, so a decoder reads
       FLAGS as the first band's coding mode.
     - PIH now gives the quad grid (Wf = WIDTH / 2, Hf = HEIGHT / 2). CAP
       and the precinct syntax stay as specified, and the specification
       says that a standard decoder cannot parse the precinct data. A
       standard CAP byte would make the picture header 125 bytes, which
       the 16-bit header units, BMAX and the clamp ranges do not allow
       without a wider change.
     - Model self-test and bench for PIH. The rest is open.
   * - R13-8
     - low
     - With AW and W valid and ``aw_open`` and ``w_open`` high at an
       edge, and ``axil_rst_n`` falling just after it, the ports show no
       handshake, yet the write is taken at the next edge, commits at the
       one after and holds until ``settings_clear`` acts, for at most one
       ``axil_clk`` cycle. A frame that starts then is accepted with the
       write's values.
     - None. The write takes effect whole, which the interface allows for
       an access in progress at a reset (interface, section Resets).
     - This review only.
   * - R13-9
     - medium
     - After FRAME_DONE moved into the RTL, the interface still gave
       ``xsenc`` as the RTL of release 1.1 with STATUS bit 8 reserved and
       ID ``0x58530100``, and the specification, integration notes and
       README described the frame-done levels as built.
     - The documents describe one level pair with FRAME_DONE and ID
       ``0x58530102``, and give the earlier releases' IDs and commits.
     - Document change, checked against the RTL.
   * - R13-10
     - medium
     - At CFA 2 (GBRG) and CFA 3 (BGGR) red lies in the odd row. The
       transform puts the even-row chroma sample, blue there, at the Cr
       site, and CRG registers R at the red sample. A decoder that reads
       Annex F as always sending the Cr site out as component 0 (R) and
       then places components by CRG swaps red and blue at these two
       phases. A decoder that takes each output component from the site
       that CRG names gets every sample back.
     - None yet. The two readings need the standard's text of Annex F,
       which is not at hand. CFA 0 and 1 give the same result under both.
     - Open. The model self-test decodes by site at all four phases.


Findings of release 1.4
-----------------------

Release 1.4 replaces the in-line transform by the standard's full extent.
Row R14-1 is the fault that it fixes. Rows R14-2 to R14-6 come from a
review of the change by a reviewer with no part in it, who read the
requirements, the plan and the change (RTL and model at a20475a and
ba2043b), and worked cases through it in simulations of the whole block
against the reference model. Rows R14-7 and R14-8 were found while the
change was built. Rows R14-4 and R14-5 describe faults that release 1.3
has too.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R14-1
     - high
     - Requirements 1 and 6 describe the full Star-Tetrix, whose steps read
       neighbours two lines away out of a window of four line SRAMs, and
       the in-line transform (Cf = 3) reads nothing outside the row pair.
       A lossless frame of WIDTH 64, HEIGHT 6, CFA 0, every sample 2048
       except row 1, column 0 at 2848, gave row pair 1 all zero
       components, where the standard's full transform gives Y(0) = -75,
       Y(1) = -24, Cr(0) = -200, D(0) = -206 and D(1) = 7.
     - The standard's full extent (Cf = 0) with CTS ``00 00``, over all
       four line SRAMs. The pass of each odd row gives the quads of the
       row pair two above, and trailing passes complete the frame
       (specification, sections Colour transform and Throughput and
       blanking).
     - Model self-test ``test_colour_transform_stream``: an independent
       Annex F decoder reads this frame with Cf = 0 back exactly, its
       component lines equal the standard's figures, and random lossless
       frames decode exactly at the four CFA phases (23 of its checks fail
       on the in-line transform). Bench run ``borders`` opens with the
       frame and compares it on the RTL.
   * - R14-2
     - medium
     - A frame of HEIGHT 2 (64 x 2, BUDGET 600) followed after 4,400
       cycles of blanking by a frame of 128 x 8, CFA 1, BUDGET 300 came
       out as 300 words with the second frame's picture header. Its only
       precinct leaves the trailing passes so late that the coder copies
       the frame settings after the next frame has loaded them, 5,162 to
       6,490 cycles after ``pix_fval`` falls.
     - The specification's minimum vertical blanking after a complete
       frame of HEIGHT 2 is 8,000 cycles. A guard in the RTL that skips a
       frame until the coder has taken precinct 0 of the one before was
       tried in the review's copy and works, but is not in this release.
     - Bench runs ``budget`` and ``borders`` code frames of HEIGHT 2 at
       8,400 cycles of blanking, and the vector generator checks every
       frame's blanking against its minimum. A blanking below the minimum
       is not tested.
   * - R14-3
     - low
     - With a last line of 2 samples at WIDTH 2,048, IN_FRAME fell 5,405
       cycles after ``pix_fval`` did, so a frame at the stated 4,410 cycles
       of blanking was skipped. The pad beats of the last line come before
       the trailing passes.
     - The specification adds ``(W - n) / 2`` cycles for a last line of
       ``n`` samples.
     - This review only.
   * - R14-4
     - medium
     - A short frame of WIDTH 64, HEIGHT 10 and 7 lines, with the odd rows
       43 cycles before the next even row, got its pad line 96 cycles after
       the pass before. The assertion of ``cg_gather`` on overlapping row
       pairs fired, and without assertions precinct 0 was lost. The pad
       line starts as soon as ``pix_fval`` falls, not a row-pair period
       after the odd row before.
     - Closed in release 1.5. The pad line waits for ``pix_in``'s pass
       timer, 2,200 cycles after the first beat of the odd row before, and
       the specification adds a short-frame blanking rule counted from the
       last odd row (row R15-1).
     - Bench run ``frame_size``: short frames that end on an even row with
       the odd rows early, in the middle and late in the period, at widths
       from 64 to 2,048.
   * - R14-5
     - low
     - Even rows every 2,200 cycles with two odd rows 86 cycles apart
       fired the same assertion and lost a precinct. The specification
       bounded only the time between even rows, while the units behind the
       colour transform see the spacing of the passes.
     - The specification requires the odd rows to start at least
       ``PMIN`` apart as well.
     - This review only. The bench's row timings (workload, ``borders``
       with odd rows at 1,026 and 1,170 cycles after the even row) keep
       both spacings.
   * - R14-6
     - low
     - A short frame of 1026 x 12 with 5 lines at BUDGET 991 owed one
       filler until 12,149 cycles after ``pix_fval`` fell, so a frame at
       11,003 cycles was skipped, although the short-frame figure gave
       9,323.
     - The specification says that its blanking figures assume no owed
       filler, whose time depends on the budget and the link.
     - Bench run ``frame_size``: a frame that starts while filler is owed
       is skipped.
   * - R14-7
     - medium
     - Requirement 1 asks for four single-port 512x48 SRAMs holding the
       four previous sensor lines. The full transform needs, per quad, the
       even row (24 bits), the raw samples of the row pair before (36), Cr
       of the two row pairs before (26), and Cb, the lifted ``Go`` and D
       of the row pair two back (40): 126 bits, where four 48-bit SRAMs
       give 96 at WIDTH 2,048. Requirement 6 names about 200 bits read per
       cycle; the line window reads 256 bits per two quads.
     - The line window uses all 64 bits of the kit's 512x64 macro, which
       the plan allows for partly lifted values, and holds three raw lines
       and the lifted fields (microarchitecture, section Memory
       organisation). The customer's acceptance is open.
     - Open.
   * - R14-8
     - low
     - The first synthesis of the full transform filled 53.65% of the
       frozen core, outside the floorplan check's 1 point around 52%, with
       10,109 flops.
     - The read path takes one cycle of transport straight into the word
       register at the lifting array, the state SRAMs are written from
       pipeline registers that hold two quads, and ``pix_in`` counts its
       trailing passes against the row pairs missing. 9,555 flops, 52.75%
       planned, with no function removed.
     - The floorplan stage's guard and the floorplan check (runs, Release
       1.4 run).


Findings of release 1.5
-----------------------

Release 1.5 holds the pad line of a short frame until a row-pair period
after the pass before it. The rows below were found by working cases
through the change in the specification and in simulations of the whole
block. No reviewer outside the change read it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R15-1
     - medium
     - A short frame of WIDTH 64 whose last odd row ends just before its
       last even row has its pad line up to 2,200 - W cycles after
       ``pix_fval`` falls, once the pad line waits. With four trailing
       passes the frame then ends up to about 10,980 cycles after the fall, so a
       frame at the earlier short-frame minimum of 8,842 cycles is skipped.
     - The specification adds a second rule: the next frame starts at
       least 11,010 + ``W/2`` cycles after the first sample of the short
       frame's last odd row.
     - Bench run ``frame_size``: short frames followed at exactly the
       minimum blanking, and the vector generator's check of every
       frame's blanking against both rules.
   * - R15-2
     - low
     - At the minimum blanking the first odd row of the next frame can
       follow the previous frame's last trailing pass by about ``W``
       cycles, less than ``PMIN``, and the block cannot delay a sensor row.
     - None needed. Passes 0 and 1 of a frame send no precinct, so the
       units behind the colour transform see the next precinct two
       row-pair periods after pass 0.
     - Bench run ``workload``, three frames of 1,920 x 20 at 4,410 cycles
       of blanking.


Findings of release 1.6
-----------------------

Release 1.6 runs the pass timer of ``pix_in`` out when a frame is
accepted. The rows below were found by working cases through the change in
the specification and in simulations of the whole block. No reviewer
outside the change read it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
   * - R16-1
     - high
     - A frame of one row (``W`` = 64, ``HEIGHT`` 6) 4,410 cycles after a
       complete frame has no odd row to restart the pass timer, so its pad
       line waits until 2,200 cycles after the frame before's last
       trailing pass. It ends about 2,110 cycles late, and the next frame,
       8,842 cycles after its fall, is skipped with
       ``STATUS.FRAME_SKIPPED``.
     - The pass timer is run out in the cycle in which an accepted frame
       begins, as at reset, so each frame's passes are timed from its own
       passes only. The pad line and the trailing passes are the only
       passes that wait for the timer.
     - Bench runs ``budget`` (the failing frames first, then frames of
       one row at width 64), ``borders`` (1,024) and ``fifo_drift``
       (2,048): frames of one row after complete frames at 4,410 to 7,000
       cycles of blanking, after ``HEIGHT`` 2 frames and after short
       frames, each followed at its least blanking.
   * - R16-2
     - low
     - The pad line of a frame of one row can start less than a row-pair
       period after the last trailing pass of the frame before.
     - None needed. It is the frame's pass 0, which sends no quads, and
       its trailing passes follow it at the row-pair period.
     - Bench runs ``budget``, ``borders`` and ``fifo_drift``, the frames of
       one row at 4,410 cycles of blanking.
