Potto-XSENC interface
=====================

This is what you see at the ports and registers of ``xsenc``. It is
written to be verified from: every outcome that a test can observe is
given here or in the specification, and where the order of two events is
free, that is said.

The block ships at two levels, ``xsenc`` and its pin revision
``xsenc_eco``, with the same ports and registers. Software tells the
releases apart by ``ID``, except releases 1.6, 1.5, 1.4 and 1.3, which
share it. The CTS marker of the picture header carries Cf = 0 (full
Star-Tetrix) in releases 1.6, 1.5 and 1.4 and Cf = 3 (in-line Star-Tetrix) in
release 1.3. Releases 1.6, 1.5 and 1.4 differ only in when the pad line
of a short frame starts (specification, section Trailing passes). After a
frame of one row, release 1.5 can skip a frame, with
``STATUS.FRAME_SKIPPED``, that releases 1.6 and 1.4 accept.

==========  ==========================================  =================  ==============
release     levels                                      STATUS bit 8       ID
==========  ==========================================  =================  ==============
1.6         ``xsenc``, ``xsenc_eco``                    ``FRAME_DONE``     ``0x58530102``
1.5         ``xsenc``, ``xsenc_eco``                    ``FRAME_DONE``     ``0x58530102``
1.4         ``xsenc``, ``xsenc_eco``                    ``FRAME_DONE``     ``0x58530102``
1.3         ``xsenc``, ``xsenc_eco``                    ``FRAME_DONE``     ``0x58530102``
1.2         ``xsenc_frame_done``,                       ``FRAME_DONE``     ``0x58530101``
            ``xsenc_eco_frame_done``
up to 1.2   ``xsenc``, ``xsenc_eco``                    reserved, reads 0  ``0x58530100``
==========  ==========================================  =================  ==============

This description is of release 1.6.


Ports
-----

=====================  ====  =====  ==========  ================================
port                   dir   width  clock       function
=====================  ====  =====  ==========  ================================
``core_clk``           in    1      --          core clock, 123.75 MHz
``core_rst_n``         in    1      async       core reset, active low
``pix_data``           in    24     core_clk    two samples, sample 0 in 11:0
``pix_lval``           in    1      core_clk    line valid
``pix_fval``           in    1      core_clk    frame valid
``axil_clk``           in    1      --          AXI4-Lite clock, ``core_clk`` / 2
``axil_rst_n``         in    1      async       AXI4-Lite reset, active low
``s_axil_awaddr``      in    12     axil_clk    write address
``s_axil_awvalid``     in    1      axil_clk
``s_axil_awready``     out   1      axil_clk
``s_axil_wdata``       in    32     axil_clk
``s_axil_wstrb``       in    4      axil_clk    byte strobes
``s_axil_wvalid``      in    1      axil_clk
``s_axil_wready``      out   1      axil_clk
``s_axil_bresp``       out   2      axil_clk
``s_axil_bvalid``      out   1      axil_clk
``s_axil_bready``      in    1      axil_clk
``s_axil_araddr``      in    12     axil_clk    read address
``s_axil_arvalid``     in    1      axil_clk
``s_axil_arready``     out   1      axil_clk
``s_axil_rdata``       out   32     axil_clk
``s_axil_rresp``       out   2      axil_clk
``s_axil_rvalid``      out   1      axil_clk
``s_axil_rready``      in    1      axil_clk
``irq``                out   1      axil_clk    interrupt, active high, level
``link_clk``           in    1      --          link clock, 125 MHz, asynchronous
``link_rst_n``         in    1      async       link reset, active low
``m_axis_tdata``       out   32     link_clk    codestream bytes
``m_axis_tvalid``      out   1      link_clk
``m_axis_tready``      in    1      link_clk
``m_axis_tlast``       out   1      link_clk    last word of a precinct segment
``test_mode``          in    1      static      0 in functional mode
``scan_en``            in    1      static      scan shift enable
``scan_in``            in    8      per chain   scan chain inputs
``scan_out``           out   8      per chain   scan chain outputs
=====================  ====  =====  ==========  ================================

In functional mode ``test_mode`` and ``scan_en`` must be 0. ``scan_in`` is
then ignored.

AXI4-Lite
---------

The slave serves one access at a time. ``awready`` and ``wready`` are
independent: the address and the data may arrive in either order or
together, and the write takes effect when both have been accepted. Then
``bvalid`` rises and no further write is accepted until ``bready`` has taken
the response. A read is accepted when no write is in progress, and
``rvalid`` rises two ``axil_clk`` cycles after ``arvalid`` is taken. When a
read and a write arrive in the same cycle, the write is served first, and
the read returns the value after the write.

Addresses are byte addresses; bits 1:0 are ignored. A write updates only
the bytes whose ``wstrb`` bit is set. An address that no register occupies
returns ``SLVERR`` (2) and reads 0, and a write to it changes nothing. Every
other access returns ``OKAY`` (0). A write to a read-only register returns
``OKAY`` and changes nothing.

Registers
---------

===========  ======  ====  ============================================  ==============
address      name    type  fields                                        reset
===========  ======  ====  ============================================  ==============
``0x000``    ID      RO    31:0 identifier                               ``0x58530102``
``0x004``    CTRL    RW    0 ENABLE                                      0
``0x008``    STATUS  W1C   sticky events, see below                      0
``0x00C``    IRQEN   RW    interrupt enables, same bits as STATUS        0
``0x010``    WIDTH   RW    11:0 line width in samples                    1920
``0x014``    HEIGHT  RW    11:0 frame height in lines                    1080
``0x018``    FORMAT  RW    1:0 CFA                                       0
``0x01C``    BUDGET  RW    9:0 precinct segment in words                 480
``0x020``    STATE   RO    see below                                     --
``0x024``    FRAMES  RO    15:0 frames accepted since core reset         0
``0x100``    BAND    RW    one register per band ``b`` at                see below
 + 4 b                     ``0x100 + 4 b``: 3:0 GAIN, 12:8 PRIO
===========  ======  ====  ============================================  ==============

Unused bits read 0 and ignore writes. Band ``b`` resets to GAIN 0 and PRIO
``b``.

Legal ranges and clamping
~~~~~~~~~~~~~~~~~~~~~~~~~

A written value outside its legal range is replaced by the nearest legal
value, and ``STATUS.CLAMPED`` is set. With byte strobes, the value that is
clamped is the register's old bytes merged with the written ones, and
CLAMPED is set when the clamp changes that value.

=========  ====================================  ==================================
field      legal values                          clamping
=========  ====================================  ==================================
WIDTH      even, 64 to 2,048                     to the range, then bit 0 cleared
HEIGHT     even, 2 to 4,094                      to the range, then bit 0 cleared
BUDGET     ``BMIN(64)`` = 36 to ``BMAX`` = 991   to the range
PRIO       0 to 23                               to 23
=========  ====================================  ==================================

WIDTH and HEIGHT take the 12 bits written, so a value of 4,095 is clamped
to 2,048 and 4,094. A write of a legal value never sets CLAMPED. The frame
settings check BUDGET against WIDTH when a frame is accepted (see the
specification, Budget).

STATUS bits
~~~~~~~~~~~

=====  =================  ======================================================
bit    name               set when
=====  =================  ======================================================
0      OVERRUN            the FIFO had no room for a precinct, rest of frame dropped
1      LONG_LINE          a line was cut to WIDTH
2      SHORT_LINE         a line was padded to WIDTH
3      LINE_DROPPED       a line started while the previous one was being padded
4      LONG_FRAME         lines after HEIGHT were dropped
5      SHORT_FRAME        a frame ended early and was completed with filler
6      FRAME_SKIPPED      a frame start was not accepted
7      NO_FIT             a precinct was coded at full truncation
8      FRAME_DONE         the coder has finished with an accepted frame
9      CLAMPED            a register write was clamped
10     BUDGET_RAISED      a frame's budget was raised to BMIN(WIDTH)
11     CLEAR_DONE         the histogram clear after core reset has finished
=====  =================  ======================================================

Writing 1 to a STATUS bit clears it. When an event sets a bit in the same
cycle as a write clears it, the bit stays set. ``irq`` is high while
``STATUS & IRQEN`` is not zero.

An event of the sample input happens a fixed number of ``core_clk`` cycles
after the cycle in which its cause is at the pins.

===========================  ==============================================  ======
event                        cause at the pins                               cycles
===========================  ==============================================  ======
LONG_LINE                    the first sample beyond ``WIDTH``               4
SHORT_LINE                   the first cycle without ``pix_lval`` in a       4
                             short line
LINE_DROPPED, LONG_FRAME     the first beat of the dropped line              4
SHORT_FRAME                  the fall of ``pix_fval``                        4
FRAME_SKIPPED                the rise of ``pix_fval``                        3
BUDGET_RAISED                the rise of ``pix_fval``                        7
===========================  ==============================================  ======

Events that happen in ``core_clk`` reach STATUS within four ``axil_clk``
cycles, and no event is lost.

Frame done
~~~~~~~~~~

``STATUS.FRAME_DONE`` is set once for each accepted frame, when the coder
finishes the frame's last precinct. That is the cycle in which the coder
leaves that precinct, whether it coded it, dropped it or coded it as
filler. The coder has then handed the precinct's last word, with ``EOC``,
to the packer, and up to the whole FIFO of the frame's words can still be
waiting for the stream. The last precinct of a complete frame leaves the
colour transform in the frame's second trailing pass, which starts 4,400
core cycles after the first sample of the frame's last line, or 2,200
after ``pix_fval`` falls if that is later (specification, section
Throughput and blanking). The last coded precinct of a short frame leaves
in its last trailing pass, timed as in Samples below. The coder finishes
the precinct within 4,400 core cycles after that pass starts, in about
3,500 at ``WIDTH`` 1,920. The event
reaches STATUS within four ``axil_clk`` cycles, as the other events do,
and raises ``irq`` while ``IRQEN`` bit 8 is set. Set wins over a clearing
write in the same cycle. The outcome for each kind of frame is below.

=============================  ===================================================
frame                          FRAME_DONE
=============================  ===================================================
normal                         set after precinct ``HEIGHT`` / 2 - 1
short (``SHORT_FRAME``)        set after the last filler precinct
long (``LONG_FRAME``)          set after precinct ``HEIGHT`` / 2 - 1; the dropped
                               lines add nothing
rest dropped on overrun        set, with ``OVERRUN``, when the coder reaches the
                               frame's last precinct; so is a frame whose rest is
                               dropped by ``link_rst_n``
start skipped                  never set, because no frame was accepted
``core_rst_n`` in the frame    the frame is abandoned and never sets it
``axil_rst_n`` in the frame    STATUS clears, the core finishes the frame, and the
                               bit is set unless the event reaches STATUS before
                               the register file leaves reset (see Resets)
=============================  ===================================================

``FRAMES`` counts the same frames, so after the stream has gone idle each
increment of ``FRAMES`` has been followed by one event, except for a frame
that a core reset abandoned.

STATE bits
~~~~~~~~~~

=====  ==========  ===========================================================
bit    name        meaning
=====  ==========  ===========================================================
0      IN_FRAME    an accepted frame is being received or completed (its
                   padding, its pad line and its trailing passes). A
                   skipped frame does not set it.
1      FILLER      filler precincts of a short frame are still owed
2      CLEARING    a histogram is being cleared, after core reset and after
                   the allocation of each precinct, which takes part of every
                   row-pair period while frames are coded
3      LINK_RESET  the output path is being cleared after a reset
=====  ==========  ===========================================================


Samples
-------

The samples and the frame size rules are given in the specification,
sections Samples and frames and Throughput and blanking. A rising edge of
``pix_fval`` starts a frame only while ``STATE.IN_FRAME`` is 0, besides
the other conditions of the specification's Frame acceptance, and a frame
that starts while it is 1 is skipped whole with ``STATUS.FRAME_SKIPPED``.
``IN_FRAME`` stays 1 after ``pix_fval`` falls until the frame's trailing
passes have been sent. A vertical blanking at least as long as the
specification's minimum therefore never skips a frame for this reason.

Precinct ``k`` is formed from sensor rows up to ``2k + 5``, so its segment
follows the odd row of row pair ``k + 2`` (sensor row ``2k + 5``). Its
quads leave the colour transform from 20 core cycles after the first
sample of that row is at the pins. At ``WIDTH`` 1,920 the coder starts the
segment about 1,930 core cycles after that sample (microarchitecture,
section Schedule of one precinct), and the segment leaves ``m_axis`` as
soon as the words ahead of it in the FIFO have been taken. The last two
precincts of a complete frame come from its trailing passes. These start
2,200 and 4,400 core cycles after the first sample of its last line, or,
if ``pix_fval`` falls later, at the fall and 2,200 cycles after it.

A short frame that ends on an even row is completed by its pad line, which
starts once ``pix_fval`` has fallen and the padding of that row is done,
but not before 2,200 core cycles after the first sample of the frame's
last odd row. Its trailing
passes follow the pad line 2,200 cycles apart, and ``IN_FRAME`` falls
after the last one. Its precincts therefore leave the colour transform
one pass per 2,200 cycles from the pad line on, whatever the place of
the odd rows in the row-pair period.


Stream
------

The stream is a sequence of precinct segments of exactly the frame's budget
in words, each closed by ``m_axis_tlast``. The codestream that they carry is
given in the specification, section Codestream. ``m_axis_tdata``,
``m_axis_tlast`` and ``m_axis_tvalid`` do not change while ``m_axis_tvalid``
is high and ``m_axis_tready`` is low.


Resets
------

Each reset pin is asserted asynchronously and released in its own clock.
The logic behind it enters reset as soon as the pin falls and leaves it at
the second rising edge of its clock after the pin rises. A reset clears
its own domain, with one exception. The output FIFO, its packet-end queue
and ``link_tx`` form one reset unit, so ``core_rst_n`` and ``link_rst_n``
each clear the pointers on both sides of the FIFO. Each side learns of the
other's reset through a synchronizer, and neither side runs again before
the other has stopped and cleared its own pointers.

No flop that a running domain samples is cleared asynchronously by another
domain's reset. The FIFO pointers are cleared in their own clock once the
far side has stopped reading them. The settings that the core copies return
to their reset values on an ``axil_clk`` edge, and the counters and status
flops that AXI4-Lite reads on the core side clear on a ``core_clk`` edge.

Minimum lengths
~~~~~~~~~~~~~~~

Every clock must run while a reset is asserted and after it is released.
Hold each reset for at least the cycles below. A shorter ``core_rst_n`` or
``link_rst_n`` can let the far side of the FIFO act on a stale view of the
near side and lose or repeat words.

================  ===============================================
reset             minimum assertion
================  ===============================================
``core_rst_n``    4 cycles of ``core_clk`` and 4 of ``link_clk``
``link_rst_n``    4 cycles of ``link_clk`` and 4 of ``core_clk``
``axil_rst_n``    4 cycles of ``axil_clk`` (8 of ``core_clk``)
all together      each for at least its own minimum
================  ===============================================

At power-up you must assert all three together, because the FIFO pointers
and the settings have no asynchronous reset.

``core_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

The pipeline, the frame settings, ``FRAMES`` and the core side of the FIFO
are cleared, and everything written to the FIFO but not yet sent is
dropped. The stream closes the packet that the reset cuts with a legal
beat, so a framer always sees whole packets.

==================  ==========================================================
port                behaviour
==================  ==========================================================
``pix_*``           Ignored during the reset. A frame that starts before
                    ``STATUS.CLEAR_DONE`` is set and ``STATE.LINK_RESET`` is 0
                    is skipped with ``STATUS.FRAME_SKIPPED``.
``m_axis_*``        A beat on the port when the reset reaches ``link_clk``
                    keeps its ``tdata`` and ``tlast`` until it is taken. If the
                    packet is still open after it, or if the port is idle
                    inside a packet, one more beat follows with ``tdata`` 0 and
                    ``tlast`` 1. After that ``m_axis_tvalid`` stays low until
                    the first segment of the next accepted frame.
``s_axil_*``        Served as usual. Settings, ``STATUS`` and ``IRQEN`` keep
                    their values. ``FRAMES`` reads 0 from the fourth
                    ``core_clk`` edge after the pin falls.
``irq``             Unchanged.
==================  ==========================================================

After the release the histograms are cleared (384 ``core_clk`` cycles), then
``STATUS.CLEAR_DONE`` is set. The output path runs again within 16 cycles of
each clock, and ``STATE.LINK_RESET`` falls. A ``pix_fval`` that is high
when the core leaves reset counts as a rising edge in the first cycle
after the release, and that frame is skipped with
``STATUS.FRAME_SKIPPED``.

``link_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

``link_tx`` and the link side of the FIFO are cleared. The coder drops
every precinct from the reset up to the first precinct 0 that it starts
after ``STATE.LINK_RESET`` has fallen, and sets no error bit for them. Its
output resumes with the picture header of that frame, so a frame accepted
before the reset is sent whole when its precinct 0 starts after that.
``STATUS.FRAME_DONE`` is still set when the coder reaches the dropped
frame's last precinct.

==================  ==========================================================
port                behaviour
==================  ==========================================================
``m_axis_*``        ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tdata``
                    are 0 from the moment the pin falls, and
                    ``m_axis_tready`` is ignored. The packet on the port is cut
                    without a closing beat, because the framer shares this
                    reset.
``pix_*``           A frame that starts while ``STATE.LINK_RESET`` is 1 is
                    skipped with ``STATUS.FRAME_SKIPPED``.
``s_axil_*``        Served as usual. ``STATE.LINK_RESET`` is 1 within six
                    ``core_clk`` cycles after the pin falls.
``irq``             Unchanged.
==================  ==========================================================

``STATE.LINK_RESET`` falls within 16 ``core_clk`` cycles after the pin
rises. In the first cycle after the release ``m_axis_tvalid`` is 0, and it
rises no earlier than the first segment of the next accepted frame.

``axil_rst_n`` alone
~~~~~~~~~~~~~~~~~~~~

The register file returns to its reset values. The core keeps running and
finishes the frame it is coding with the frame settings that it took at the
frame start. Because ``CTRL.ENABLE`` is then 0, the next frame is skipped
with ``STATUS.FRAME_SKIPPED`` until you enable the encoder again.

==================  ==========================================================
port                behaviour
==================  ==========================================================
``s_axil_*``        ``awready``, ``wready``, ``arready``, ``bvalid`` and
                    ``rvalid`` are 0 from the moment the pin falls. An access
                    in progress is abandoned without a response.
``irq``             0 from the moment the pin falls.
``m_axis_*``,       Unchanged.
``pix_*``
==================  ==========================================================

``STATUS`` and ``IRQEN`` clear at once. ``CTRL``, ``WIDTH``, ``HEIGHT``,
``FORMAT``, ``BUDGET`` and ``BAND`` take their reset values at the third
or fourth ``axil_clk`` edge after the pin falls. A write in progress when
the pin falls either takes effect whole, on one ``axil_clk`` edge before
then, or not at all, so a setting never holds a mix of old and written
bits. Which of the two happens cannot be told from the handshakes at the
ports. A write to ``STATUS`` or ``IRQEN`` in progress has no effect. Events
of the core during the reset are not recorded.

After the release the ready outputs stay 0 until the settings can be
written again. An access that is valid from the first cycle after the pin
rises is accepted at the sixth rising edge of ``axil_clk``, counted from
the first edge after the rise, and is served normally.

All resets together
~~~~~~~~~~~~~~~~~~~

Each domain behaves as above. The stream is cut without a closing beat,
``irq`` is 0, every register reads its reset value once the AXI4-Lite side
accepts accesses again, and the first frame is accepted only after
``STATUS.CLEAR_DONE`` is set and ``STATE.LINK_RESET`` is 0.
