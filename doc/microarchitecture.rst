Potto-XSENC microarchitecture
=============================

This is the design inside ``xsenc``: its units, the signals between them
and the schedule of one precinct. The specification defines the results,
and this document how the RTL reaches them. Every signal below is in
``core_clk`` unless a clock is named, and every unit runs on the
synchronized core reset ``core_reset_n``.


Units and files
---------------

===================  ====================================================
module               contents
===================  ====================================================
``xsenc``            top: ports, reset synchronizers, unit instances
``xsenc_pkg``        band geometry functions shared by the units
``pix_in``           input registers, line and frame tracking, padding
``line_window``      ``u_lw0`` to ``u_lw3``, pass schedule, quad columns
                     and stored fields
``star_tetrix``      the four lifting steps
``dwt53``            five-level 5/3 lifting of the four components
``cg_gather``        code groups, GCLI, bank writes, histogram increments
``precinct_buffer``  ``u_pb0`` to ``u_pb3`` in two banks
``band_histogram``   ``u_hist0``, ``u_hist1``, increment with forwarding,
                     clear
``rate_alloc``       ``N_CAND`` scorers, Q choice, refinement walk
``bp_coder``         headers, bitplane counts and data of each band,
                     filler precincts
``packer``           bit pointer and 64-bit accumulator
``out_fifo``         ``u_of0``, ``u_of1``, Gray pointers per bank,
                     packet-end queue, reset handshake
``link_tx``          AXI4-Stream output slice in ``link_clk``
``axil_regs``        AXI4-Lite slave, registers, frame settings
``sram_1p_512x64``,  SRAM wrappers; read data is registered at the macro
``sram_2p_512x16``,  pins, so data returns two cycles after the cycle in
``sram_2p_512x32``   which the address register is loaded
``sync_bit``         two-flop synchronizer
``reset_sync``       reset synchronizer (asserts asynchronously)
``clock_gate``       clock gate, open in scan shift
===================  ====================================================

Instance names of the SRAM wrappers in the hierarchy are ``u_lw0`` to
``u_lw3``, ``u_pb0`` to ``u_pb3``, ``u_hist0``, ``u_hist1``, ``u_of0`` and
``u_of1``, each with the macro as ``u_macro`` inside.


Band geometry
-------------

``xsenc_pkg`` gives ``band_groups(n, level_index)`` and
``band_offset(n, band)`` for a component line of ``n = WIDTH / 2``
samples. A code group of band ``b`` with index ``g`` has bank address
``band_offset(n, b) + g`` (0 to 1,023). Bank address ``a`` lies in SRAM
``a[0]`` of the bank (``u_pb0`` or ``u_pb2`` for even, ``u_pb1`` or
``u_pb3`` for odd) at word ``a[9:1]``. A word holds coefficients 0 to 3 of
the group in bits 15:0, 31:16, 47:32 and 63:48, in the sign and magnitude
format of the specification.


Frame settings and precinct descriptor
--------------------------------------

``axil_regs`` keeps a copy of every setting in ``core_clk``, the frame
settings, and loads it when ``pix_in`` pulses ``frame_accept``. Its budget
is already raised to ``BMIN(WIDTH)``. Every unit copies the frame settings
into its own registers when it starts precinct 0 of a frame. The minimum
vertical blanking keeps the frame settings unchanged until the last unit
has started precinct 0. That rule sets the minimum after a frame of
``HEIGHT`` 2, whose only precinct leaves the colour transform in the
second trailing pass and reaches ``bp_coder`` only after its allocation
(see `Schedule of one precinct`_).

=================  =====  ============================================
signal             width  meaning
=================  =====  ============================================
``fs_width``       12     WIDTH
``fs_height``      12     HEIGHT
``fs_cfa``         2      CFA
``fs_budget``      10     BUDGET after the raise
``fs_gain``        24x4   GAIN of each band
``fs_prio``        24x5   PRIO of each band
=================  =====  ============================================

Each precinct carries a descriptor from stage to stage:

=================  =====  ============================================
field              width  meaning
=================  =====  ============================================
``index``          11     precinct number in the frame, 0 to H/2 - 1
``last``           1      last precinct of the frame
=================  =====  ============================================

The bank and the histogram of precinct ``p`` are ``p[0]`` of a running
precinct count that starts at 0 after reset and never restarts with a
frame (``select`` below), so that two frames can follow each other without
a gap.


Interfaces between the units
----------------------------

``pix_in`` to ``line_window``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One beat per cycle, ``W / 2`` consecutive beats per line. Each odd row and
each trailing pass is one pass of the colour transform, and pass ``t`` is
the pass of row pair ``t``. The pass fields (``beat_index`` to
``beat_pad``) are loaded with the first beat of every line and held until
the next, and ``line_window`` takes them with the first odd beat.

===================  =====  ====================================================
signal               width  meaning
===================  =====  ====================================================
``beat_valid``       1      a beat
``beat_data``        24     two raw samples, pad beats ``0x800800``
``beat_odd``         1      the beat is on the odd row or in a trailing pass
``beat_first``       1      first beat of the line
``beat_last``        1      last beat of the line
``beat_index``       11     precinct index of the pass's output, ``t - 2``
``beat_emit``        1      the pass sends quads (``t`` of 2 or more)
``beat_top``         1      pass 0
``beat_second``      1      pass 1
``beat_bottom``      1      trailing pass ``P``, below the frame's last row pair
``beat_beyond``      1      trailing pass ``P + 1``, which sends the last
                            precinct
``beat_pad``         1      trailing pass before ``P`` in a short frame, whose
                            even row is taken as 2048
===================  =====  ====================================================

``pix_in`` also drives ``frame_accept`` (one pulse per accepted frame) and,
for a short frame, ``filler_valid`` with ``filler_first[10:0]``: the first
precinct index that is a filler, ``F + 2`` with ``F`` row pairs received,
or 0 when no row was received. ``filler_owed`` is high from then until
``bp_coder`` pulses ``filler_done``.

``star_tetrix`` to ``dwt53``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One quad per cycle, ``NQ`` consecutive quads per pass that sends quads,
16 cycles behind its odd beats. The pass of row pair ``t`` sends precinct
``t - 2``.

===================  =====  ============================================
signal               width  meaning
===================  =====  ============================================
``quad_valid``       1      a quad
``quad_first``       1      quad 0
``quad_last``        1      quad NQ - 1
``quad_y``           14     Y, component 0, signed
``quad_co``          13     Cb, component 1, signed
``quad_ce``          13     Cr, component 2, signed
``quad_d``           14     D, component 3, signed
``quad_index``       11     precinct index (valid with ``quad_first``)
``quad_frame_last``  1      last precinct of the frame, sent by the trailing
                            pass ``P + 1`` (with ``quad_first``)
===================  =====  ============================================

``cg_gather`` to ``rate_alloc``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``transform_done`` pulses once per precinct, when every group is in its
bank and every histogram increment has been written. With it come
``transform_select`` (bank and histogram), ``transform_index`` and
``transform_last``.

``band_histogram`` access
~~~~~~~~~~~~~~~~~~~~~~~~~

The histogram of ``select`` is filled by ``cg_gather`` through
``inc_valid`` and ``inc_bin[8:0]`` (``16 * b + g``), one increment per
cycle, and the other is open to ``rate_alloc``:

===================  =====  ============================================
signal               width  meaning
===================  =====  ============================================
``hist_select``      1      histogram that ``rate_alloc`` uses
``hist_read``        1      read request
``hist_read_bin``    9      bin
``hist_read_data``   16     count, two cycles after the request
``hist_write``       1      write request
``hist_write_bin``   9      bin
``hist_write_data``  16     value
``hist_clear``       1      pulse: clear ``hist_select`` (384 cycles)
``hist_busy``        1      a clear is running
``clear_done``       1      the clear after reset has finished
===================  =====  ============================================

``precinct_buffer`` read port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bank_read`` with ``bank_read_select`` and ``bank_read_address[9:0]`` (a)
returns groups ``a`` and ``a + 1`` on ``bank_read_group0[63:0]`` and
``bank_read_group1[63:0]`` two cycles later. ``cg_gather`` writes through
``bank_write``, ``bank_write_select``, ``bank_write_address[9:0]`` and
``bank_write_group[63:0]``, one group per cycle.

``rate_alloc`` to ``bp_coder``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``alloc_valid`` (held until ``alloc_ready``) with ``alloc_select``,
``alloc_index``, ``alloc_last``, ``alloc_q[3:0]``, ``alloc_r[4:0]`` and
``alloc_fallback``. A result is taken in the cycle in which both
``alloc_valid`` and ``alloc_ready`` are high. ``bp_coder``
pulses ``bank_free`` when it has read the last group of a bank, or when it
drops the precinct. It also counts the ``frame_accept`` pulses of
``pix_in``, to keep the fillers of a frame behind the precincts of the
frame before.

``bp_coder`` and ``packer``
~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================  =====  ============================================
signal                    width  meaning
========================  =====  ============================================
``pack_valid``            1      a beat
``pack_bits``             64     bits in stream order from bit 63, bits after
                                 the count ignored
``pack_count``            7      bits in the beat, 1 to 64
``pack_segment``          1      pulse one cycle or more before the first
                                 beat of a segment, never with a beat
``pack_segment_words``    10     words of the segment, with ``pack_segment``
========================  =====  ============================================

The packer takes a beat in every cycle, so there is no ready. The coder
pads every segment itself to exactly ``fs_budget`` words, so there is no
flush, and a segment never ends inside a word.

``packer`` to ``out_fifo``
~~~~~~~~~~~~~~~~~~~~~~~~~~

Words in stream order: word ``w`` goes to bank ``w[0]``, at most one word
per bank per cycle, through ``fifo_write_even``/``fifo_data_even[31:0]``
and ``fifo_write_odd``/``fifo_data_odd[31:0]``. Bytes are already in lane
order. Before the first word of a segment, ``fifo_segment`` pulses with
``fifo_segment_words[9:0]``, which enters the packet-end queue. It comes
at least one cycle before that word, in a cycle with no word write. While
``fifo_clearing`` is high the packer writes nothing, and it then restarts
with the even bank.
``out_fifo`` returns ``fifo_room[10:0]``, a count of free words that is
never too large, and ``fifo_clearing``, high while the output path is
cleared after a reset of either side.

``axil_regs`` events
~~~~~~~~~~~~~~~~~~~~

Each unit pulses one-cycle events in ``core_clk``:
``event_overrun``, ``event_long_line``, ``event_short_line``,
``event_line_dropped``, ``event_long_frame``, ``event_short_frame``,
``event_frame_skipped``, ``event_no_fit`` and ``event_frame_done``.
``bp_coder`` raises ``event_frame_done`` in the one cycle that its state
machine spends in ``FINISH`` for a precinct with ``last`` set, the same
condition that closes the frame in its count of open frames.
``axil_regs`` holds each event until an ``axil_clk`` edge has taken it.
State levels come from ``pix_in`` (``in_frame``, ``filler_owed``),
``band_histogram`` (``hist_busy``, ``clear_done``) and ``out_fifo``
(``fifo_clearing``).
``axil_regs`` gives ``cfg_enable`` live to ``pix_in``.


Sample input
------------

``pix_in`` registers ``pix_data``, ``pix_lval`` and ``pix_fval`` in flops
that have no logic in front of them, because the ECO revision tightens the
sample input delay and needs those paths bare. Two more register stages
follow before the sizing logic, and the beat register after it, so a beat
leaves ``pix_in`` four cycles after its samples were at the pins.

A frame is decided in the cycle in which the pin register first shows
``pix_fval`` high. ``frame_accept`` pulses in the next cycle, and
``axil_regs`` loads the frame settings on the edge that ends it. The
sample of that first cycle reaches the sizing logic in the cycle after
``frame_accept``, when the new ``fs_width`` and ``fs_height`` are already
loaded, so every line of the frame is sized with them, the first line
included, even when ``pix_lval`` rises together with ``pix_fval``. The
previous frame counts as complete when ``in_frame`` is low.

The sizing logic keeps a line count, a count of beats left in the line,
and a flag for padding. A line is taken when it starts while no beat is
being emitted and fewer than ``HEIGHT`` lines have been counted. Its
samples are copied one beat per cycle. After the ``W / 2``-th beat the
rest of the line is ignored, and if it ends earlier, pad beats
(``0x800800``) continue without a gap up to ``W / 2``. The line count
rises on the last beat of each line. When ``pix_fval`` falls with an odd
line count, a pad line follows once the padding of the last line is done
and the pass timer (see `Trailing passes`_) has run out.

Two lines may follow each other in the beat stream with no idle cycle, when
a sensor line starts in the cycle after the last pad beat of the one
before.

=======================  ===============================================================================
event                    pulses
=======================  ===============================================================================
``event_long_line``      on the first sample after the ``W / 2``-th beat of a line
``event_short_line``     when a line ends early and its padding starts
``event_line_dropped``   for each line that starts while a pad beat is still due
``event_long_frame``     for each line that starts after ``HEIGHT`` lines
``event_short_frame``    when ``pix_fval`` falls before ``HEIGHT`` lines, counting the line being padded
``event_frame_skipped``  for each rising edge of ``pix_fval`` that is not accepted
=======================  ===============================================================================

Trailing passes
~~~~~~~~~~~~~~~

The colour transform sends precinct ``t - 2`` in pass ``t``, so the
precincts of the last two row pairs received come out of passes that carry
no samples, and in a short frame so do the two after them. A pass timer
restarts with the first beat of every odd row, pad line and trailing pass,
and holds once it has counted 2,200 cycles. It leaves reset run out, and
it is run out again in the cycle in which an accepted frame begins
(``sample_start``), so a frame's passes are timed from its own passes
only. A frame of one row has no odd row, and its pad line then starts as
soon as ``pix_fval`` has fallen and row 0 is padded. The pad line waits for
the timer, since the sensor's last odd row can end just before its last
even row starts.
Once ``pix_fval`` has fallen and
every line of the frame has been sent, its pad line included, ``pix_in``
sends the trailing passes. Each is a line of ``W / 2`` pad beats marked odd,
and it starts when the timer has reached 2,200 cycles after the first beat
of the odd row or trailing pass before it. With ``F`` row pairs sent, passes
``F`` to ``min(F + 3, P + 1)`` run, up to four, so a complete frame takes
two. ``pix_in`` keeps the number ``m = P - F`` of row pairs missing and
counts the passes sent, so pass ``F + k`` is a pad pair while ``k < m``,
the bottom pass at ``k = m`` and the one beyond at ``k = m + 1``, and the
last of ``min(m + 2, 4)`` passes ends the frame. Their spacing keeps the
row-pair period that the units behind the lifting expect.

``in_frame`` is high from the accepted rising edge until the last beat of
the last trailing pass. At that beat, or as soon as the frame ends when no
line was taken, ``pix_in`` clears the line count. If ``F + 2`` (0 when no
line was taken) lies below ``P``, it then pulses ``filler_valid`` with
that index in ``filler_first`` and raises ``filler_owed``.


Line window and lifting
-----------------------

The colour transform reaches two row pairs down (specification, section
Reach), so the lifting of a row pair cannot finish while its odd row
arrives. ``line_window`` and ``star_tetrix`` therefore work in passes, one
per odd row or trailing pass. The pass of row pair ``m`` reads the even row
of ``m`` from ``u_lw0`` and the odd row from the beat stream, one quad per
cycle, together with the stored fields of row pairs ``m - 1`` and
``m - 2``. It runs the four steps of the specification as a pipeline that
advances every cycle, and each step completes the row pair that it can:

====  =================================  =====================================
step  result of the pass of ``m``        vertical neighbours read
====  =================================  =====================================
1     Cr of ``m``, Cb of ``m - 1``       raw greens of ``m - 1`` and ``m``
2     Ge and Go of ``m - 1``             chroma of ``m - 2``, ``m - 1``, ``m``
3     D of ``m - 1``                     Go of ``m - 2`` and ``m - 1``
4     Y of ``m - 2``                     D of ``m - 2`` and ``m - 1``
====  =================================  =====================================

The quads of the pass therefore carry precinct ``m - 2``. The pass writes
back what the next pass needs, so each state word is read and rewritten
once per pass.

Memory organisation
~~~~~~~~~~~~~~~~~~~

All four SRAMs are used over their full 64 bits. A word holds two quads,
quad ``2w`` in bits 31:0 and quad ``2w + 1`` in bits 63:32, and each quad
takes 126 of its 128 bits. The fields are named as the pass of row pair
``m`` reads them, and that pass writes each one for the pass after it.

=========  =====  ====================================================
SRAM       bits   field of each quad
=========  =====  ====================================================
``u_lw0``  23:0   even beat of ``m`` as received (two raw samples)
           31:24  bits 11:4 of the raw ``Co`` of ``m - 1``
``u_lw1``  11:0   raw ``Go`` of ``m - 1``
           23:12  raw ``Ge`` of ``m - 1``
           27:24  bits 3:0 of the raw ``Co`` of ``m - 1``
           29:28  bits 1:0 of Cr of ``m - 2``
           31:30  zero
``u_lw2``  12:0   Cr of ``m - 1`` (step 1)
           25:13  Cb of ``m - 2``
           31:26  bits 7:2 of Cr of ``m - 2``
``u_lw3``  12:0   ``Go`` of ``m - 2`` after step 2
           26:13  D of ``m - 2``
           31:27  bits 12:8 of Cr of ``m - 2``
=========  =====  ====================================================

``u_lw0`` is written twice per row pair, with the write mask that
``sram_1p_512x64`` passes to the macro's ``A_BM``. The even row writes the
even beats, one word per two beats, with mask ``0x00FFFFFF`` in each quad.
The pass writes the ``Co`` bits of its own odd row with mask ``0xFF000000``
in the cycle after it reads the word, so neither write overwrites the
other's fields. ``u_lw1`` to ``u_lw3`` are written whole by the pass, and
``precinct_buffer`` ties the mask of its SRAMs to all ones.

126 bits per quad is the least state that this schedule needs: the even
row (24 bits), the raw ``Ge``, ``Go`` and ``Co`` of the row pair before
(36), Cr of the two row pairs before (26), and Cb, the lifted ``Go`` and D
of the row pair two back (40). At ``W`` = 2,048 the 1,024 quads need 63
bits in each word of four 512-word SRAMs, so an organisation in 48-bit
words cannot hold them. The kit has no single-port 512x48 macro, and the
line window uses all 64 bits of the 512x64. The fields of Cr of ``m - 2``
are split over the bits that the other fields leave free.

Access schedule
~~~~~~~~~~~~~~~

A read issued in cycle ``c`` loads the address register in front of the
macro on the edge that ends ``c``. The word is taken by the wrapper's
capture flop at the macro pins and gets one full cycle of transport to a
word register at the lifting array, where it is in cycle ``c + 4``. The
pass writes an SRAM in the cycle after each read, so the capture flop
holds a word for one cycle only. The word register loads once per word
and keeps it for both of its quads.

A write issued in cycle ``c`` writes in cycle ``c + 1`` the word that
registers hold in that cycle. ``u_lw0``'s even row and ``Co`` bits have a
write data register of their own. The words of ``u_lw1`` to ``u_lw3`` are
taken straight from registers of the pipeline that hold quad ``2w + 1``
and quad ``2w`` in the write cycle: the line window's carry registers of
the raw fields, and the window registers of ``star_tetrix``, which hold
each quad and the one before it. No further write data register is
needed.

Each state SRAM is read in the cycle in which its first field is needed
and written when its last field is ready. Its reads and writes fall in
cycles of opposite parity, one word per two quads, so each SRAM takes one
access per cycle during the pass and its single port suffices. With the
odd beat of quad ``2w`` at the ``line_window`` input in cycle 0 and the
column register holding a quad ``T`` = 5 cycles after its beat:

=========  ===========  ============  ====================================
SRAM       read issued  write issued  fields used and written
=========  ===========  ============  ====================================
``u_lw0``  0            1             even row at ``T``, ``Co`` bits of
                                      both quads from their beats
``u_lw1``  1            10            used at ``T``, written at ``T + 5``
                                      of quad ``2w + 1``
``u_lw2``  4            9             used at ``T + 3``, written at
                                      ``T + 4`` of quad ``2w + 1``
``u_lw3``  7            14            used at ``T + 6`` and ``T + 8``,
                                      written at ``T + 9`` of quad
                                      ``2w + 1``
=========  ===========  ============  ====================================

When a line ends on quad ``2w`` with no second quad in its word, each write
comes at the same cycle, with the fields of quad ``2w`` in the low half.

Frame edges
~~~~~~~~~~~

The first pass of a frame (row pair 0) reads none of the state SRAMs and
takes their fields and the ``Co`` bits of ``u_lw0`` as zero, and
``star_tetrix`` takes the row pair above from the current one. Nothing is
therefore read before it has been written in the same frame, so the random
contents after power-up or scan shift never reach a quad. The pass flags
select the mirrors of the specification at the top and bottom rows, and
the padding of a short frame:

==================  =================  =============================================
pass                flag               effect
==================  =================  =============================================
0                   ``column_top``     state fields taken as zero, raw ``Go`` of
                                       ``m - 1`` is that of ``m``
1                   ``column_second``  Cb and lifted ``Go`` of ``m - 2`` are those
                                       of ``m - 1`` from the same pass
``F`` to ``P - 1``  ``beat_pad``       even row taken as ``0x800800`` instead of
                                       read
``P``               ``column_bottom``  raw ``Ge`` and Cr of ``m`` are those of
                                       ``m - 1``
``P + 1``           ``column_beyond``  D of ``m - 1`` is that of ``m - 2``
==================  =================  =============================================

Lifting pipeline
~~~~~~~~~~~~~~~~

Each step reads its horizontal neighbours at quad offsets -1, 0 and +1 of
the values that the step before produced. Every step therefore opens a
window of three registers on each of its input streams (the quad at the
centre, the one before, and the incoming one as the quad after) and
computes the quad at the centre. The neighbour selects of each window are
decoded in the cycle before from ``column_shift`` and the first and last
flags. At quad 0 the select takes the centre in place of quad -1, and at
quad ``NQ - 1`` in place of quad ``NQ``, which is the whole-sample
symmetric line end. Every step forms a four-term sum:

====  ================  =====================  ====================================
step  sample            left and right         up and down, or diagonals
====  ================  =====================  ====================================
1     Ce of ``m``       raw Ge of ``m``        raw Go of ``m - 1`` and ``m``
1     Co of ``m - 1``   raw Go of ``m - 1``    raw Ge of ``m - 1`` and ``m``
2     Ge of ``m - 1``   Cr of ``m - 1``        Cb of ``m - 2`` and ``m - 1``
2     Go of ``m - 1``   Cb of ``m - 1``        Cr of ``m - 1`` and ``m``
3     Ge of ``m - 1``   none                   two Go of ``m - 2``, two of ``m - 1``
4     Go of ``m - 2``   none                   two D of ``m - 2``, two of ``m - 1``
====  ================  =====================  ====================================

Cycles are counted from the column register, which holds quad ``j`` in
cycle ``T = t0 + j + 5``, with the odd beat of quad ``j`` at the
``line_window`` input in cycle ``t0 + j``.

=========  =====================  ==============================================
cycle      registers              contents
=========  =====================  ==============================================
T          column                 raw ``Ge``, ``Ce``, ``Go``, ``Co`` of ``m``,
                                  raw ``Ge``, ``Go``, ``Co`` of ``m - 1`` from
                                  ``u_lw1`` and ``u_lw0``
T + 1      raw window             ``Ge`` of ``m`` and ``Go`` of ``m - 1`` at the
                                  centre, selects
T + 2      predict                four-term sums for step 1
T + 3      chroma                 Cr of ``m``, Cb of ``m - 1``, and Cr of
                                  ``m - 1`` and Cb of ``m - 2`` from ``u_lw2``
T + 4      chroma window          Cb of ``m - 1`` and Cr of ``m - 1`` at the
                                  centre
T + 5      update                 four-term sums for step 2
T + 6      green                  ``Ge`` and ``Go`` of ``m - 1`` after step 2,
                                  ``Go`` of ``m - 2`` from ``u_lw3``
T + 7      green window           ``Go`` of ``m - 1`` and of ``m - 2`` at the
                                  centre
T + 8      difference             D of ``m - 1`` (step 3), D of ``m - 2`` from
                                  ``u_lw3``
T + 9      luma window            D of ``m - 1`` and of ``m - 2`` at the centre
T + 10     luma                   four-term sum for step 4, Cr of ``m - 2``
                                  assembled
T + 11     quad                   Y, Cb, Cr and D of ``m - 2``
=========  =====================  ==============================================

A stage holds at most a four-term sum, or in the difference stage a
four-term sum and the subtraction behind it, so no more than three adders
in series behind its multiplexers. The quads of a pass leave in ``NQ``
consecutive cycles, 16 cycles behind the odd beats (20 behind the pins).
``quad_index`` and ``quad_frame_last`` come from ``column_index`` and
``column_beyond``, which are loaded with the first odd beat and stay
unchanged until the next pass, at least ``NQ`` cycles after the last odd
beat, so they are valid through the quads of the pass. The CFA phase
(``column_shift``) and the other pass flags are held the same way.

``line_window`` to ``star_tetrix``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stored fields come from the SRAMs with the quad that uses them, and
the lifted fields go back with the quad that produced them. Every field is
signed, and the raw samples have 2048 removed.

=======================  =====  =======  ==========================================
signal                   width  cycle    meaning
=======================  =====  =======  ==========================================
``column_valid``         1      T        a quad of the pass, ``NQ`` consecutive
                                         cycles
``column_first``         1      T        quad 0
``column_last``          1      T        quad ``NQ - 1``
``column_shift``         1      held     ``s`` of the specification
``column_index``         11     held     precinct index of the pass's output
``column_emit``          1      held     the pass sends quads
``column_top``           1      held     pass 0
``column_second``        1      held     pass 1
``column_bottom``        1      held     trailing pass ``P``
``column_beyond``        1      held     trailing pass ``P + 1``, the last
                                         precinct
``column_ge``,           12     T        raw samples of ``m``
``column_ce``,
``column_go``,
``column_co``
``column_prior_ge``,     12     T        raw samples of ``m - 1``
``column_prior_go``,
``column_prior_co``
``stored_prior_cr``      13     T + 3    Cr of ``m - 1``
``stored_cb``            13     T + 3    Cb of ``m - 2``
``stored_go``            13     T + 6    ``Go`` of ``m - 2`` after step 2
``stored_d``             14     T + 8    D of ``m - 2``
``stored_cr``            13     T + 10   Cr of ``m - 2``
``lift_cr_pair``         26     T + 4    Cr of ``m`` of the quad (25:13) and
                                         the one before (12:0), to ``u_lw2``
``lift_cb_pair``         26     T + 4    Cb of ``m - 1``, the same two quads,
                                         to ``u_lw2``
``lift_prior_cr_pair``   26     T + 4    Cr of ``m - 1``, the same two quads,
                                         to be stored as Cr of ``m - 2``
``lift_go``              13     T + 8    ``Go`` of ``m - 1`` after step 2, to
                                         ``u_lw3`` through two registers
``lift_d_pair``          28     T + 9    D of ``m - 1`` of the quad (27:14) and
                                         the one before (13:0), to ``u_lw3``
=======================  =====  =======  ==========================================


Wavelet, code groups and histogram
----------------------------------

``dwt53`` (``u_dwt``) takes the quad stream and hands the coefficients of
the four components (Y, Cb, Cr and D, in lanes 0 to 3) to ``cg_gather``.
``cg_gather`` turns them into code groups, writes each group into the bank
of the precinct and sends one histogram increment per group to
``band_histogram``. All three work on one row pair at a time.

Wavelet slots
~~~~~~~~~~~~~

``dwt53`` has one lifting datapath per component for its five levels, and
one control that all four lanes follow in step. A 5-bit slot counter gives
every cycle to one level, by the lowest set bit of the count,
so level ``k`` computes once every ``2^k`` cycles and the five levels never
meet:

===============  =======================  ==============================
slot             work                     band level on the output
===============  =======================  ==============================
odd              level 1                  5 (H1)
2 mod 4          level 2                  4 (H2)
4 mod 8          level 3                  3 (H3)
8 mod 16         level 4                  2 (H4)
16               level 5                  1 (H5)
0                output of the held L5    0 (L5)
===============  =======================  ==============================

The counter is set to 2 in the cycle after quad 0 (``quad_first``), which
puts the even sample ``x[2i + 2]`` of every level in place exactly in that
level's slot. With quad 0 in cycle ``t0``, level ``k`` computes
``d[0]`` in cycle ``t0 + 2``, ``t0 + 9``, ``t0 + 19``, ``t0 + 39`` and
``t0 + 79`` for ``k`` = 1 to 5, and then every ``2^k`` cycles. A
coefficient is on the output in the cycle after its computation.

A level keeps three samples and its last high band coefficient. Level 1
takes ``x[2i + 2]`` straight from the quad input and holds the two quads
before it in a free-running delay line. The other levels shift their three
samples on every slot of the level above, whether a low band value came or
not, so the samples past the right border (which never arrive) keep the
others in place. The datapath has two stages. The first computes
``d[i]`` (two adders behind the level multiplexer), the second ``s[i]``
(two adders), and ``s[i]`` is shifted into the next level at the end of
the second stage. Level 5 puts ``s[i]`` into a hold register, which the
next slot 0 sends out. The three samples of levels 2 to 5 load only when
they shift, so each of these levels clocks them in all four lanes through
one clock gate.

Every sample, coefficient and low band value is held in 16 bits signed,
because the specification keeps every value of every level below 23,200.
Only the sums inside the two stages are wider. Assertions check that each
result fits in 16 bits before it is kept, since a value that did not fit
would wrap silently.

The border follows the specification exactly. The first computation of a
line uses ``d[0]`` for ``d[-1]``. When a line has an even length ``n``, the
slot after ``x[n - 1]`` computes ``d[n/2 - 1]`` with ``x[n - 2]`` in place
of ``x[n]``. When ``n`` is odd, the slot after the last pair computes only
``s[(n - 1)/2]``, with the held ``d`` taken twice, and sends no high band
coefficient. Lengths from 2 upwards work at every level.

=====================  =====  ==========================================
signal                 width  meaning
=====================  =====  ==========================================
``coefficient_valid``  1      a coefficient in this cycle
``coefficient``        4x16   the coefficient of each lane, signed
``coefficient_level``  3      band level of this cycle's slot, 0 (L5) to
                              5 (H1), in every cycle
``coefficient_last``   1      last coefficient of the band
=====================  =====  ==========================================

These outputs come from the second-stage registers and the L5 hold
register through one multiplexer. Coefficients leave each band in index
order, so the wavelet sends no index and ``cg_gather`` counts the
positions itself. ``quad_co`` and ``quad_ce`` are sign-extended to 14 bits
at the input of lanes 1 and 2.

Code groups
~~~~~~~~~~~

``cg_gather`` registers the four coefficients of a cycle as sign and
magnitude. The magnitude keeps its low 15 bits without saturation, because
the component ranges of the colour transform keep every magnitude below
about 23,100 (the linear worst case, at H5). An assertion checks that the
upper bits are zero.

Each band level turns the four components' coefficients, which arrive
together, into groups of one component, which leave one per step. The
level steps in its own slots only. Component ``c`` runs through a shift
register of ``3 + c`` coefficients, so that the four groups of one
position in the band become complete in four consecutive steps. The step
in which position 3 arrives writes component 0 (from the incoming
coefficient and its three predecessors), and the next three steps write
components 1 to 3 from the ends of their registers while the next group
enters. A level therefore writes exactly one group per slot, and since one
level owns each cycle, the bank and the histogram see one group per cycle
at most, with no queue. The six levels hold 108 coefficients of 16 bits
in all. The 18 registers of a level load only when the level steps, so
each level clocks them through its own clock gate.

After the last coefficient of a band, the level keeps stepping in its own
slots with zeros, which completes the last group with zeros and pushes it
out. That takes at most six slots, 192 cycles at level 5.

The leaving group ``g`` of component ``c`` and band level ``l`` is written
to bank address ``band_offset(n, 4l + c) + g``, computed as
``base(l) + c * NG(l) + g`` from a table that ``cg_gather`` builds from
``fs_width`` when quad 0 of precinct 0 arrives. The table settles within
seven cycles, and the first group leaves 10 cycles after quad 0. The GCLI
is the bit length of the OR of the four magnitudes, and the increment goes
to bin ``16 * (4l + c) + GCLI``.

=====================  =====  ==========================================
signal                 width  meaning
=====================  =====  ==========================================
``inc_valid``          1      one increment, with ``bank_write``
``inc_select``         1      histogram to increment (the precinct's
                              ``select``)
``inc_bin``            9      bin
=====================  =====  ==========================================

``transform_done`` pulses when all six band levels have pushed out their
last group, at least three cycles after the last ``inc_valid``, so that the
last increment is in its SRAM. ``select`` toggles with it.

Row pairs do not overlap
~~~~~~~~~~~~~~~~~~~~~~~~

``transform_done`` comes at most 300 cycles after the last quad (288 was
the largest in a sweep of 44 widths in the unit tests, 231 at ``W`` =
1,920). The next ``quad_first`` must come after it, and both ``dwt53``
and ``cg_gather`` assert this. The specification's row-pair period of at
least 2,200 cycles guarantees it when the odd rows follow each other at
that period too, and the pad line and the trailing passes keep the same
2,200 cycles after the frame's pass before them. The pad line of a frame of
one row can follow the last pass of the frame before by less, but it is
the frame's pass 0, which sends no quads. A quad stream lasts at most 1,024 cycles, which leaves
at least 1,176 cycles between the last quad of one pass and the first of
the next. The quad stream itself has no gaps, which ``dwt53`` also
asserts. A core reset leaves all three units idle, and the next
``quad_first`` starts a new precinct.

Histogram increments
~~~~~~~~~~~~~~~~~~~~

``band_histogram`` holds ``u_hist0`` and ``u_hist1``, written through
port A and read through port B, both on ``core_clk``. An increment in
cycle ``t`` reads its bin from the histogram ``inc_select`` in cycle
``t`` and writes the count plus one in cycle ``t + 2``, when the count is
in the wrapper's read register. A read in cycle ``t`` misses the writes of
cycles ``t`` and ``t + 1``, so those two are forwarded:

====================================  ==================================
increment of the same bin before      count taken from
====================================  ==================================
one cycle                             the write of cycle ``t + 1``
two cycles                            the write of cycle ``t``
three or more cycles                  the SRAM
====================================  ==================================

A match compares the histogram select and the bin. The newer write wins
when both match.

``rate_alloc`` has the other histogram through the ``hist_*`` signals. A
read returns ``hist_read_data`` two cycles after ``hist_read``, and a
write lands at the end of its cycle. ``hist_clear`` clears the histogram
that ``hist_select`` names in the pulse's cycle, one bin per cycle for 384
cycles, while ``hist_busy`` is high. After core reset both histograms are
cleared together in the same way, ``hist_busy`` is high for those 384
cycles, and ``clear_done`` rises and stays high. Assertions check that the
histogram being incremented is never read, written or cleared by
``rate_alloc`` in the same cycle, and that no clear is requested while one
is running.

Precinct buffer
~~~~~~~~~~~~~~~

``precinct_buffer`` decodes ``bank_write`` to ``u_pb0`` to ``u_pb3`` by
``bank_write_select`` and ``bank_write_address[0]``. A read of ``a`` reads
word ``a[9:1] + a[0]`` of the even SRAM and word ``a[9:1]`` of the odd one
of the bank, and two cycles later returns them in address order. A read
of 1,023 returns an undefined ``bank_read_group1``. The schedule never
writes and reads one bank in the same cycle, and an assertion checks it.
The address and enable multiplexers in front of the SRAMs are the only
logic between the unit registers and the macro pins.


Allocation, coding and packing
------------------------------

The back end turns the histogram and the bank of one precinct into one
segment. ``rate_alloc`` chooses ``Q`` and ``R`` from the histogram alone,
``bp_coder`` reads the bank twice per band and forms the beats of the
segment, and ``packer`` turns the beats into words for the two FIFO banks.
Each unit works on one precinct at a time.

Rate allocation
~~~~~~~~~~~~~~~

``rate_alloc`` starts on ``transform_done`` and latches the descriptor and
``transform_select``, which it drives back as ``hist_select`` and
``alloc_select``. At precinct 0 it copies ``fs_budget``, ``fs_gain`` and
``fs_prio``. The header bytes of the segment follow from the index and the
last flag, and give the available bits ``A`` of the specification.

A pass requests the 384 bins in consecutive cycles, band by band and
within a band from GCLI 15 down to 0. Each count is registered when it
returns and goes to every scorer. Scorer ``k`` holds the candidate
``Q = pass * N_CAND + k`` and keeps two sums: the count times
``g - T + 1`` over the bins above its truncation ``T``, and the plain count
over the others. Every cost above ``T`` is ``5 * (g - T + 1)``, so the
score is the second sum plus five times the first. Only the low 8 bits of
a bin are read, since no band has more than 128 groups.

Two multipliers serve every scorer. Where ``Q`` exceeds the gain of the
band, ``T = Q - GAIN`` and the product is the count times
``g + GAIN + 1`` less the count times ``Q``. Otherwise ``T = 0`` and it is
the count times ``g + 1``. Two 8 by 5 bit multipliers form these two
products for all scorers, each scorer forms its own count times ``Q``
from shifts, and it subtracts and accumulates in the next stage. A bin therefore takes
three register stages after the count: the flags of each scorer, the
products, and the sums.

The first pass also forms ``C[b][g]`` as a running sum over the band and
writes it into the bin that was just read, two cycles after the count
returned. A bin is never read again in that pass, so the two ports do not
meet. At ``N_CAND`` = 8 the second pass reads these sums and takes each
count as the difference from the sum of the bin above.

After each pass the scores are formed and compared with ``A`` one
candidate per cycle, smallest ``Q`` first, and the first that fits ends
the search. When none fits after the last pass, ``alloc_q`` is 15,
``alloc_r`` is 0 and ``alloc_fallback`` is set, and the walk is skipped.

The walk starts from the score of the chosen ``Q`` and steps ``R`` from 0
to 23. In each step it takes every band whose priority equals ``R``, the
lowest band first, so duplicate priorities enter together. For each band
it reads ``C[b][t]`` and ``C[b][t + 1]`` with ``t = max(Q - GAIN[b], 0)``
and adds ``9 * C[b][t] - 4 * C[b][t + 1]``. A read of ``C[b][16]``, and
both reads at ``t = 0``, are not issued and count as 0. At the end of the
step the size is compared with ``A``, and ``alloc_r`` counts the steps
that fit before the first that does not. The size never falls with ``R``,
so the reads of later steps are issued anyway and their results ignored.

Then ``alloc_valid`` rises and ``hist_clear`` pulses once. ``hist_select``
is held until the next ``transform_done``, so the clear runs on the
histogram just scored. ``transform_done`` must not come while a result
waits for ``alloc_ready``, and the schedule below ensures that it does
not.

Bitplane coding
~~~~~~~~~~~~~~~

``bp_coder`` takes the result on ``alloc_valid`` with ``alloc_ready``, or
starts a filler precinct (see `Fillers and dropped precincts`_). At
precinct 0 it copies every frame setting and forms Lcod by multiplying
the budget by the height, one bit of the height per cycle. It then checks
the FIFO room, pulses ``pack_segment`` and sends, in order:

=================  ========================================================
beats              content
=================  ========================================================
62 of 16 bits      picture header, precinct 0 only
3 of 16 bits       slice header, at every multiple of 8
3 of 16 bits       precinct header
band data          counts pass and data pass of each band, see below
zero beats         padding up to ``8 * Lprc`` bits, 64 bits per beat
1 of 16 bits       EOC (``FF11``), last precinct only
=================  ========================================================

Every header beat comes from one table of 69 units of 16 bits, filled
from the settings copy and the precinct. The WGT units take the gain and
priority of their band through the multiplexer that serves the
truncation, so the table adds no multiplexer of its own for them.

The colour transform markers take units 49 to 61. CTS (units 49 to 51) is
constant: ``FF18``, ``0004`` and ``0000`` (Cf = 0, e1 = e2 = 0). CRG
(units 52 to 61) is ``FF19`` and ``0012``, then Xc and Yc of R, of the
even-row green, of the odd-row green and of B. Each of these is ``0000`` or
``8000``, decoded from the CFA of the settings copy with
``s = CFA[1] xor CFA[0]``. R lies in the odd row when ``CFA[1]`` is set
(CFA 2 and 3), and B in the odd row otherwise.

======  ========================  ==========================================
unit    field                     ``8000`` when
======  ========================  ==========================================
54, 55  Xc, Yc of R               ``s xor CFA[1]``, ``CFA[1]``
56, 57  Xc, Yc of even-row green  ``not s``, never
58, 59  Xc, Yc of odd-row green   ``s``, always
60, 61  Xc, Yc of B               ``not (s xor CFA[1])``, ``not CFA[1]``
======  ========================  ==========================================

Bands are stored in order, so each band starts in the bank where the
previous one ended. For each band a setup cycle takes ``NG[b]`` from
``band_groups`` and ``T[b]`` from the copied gain and priority, and two
passes then read the band as pairs at ``base + 2j``. The read data is
registered in the group stage together with the GCLI of both groups,
which is taken straight from ``bank_read_group0`` and
``bank_read_group1``. The OR and priority logic of the GCLI therefore
sits on the wire from the capture flops along ``u_pb0`` to ``u_pb3`` to
the courtyard, and that path must be read in the first placed timing. In
the counts pass the group stage forms the unary
codes of both groups in one beat of at most 32 bits. In the data pass it
forms the signs and planes ``g - 1`` down to ``T`` of every group with
``m > 0``, and sends both groups in one beat when they take at most 64
bits. Bits after the first ``pack_count`` are left as they are, because
the packer masks them.

A pair of more than 64 bits needs two beats. The counts pass marks each
such pair in a 64-bit register (the largest band has 64 pairs), and in the
data pass the sequencer leaves one idle read cycle after every marked
pair. The group stage keeps the pair for its second beat in that idle
cycle, so no read data has to wait in a buffer. The data pass does not
request pair ``j`` before the counts pass has marked it, which delays only
bands of fewer than four pairs. ``bank_free`` pulses with the last read
of band 23, before the padding.

The coder counts the band bits as the beats leave, and the padding is
``8 * Lprc`` less that count. Every segment therefore ends on a word
boundary with exactly ``fs_budget`` words. ``event_no_fit`` pulses when a
precinct with ``alloc_fallback`` passes its room check, so a dropped
precinct never sets NO_FIT.

Fillers and dropped precincts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``bp_coder`` keeps the index that it expects next, 0 after the last
precinct of a frame, and counts the frames that are open: one more on
every ``frame_accept``, one less when the last precinct of a frame is
done. ``filler_valid`` is a one-cycle pulse, and ``filler_first`` is
latched with it. For a short frame with ``F`` row pairs received it is
``F + 2``, because precincts ``F`` and ``F + 1`` are still coded, and 0
when no row was received. A filler is started when exactly one frame is open and
the expected index equals the next filler index. The first condition
keeps the fillers of a new frame behind the last precinct of the frame
before, even when both have index 0. A filler needs no bank read. Its
band data is ``8 * Lprc`` zero bits, because every group of a filler
costs one zero bit and the rest is padding. It waits at the room check
until ``fifo_room`` holds its budget. After the filler with index
``HEIGHT / 2 - 1``, which carries EOC, ``filler_done`` pulses.

A precinct is dropped for one of two causes:

=========================  =====================  ==========================
cause                      effect                 ends
=========================  =====================  ==========================
``fifo_room`` below the    ``event_overrun``,     at the next precinct 0
budget at the room check   this precinct and the
of a precinct that is not  rest of the frame,
a filler                   fillers included
``fifo_clearing`` high in  no beat and no         at the first precinct 0
any cycle                  ``pack_segment``       that starts with
                                                  ``fifo_clearing`` low
=========================  =====================  ==========================

A dropped precinct still pulses ``bank_free`` and takes ``alloc_ready``,
without reading its bank. When ``fifo_clearing`` rises in the middle of a
precinct, the coder reads the bank to the end with its beats suppressed,
so the bank schedule does not change.

Packing
~~~~~~~

``packer`` holds up to 63 bits and a 6-bit fill count. Each cycle the beat,
masked to ``pack_count`` bits, is shifted behind the held bits into a
128-bit window. At 64 bits or more two words leave, at 32 one word, and
the rest is held. The fill update is one 7-bit addition, so the bit
pointer closes in one cycle. At most 63 bits are held and at most 64
arrive, so two words per cycle always suffice and the packer never stalls
the coder. The first word of a cycle goes to the bank of the running word
parity, and each word leaves with its bytes swapped so that stream byte 0
is on lane 0. The words of a beat are written in the cycle after it, and
``fifo_segment`` follows ``pack_segment`` by one cycle.

The held bits are zero behind the fill count, because the window ORs them
in. Reset and ``fifo_clearing`` clear them and the fill, and restart the
parity at the even bank. No word and no ``fifo_segment`` leaves while
``fifo_clearing`` is high.

Cycle budget
~~~~~~~~~~~~

The allocation takes ``16 / N_CAND`` passes of 391 cycles, a search of
``N_CAND + 2`` cycles after each, and a walk of at most 102 cycles. The
coder needs up to 85 cycles of control and headers (at precinct 0), 24
setup cycles and one read per pair in each pass (1,024 at ``W`` = 2,048).
Second beats and padding beats take together at most about 480 cycles
more, because every second beat belongs to a pair of at least 65 bits,
every padding beat but the last carries 64 bits, and the band data and
padding of a segment hold at most 31,712 bits.

=============================================  ==========  ==========
step (cycles)                                  bound       measured
=============================================  ==========  ==========
``transform_done`` to ``alloc_valid``, 16      513         512
``transform_done`` to ``alloc_valid``, 8       905         905
``alloc_ready`` to ``bank_free``               1,650       1,256
``alloc_ready`` to the last beat               1,650       1,465
=============================================  ==========  ==========

The measured figures come from simulations of the three units against the
reference model, with random content at widths up to 2,048 and budgets up
to 991 words. The longest segment
was a lossless precinct at ``W`` = 2,048 with every group at GCLI 1, which
is 1,024 pairs of 16 data bits followed by 335 padding beats. At
``N_CAND`` = 8 the bank reads of a precinct whose ``transform_done`` comes
at cycle 1,020 end by about 3,550, before the bank is written again at
4,426.

The coder must also finish a segment well before the next room check.
At a budget of 991 words the check passes only when at most 33 words of
the previous segment are still in the FIFO. Padding leaves the packer at
two words per cycle and the link takes about one, so a segment that
ended at cycle 1,950 of the period would still hold about 330 words at
the next check, and a good precinct would be dropped. This is why a pair
of two short groups goes out in one beat, although it costs a second
shifter.


Synchronizers
-------------

``reset_sync`` releases its reset two ``clk`` edges after ``reset_in_n``
rises, through two flops that ``reset_in_n`` clears asynchronously, so
the reset is asserted at once and released in the domain's own clock.
When ``test_mode`` is high, ``reset_out_n`` follows ``reset_in_n``
directly, so the tester controls every reset during scan shift.
``sync_bit`` is two flops without reset, the first driving only the
second.


Clock gates
-----------

The kit has no flop with an enable, so a register that loads only on an
enable costs a multiplexer beside each flop. Wide groups of registers that
share one enable are therefore clocked through ``clock_gate``, which wraps
the kit's integrated clock gate ``sg13g2_slgcp_1``. Its test enable is
driven from ``test_mode``, so every gate is open in scan shift and every
flop behind it shifts. All gates are in ``core_clk``.

=========================================  ========  ================================
gate                                       flops     enable
=========================================  ========  ================================
``u_cg_gather.g_level[l].u_level_gate``    288 each  band level ``l`` steps (6 gates)
``u_dwt.g_shift[l].u_shift_gate``          192 each  wavelet level ``l + 1`` shifts
                                                     (4 gates)
``u_axil_regs.u_settings_gate``            242       ``frame_accept``
``u_rate_alloc.u_settings_gate``           226       ``transform_done`` of precinct 0
``u_bp_coder.u_settings_gate``             252       ``LOAD`` state of precinct 0
``u_bp_coder.u_group_gate``                149       the group stage takes a pair
=========================================  ========  ================================

A gate latches its enable while the clock is low, so the enable has the
same setup to the rising edge as a flop in front of the gate. The clock
tree must balance every gated branch against the free sinks of
``core_clk``, with the gate's own insertion delay counted, so that the
flops behind a gate see no more skew than the rest of the domain. No
other register is gated.


Output path and registers
-------------------------

FIFO banks and pointers
~~~~~~~~~~~~~~~~~~~~~~~

``out_fifo`` counts words from its last clear. Word ``w`` is kept in bank
``w[0]`` (``u_of0`` or ``u_of1``) at address ``w[9:1]``. Port A of each
macro is written in ``core_clk`` and port B is read in ``link_clk``.

The write side keeps a 10-bit pointer per bank and a registered Gray copy
of it. Each bank takes at most one word per cycle, so each Gray pointer
moves at most one step per cycle even when both banks are written
together. The read side keeps one 11-bit read index ``r``, reads bank
``r[0]`` at address ``r[9:1]``, and registers a Gray pointer per bank, of
which only the one in the bank just read moves. Every Gray pointer reaches
the other clock through one ``sync_bit`` per bit. A bank holds a word for
the reader when the synchronized write pointer differs from the read
pointer of that bank.

The packet-end queue has 32 entries of 11 bits in ``core_clk`` flops, with
a 6-bit Gray pointer each way. On ``fifo_segment`` the core adds
``fifo_segment_words`` to its count of announced words and enters that
count less one, the index of the segment's last word. The link side moves
the head entry into a register before the segment's first word is read and
raises ``tlast`` on the word whose index equals it. Because a segment holds
at least ``BMIN(64)`` = 36 words, at most 28 segments fit in the FIFO.

``fifo_room`` is registered and equals ``1024 - (announced - read)``. The
announced count includes a segment from the cycle after its
``fifo_segment``, before any of its words are written. The read count is
``2 * odd + 1`` if the synchronized even pointer is one ahead of the odd
one, else ``2 * odd``, which never exceeds the words really read, however
the two pointers are skewed. ``fifo_room`` is 0 while ``fifo_clearing`` is
high and while the queue is full.

The producer must keep these rules:

* A word is written only after the ``fifo_segment`` of its segment, and
  only words announced against ``fifo_room`` are written.
* While ``fifo_clearing`` is high the FIFO ignores writes and segments,
  ``packer`` drops its output and restarts at the even bank, and
  ``bp_coder`` drops the rest of the frame.
* After a clear, ``out_fifo`` also drops words until the next
  ``fifo_segment``, so a cut segment never shifts the word count.

Link side
~~~~~~~~~

``out_fifo`` fetches word ``r`` when its bank holds it, the segment end is
known, and the beats held in ``link_tx`` plus the reads in flight leave one
of four places free. The macro's read data is captured at its pins by the
wrapper, so a word reaches ``link_tx`` two ``link_clk`` cycles after its
fetch, with no logic between DOUT and the capture flop. At full rate one
word is fetched per cycle.

``link_tx`` holds the beat on the port in the flops that drive
``m_axis_tdata``, ``m_axis_tlast`` and ``m_axis_tvalid`` and keeps up to
three more words in a buffer. The port flops feed the pins with nothing
but the buffer that layout places, which the ECO revision relies on.

=================  =====  ==================================================
signal             width  meaning (``link_clk``)
=================  =====  ==================================================
``word_valid``     1      a fetched word arrives
``word_data``      32     the word
``word_last``      1      it ends its segment
``beat_count``     3      beats held in ``link_tx``, an owed pad included
``link_hold``      1      the link side of the FIFO is not running
=================  =====  ==================================================

Reset handshake
~~~~~~~~~~~~~~~

Each side of the FIFO has a two-bit state ``{stop, echo}``, which the other
side reads through two ``sync_bit`` instances. The side's own reset puts
it in hold with nothing seen. It never clears its pointers while the other
side runs, and it runs again only after the other side has cleared.

=======  ==================  ===============================================
state    meaning             next
=======  ==================  ===============================================
``00``   running             ``10`` when the other side shows stop
``10``   hold, not yet seen  ``11`` when the other side shows stop or echo,
                             from the second edge after the side's own
                             reset; the pointers and the queue are cleared
                             then
``11``   hold, cleared        ``01`` when the other side shows echo
``01``   released            ``00`` when the other side no longer shows stop
=======  ==================  ===============================================

Only ``00`` samples the other side's pointers. A side never clears during
its own reset, because the other side may still be acting on a view older
than the reset, for example leaving ``01`` on a stop that has just risen
again. The core side drives
``fifo_clearing`` in every other state. When ``link_hold`` rises while the
link side is out of reset, ``link_tx`` empties its buffer, keeps the beat
on the port until it is taken and owes one zero beat with ``tlast`` if the
packet is still open after that beat. The minimum reset lengths of the
interface description give the far side time to show stop before the
near side leaves its reset, so neither side acts on a state that the other
has already left.

Pointer proof
~~~~~~~~~~~~~

``tests/formal/out_fifo.sby`` proves, for each bank, that no word is written
over before the link side has read it and that the link side never reads a
word before it is written. Each step of the proof is a rising edge of
``core_clk``, of ``link_clk`` or of both, so the two clocks take any phase
and any ratio. Each reset pin is asserted at any edge and released only
after its minimum length in cycles of both clocks, and the producer keeps
the rules above.

Every ``sync_bit`` may resolve late, so its first stage can take the value
that the bit had before the last edge of either clock. This stands for a
bit sampled while it changes. It relies on the 8.0 ns limit on the crossings,
which is no longer than either clock period, so only a change at the last
edge can still be settling. A pointer that moves by more than one Gray step
at an edge can therefore show the far side a value that was never written,
and the proof fails on it.

The SRAM holds no data in the proof. The segment ends, the packet-end queue
(``segment_known`` and ``queue_full``) and the reads in flight are left
free, because no pointer property depends on them, and ``beat_count`` is
any value up to 5. The properties therefore hold for any behaviour of the
queue. The queue's own entries and deadlock freedom are not covered.

==========  ==================  ===================  ==========================
task        size                engine               result
==========  ==================  ===================  ==========================
``writes``  ``ADDRESS_BITS=1``  abc pdr, unbounded   proved in 279 s
``reads``   ``ADDRESS_BITS=1``  abc pdr, unbounded   proved in 459 s
``cover``   ``ADDRESS_BITS=2``  smtbmc z3, 40 steps  full FIFO, full queue, a
                                                     segment end and a fourth
                                                     word reached in 119 s
``bmc``     full size           abc bmc3, 30 steps   no failure, 60 s
==========  ==================  ===================  ==========================

The times are those of the run record Output FIFO pointer proof, with one
core for each task. The unbounded proof uses 2-word banks, which stand for
the full size because the pointer logic has the same form at every width.
The pointers, their Gray codes and both conversions are built bit by bit
from ``ADDRESS_BITS``, and every comparison is a difference modulo the
pointer range, bounded by the bank size. With 4-word banks the two proof
tasks did not finish within 30 minutes and at full size not within 15
minutes, so the full-size design is checked for 30 steps only.

You run the four tasks with ``make fifo-proof``, two at a time, in 8 to 10
minutes. The target fails unless every task reports PASS, so a failed,
undecided or timed-out task fails it. Each task stops at 840 s and the
whole run at 900 s. ``make fifo-proof-fault`` plants a fault in a copy of
``out_fifo.sv`` under ``build/formal/fault``, in which both bank pointers
cross in binary instead of Gray code. That copy works as long as no bit
resolves late. The target passes only when both proof tasks fail on it
with a counterexample, which they do within 40 s.

Registers
~~~~~~~~~

``axil_regs`` raises ``awready``, ``wready`` or ``arready`` the cycle after
it sees the valid, so a write and a read that arrive together are told
apart before either is taken. A write commits in the cycle after both its
address and data are taken, and read data is registered two ``axil_clk``
cycles after the address.

The settings flops in ``axil_clk`` have no asynchronous reset.
``u_sync_axil_reset``, a ``sync_bit`` on ``axil_reset_n``, drives
``settings_clear``, which returns them to their reset values on an
``axil_clk`` edge and holds the ready outputs low until it falls. The core
therefore never samples a setting while it changes. In
the same way, the core-side flops that ``axil_clk`` reads (event
stretchers, ``FRAMES`` and the ``STATE`` levels) clear on a ``sync_bit``
copy of ``core_reset_n``, and each of their inputs passes one plain flop
first, because the other units clear theirs at once.

The write enable comes from four flops that also clear on
``settings_clear`` and have no asynchronous reset. ``aw_open`` and
``w_open`` are high for one cycle, the cycle after their valid is seen
while no other access is in progress. ``s_axil_awready`` and
``s_axil_wready`` are separate flops with the same next value as
``aw_open`` and ``w_open``, cleared at once by ``axil_reset_n``. The address
and data registers load when ``aw_open`` or ``w_open`` meets its valid, and
so do ``aw_taken`` and ``w_taken``, which hold until the commit
(``aw_taken & w_taken``). Because the pin clears none of them at once, it
cannot cut a load enable inside the setup window of the address, the data
or a setting, and a write commits whole on an ``axil_clk`` edge or not at
all. The ready outputs still fall as soon as the pin does.

Each event pulse is held for two ``core_clk`` cycles, so exactly one
``axil_clk`` edge takes it into ``STATUS``. ``STATUS.CLEAR_DONE`` is set on
the rising edge of ``clear_done``.

The frame settings are loaded on ``frame_accept``. The raise to
``BMIN(WIDTH)`` takes four more cycles: ``band_groups`` of the six levels,
their sum, then ``(4 * sum + 1135) >> 5``, which equals ``BMIN``, and the
comparison, after which ``fs_budget`` is final and
``event_budget_raised`` pulses. Units copy ``fs_budget`` at precinct 0,
long after that.


Schedule of one precinct
------------------------

The quads of precinct ``k`` come out in the pass of row pair ``k + 2``.
Cycles count from the first beat of that pass's odd row at the
``line_window`` input, for ``W = 1,920`` (960 quads) in a 2,200-cycle
row-pair period. The same bank is written again by precinct ``k + 2``,
whose first group leaves ``cg_gather`` 10 cycles after its first quad.

===========================  ===========  ==================================
step                         cycles       unit
===========================  ===========  ==================================
quads out of the lifting     16 to 975    ``star_tetrix``
last coefficient in bank     about 1,020  ``dwt53``, ``cg_gather``
scoring and refinement       1,020 to     ``rate_alloc``
                             1,925
histogram clear              to 2,310     ``band_histogram``
coding and packing           1,925 to     ``bp_coder``, ``packer``
                             at most
                             3,575
bank written again           4,426        ``cg_gather``
===========================  ===========  ==================================

Every stage must finish its precinct inside one 2,200-cycle period.
