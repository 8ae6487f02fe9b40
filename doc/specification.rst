Potto-XSENC specification
=========================

Potto-XSENC is the JPEG XS encoder of the camera head chip. It takes Bayer
raw video from the sensor lane receivers, two 12-bit samples per core cycle,
and sends a JPEG XS codestream to the link framer as 32-bit AXI4-Stream.
The control processor sets it up over AXI4-Lite. The block is one flat,
hardened macro in IHP SG13G2 with 12 SRAM macros.

This document defines what the encoder computes, bit for bit, and when. The
reference model implements it and is the arbiter wherever a test and the
RTL disagree with each other. Ports and registers are in the interface
description, floorplan and clocking in the implementation guide and the
chip-level view in the integration notes.

The standard cited throughout is ISO/IEC 21122-1 (JPEG XS, core coding
system, second edition). Its text is not part of this project. Where this
document says that a step follows the standard, the structure of the step is
the standard's and the exact bit layout is the one given here. The colour
transform, its markers and the picture header's sizes follow the standard.
The precinct headers and packets are this project's own (section
Codestream), and CAP sets no capability bit, so a standard decoder cannot
parse the precinct data. A stream has not been checked against a
third-party JPEG XS decoder.


Data flow
---------

A precinct is one line of each of the four components, made from one pair
of sensor lines (an even row and the odd row below it). One precinct is
coded for every row pair of a frame, so a frame of ``H`` lines has
``H / 2`` precincts.

========================  ================================================
step                      unit
========================  ================================================
input, frame size         ``pix_in``
line storage              ``line_window`` (``u_lw0`` to ``u_lw3``)
colour transform          ``star_tetrix``
wavelet                   ``dwt53``, one lane per component
code groups, GCLI         ``cg_gather``
coefficient storage       ``precinct_buffer`` (``u_pb0`` to ``u_pb3``)
GCLI histogram            ``band_histogram`` (``u_hist0``, ``u_hist1``)
quantization choice       ``rate_alloc``
entropy coding            ``bp_coder``
bit packing               ``packer``
output FIFO, stream port  ``out_fifo`` (``u_of0``, ``u_of1``), ``link_tx``
settings, status          ``axil_regs``
========================  ================================================


Samples and frames
------------------

Sample format
~~~~~~~~~~~~~

Each core cycle with ``pix_lval`` high carries two samples of one sensor
row, ``pix_data[11:0]`` at an even column and ``pix_data[23:12]`` at the
column to its right. Samples are unsigned 12-bit values. The encoder first
subtracts 2048, and every later step works on the signed result ``x``.

A frame starts when ``pix_fval`` rises. A line is one run of cycles with
``pix_lval`` high while ``pix_fval`` is high. ``pix_lval`` outside
``pix_fval`` is ignored.

Frame acceptance
~~~~~~~~~~~~~~~~

A rising edge of ``pix_fval`` starts a coded frame only when all of the
following hold. Otherwise the whole frame, up to the next rising edge of
``pix_fval``, is skipped and ``STATUS.FRAME_SKIPPED`` is set.

* ``CTRL.ENABLE`` is 1.
* The histogram clear after ``core_rst_n`` (see `Resets`_) has finished.
* No filler precinct of the previous frame is still owed.
* The output path is not being cleared after a reset of the other domain.
* The previous frame is complete, with the padding of its last line, its
  pad line and its trailing passes sent (see `Throughput and blanking`_).
  Only a vertical blanking shorter than the minimum can break this.

The decision uses ``CTRL.ENABLE`` as it stands after the ``core_clk`` edge
that first samples ``pix_fval`` high. When a frame is accepted, the core
takes a copy of every setting (the frame settings) two ``core_clk`` edges
after that one. The copy holds every write whose ``bvalid`` rose before the
copy edge, and the whole frame is coded with it, whatever is written later.

Frame size enforcement
~~~~~~~~~~~~~~~~~~~~~~

Every coded frame has exactly ``WIDTH`` samples per line and ``HEIGHT``
lines, whatever the sensor delivers.

* A line longer than ``WIDTH`` samples is cut, and ``STATUS.LONG_LINE`` is
  set. The extra samples are dropped.
* A line shorter than ``WIDTH`` is padded up to ``WIDTH`` with the raw value
  2048, and ``STATUS.SHORT_LINE`` is set. The pad samples follow the last
  real sample at two per cycle. A line that starts while padding is still
  going on, that is, less than ``WIDTH / 2`` cycles after the first sample
  of the line being padded, is dropped whole, without counting as a line,
  and ``STATUS.LINE_DROPPED`` is set. Such a line never sets
  ``STATUS.LONG_FRAME``.
* Lines after the ``HEIGHT``-th are dropped, and ``STATUS.LONG_FRAME`` is
  set.
* If ``pix_fval`` falls after fewer than ``HEIGHT`` lines, the frame is
  completed with rows of 2048, and ``STATUS.SHORT_FRAME`` is set. If an
  even row has been received without its odd row, one pad line (all
  samples 2048) completes that row pair. With ``F`` row pairs received,
  that one included, the precincts up to ``F + 1`` are coded from the
  completed frame, because precincts ``F`` and ``F + 1`` still carry the
  reach of the received rows (see `Reach`_). Every precinct from ``F + 2``
  on is a filler precinct (see `Filler precincts`_). When no row was
  received, every precinct of the frame is a filler.

A line of ``W`` samples enters the pipeline as ``W / 2`` consecutive beats,
one per cycle.


Colour transform
----------------

The colour transform is the standard's Star-Tetrix transform (ISO/IEC
21122-1, Annex F) over the full vertical extent of the frame, which the
colour transform marker signals with Cf = 0. The chroma weights of the
green update are 1/8 (e1 = e2 = 0). The transform is reversible and works
on the Bayer mosaic in place.

Quads and positions
~~~~~~~~~~~~~~~~~~~

Row pair ``m`` is sensor rows ``2m`` (even) and ``2m + 1`` (odd), and a
frame has ``P = H / 2`` row pairs. Quad ``j`` of a row pair covers columns
``2j`` and ``2j + 1``, so a row pair has ``NQ = W / 2`` quads. Each quad
holds four samples:

* ``Ge``: the green sample of the even row,
* ``Ce``: the other sample of the even row (red or blue),
* ``Go``: the green sample of the odd row,
* ``Co``: the other sample of the odd row.

``FORMAT.CFA`` gives the colour at the quad's top-left position:

====  =======  ==================  ===================
CFA   pattern  even row, col 0/1   odd row, col 0/1
====  =======  ==================  ===================
0     RGGB     Ce (R), Ge          Go, Co (B)
1     GRBG     Ge, Ce (R)          Co (B), Go
2     GBRG     Ge, Ce (B)          Co (R), Go
3     BGGR     Ce (B), Ge          Go, Co (R)
====  =======  ==================  ===================

``Ce`` always lies above ``Go``, and ``Ge`` above ``Co``. Let ``s = 0`` for
CFA 0 and 3 (even row starts with ``Ce``) and ``s = 1`` for CFA 1 and 2. In
the standard's terms ``s`` is the CFA pattern type Ct, luma (Y) sits at
``Go``, the green difference (D) at ``Ge``, Cr at ``Ce`` and Cb at ``Co``.

Neighbours
~~~~~~~~~~

Each step reads the four nearest neighbours of a sample (left, right, up,
down) or its four diagonal neighbours. In quad terms, for quad ``j`` of row
pair ``m``:

=============  =================================  ===============================
sample         left and right                     up and down
=============  =================================  ===============================
``Ce(m, j)``   ``Ge(m, j-1+s)``, ``Ge(m, j+s)``   ``Go(m-1, j)``, ``Go(m, j)``
``Co(m, j)``   ``Go(m, j-s)``, ``Go(m, j+1-s)``   ``Ge(m, j)``, ``Ge(m+1, j)``
``Ge(m, j)``   ``Ce(m, j-s)``, ``Ce(m, j+1-s)``   ``Co(m-1, j)``, ``Co(m, j)``
``Go(m, j)``   ``Co(m, j-1+s)``, ``Co(m, j+s)``   ``Ce(m, j)``, ``Ce(m+1, j)``
=============  =================================  ===============================

=============  ==============================================================
sample         diagonal neighbours
=============  ==============================================================
``Ge(m, j)``   ``Go(m-1, j-s)``, ``Go(m-1, j+1-s)``, ``Go(m, j-s)``,
               ``Go(m, j+1-s)``
``Go(m, j)``   ``Ge(m, j-1+s)``, ``Ge(m, j+s)``, ``Ge(m+1, j-1+s)``,
               ``Ge(m+1, j+s)``
=============  ==============================================================

All four edges of the frame are whole-sample symmetric. Row -1 reads row
1, row ``H`` reads row ``H - 2``, column -1 reads column 1 and column
``W`` reads column ``W - 2``. In quad terms a quad index of -1 reads quad
0, and ``NQ`` reads quad ``NQ - 1``. At the top, a neighbour in row pair
-1 is the same sample of row pair 0 (``Go(-1, j)`` is ``Go(0, j)`` and
``Co(-1, j)`` is ``Co(0, j)``), because the row above row 0 is row 1. At
the bottom, a neighbour in row pair ``P`` is the same sample of row pair
``P - 1`` (``Ge(P, j)`` is ``Ge(P-1, j)`` and ``Ce(P, j)`` is
``Ce(P-1, j)``), because the row below row ``H - 1`` is row ``H - 2``.
The mirror holds at every step, so a mirrored neighbour always carries the
present value of the sample that it stands for.

Steps
~~~~~

All divisions below are floor divisions (arithmetic shift right). Each step
uses the values that the previous steps left, in the whole frame.

1. Chroma prediction. ``Ce = Ce - (sum of its four nearest neighbours) / 4``
   and ``Co = Co - (sum of its four nearest neighbours) / 4``. The
   neighbours are raw greens.
2. Green update. ``Ge = Ge + (sum of its four nearest neighbours) / 8`` and
   ``Go = Go + (sum of its four nearest neighbours) / 8``. The neighbours are
   chroma values after step 1.
3. Green difference. ``Ge = Ge - (sum of its four diagonal neighbours) / 4``.
   The neighbours are ``Go`` after step 2.
4. Luma update. ``Go = Go + (sum of its four diagonal neighbours) / 8``. The
   neighbours are ``Ge`` after step 3.

The four components of a quad are then, in the standard's order:

=========  ==========  ===============  ========================
component  name        value            range
=========  ==========  ===============  ========================
0          Y           ``Go`` (step 4)  -8191 to 8189 (14 bits)
1          Cb          ``Co`` (step 1)  -4095 to 4095 (13 bits)
2          Cr          ``Ce`` (step 1)  -4095 to 4095 (13 bits)
3          D           ``Ge`` (step 3)  -8190 to 8190 (14 bits)
=========  ==========  ===============  ========================

Reach
~~~~~

Because the steps cascade, the components of row pair ``m`` depend on
sensor rows ``2m - 3`` to ``2m + 5``, read at their mirror beyond the
frame's edges. Precinct ``m`` can therefore be formed only once the odd
row of row pair ``m + 2`` has arrived (see `Throughput and blanking`_).
In the other direction, the rows of a row pair depend on the components of
the row pair above and of the two below. A decoder must therefore invert
the whole frame, not each precinct on its own.

For example, take a frame of ``WIDTH`` 64 and ``HEIGHT`` 6 at CFA 0 in
which every sample is 2048 except row 1, column 0 (``Go(0, 0)``), which is
2848. Its components are zero except these, given by quad index:

========  ========================  ===========  ===========  ==================
row pair  Y                         Cb           Cr           D
========  ========================  ===========  ===========  ==================
0         517 (0), -102 (1), 2 (2)  -200 (0)     -400 (0)     -425 (0), 13 (1)
1         -75 (0), -24 (1)          none         -200 (0)     -206 (0), 7 (1)
2         3 (0), 1 (1)              none         none         7 (0)
========  ========================  ===========  ===========  ==================


Wavelet
-------

Each component line of ``N = W / 2`` samples (32 to 1,024) gets five levels
of the reversible 5/3 lifting transform, horizontally only. Level ``k``
transforms the low band of level ``k - 1`` (level 1 transforms the component
line). For an input ``x[0 .. n-1]``:

* high band, ``n // 2`` coefficients:
  ``d[i] = x[2i+1] - (x[2i] + x[2i+2]) // 2``
* low band, ``(n + 1) // 2`` coefficients:
  ``s[i] = x[2i] + (d[i-1] + d[i] + 2) // 4``

with whole-sample symmetric extension: ``x[n] = x[n-2]``, ``d[-1] = d[0]``,
and ``d[i] = d[n//2 - 1]`` for ``i >= n // 2``. Arithmetic is exact. The
largest sum of absolute weights that any value of any level gives its
component samples is 2.82, so with 14-bit components every magnitude stays
below 23,200 and 16 bits signed hold every value.

Bands
~~~~~

Each component has six bands, and the precinct has 24. The band index ``b``
gives the coding order:

``b = 4 * level_index + component``, where level index 0 is the low band of
level 5 (L5), 1 is H5, 2 is H4, 3 is H3, 4 is H2 and 5 is H1.

At ``W = 1,920`` the band lengths are 30 (L5), 30 (H5), 60, 120, 240 and
480 (H1).

Coefficient format
~~~~~~~~~~~~~~~~~~

A coefficient is stored in 16 bits as a sign (bit 15, 1 for negative) and
a 15-bit magnitude. Every magnitude fits without saturation, because it
stays below 23,200 (see `Wavelet`_).

Code groups
~~~~~~~~~~~

The coefficients of a band are taken four at a time, in order, as code
groups. Group ``g`` of band ``b`` holds coefficients ``4g`` to ``4g + 3``.
The last group of a band is completed with zeros. Band ``b`` has
``NG[b] = ceil(length / 4)`` groups. At ``W = 1,920`` each component has
8 + 8 + 15 + 30 + 60 + 120 = 241 groups and the precinct 964. At
``W = 2,048`` the precinct has 1,024, exactly one bank.

The GCLI of a group is the number of bits of its largest magnitude: 0 when
all four are 0, else ``floor(log2(max)) + 1``. It lies between 0 and 15.


Rate allocation
---------------

Histogram
~~~~~~~~~

For each precinct, ``hist[b][g]`` counts the groups of band ``b`` whose GCLI
is ``g``. It has 24 x 16 = 384 bins, at address ``16 * b + g``.

Truncation and size
~~~~~~~~~~~~~~~~~~~

A precinct is coded with a quantization ``Q`` (0 to 15) and a refinement
``R`` (0 to 24). Each band has a gain ``GAIN[b]`` (0 to 15) and a priority
``PRIO[b]`` (0 to 23). The truncation of band ``b`` is

``T[b] = clamp(Q - GAIN[b] - r[b], 0, 15)``, where ``r[b] = 1`` if
``PRIO[b] < R``, else 0.

A group with GCLI ``g`` in a band with truncation ``T`` costs

* ``1`` bit when ``g <= T``,
* ``5 * (g - T) + 5`` bits when ``g > T``.

The coded size of the precinct's bands is
``SIZE(Q, R) = sum over b, g of hist[b][g] * cost(g, T[b])``. It never
rises with ``Q`` and never falls with ``R``.

With ``C[b][k]``, the number of groups of band ``b`` with GCLI of ``k`` or
more, lowering ``T[b]`` by one from ``t > 0`` adds
``9 * C[b][t] - 4 * C[b][t+1]`` bits (with ``C[b][16] = 0``).

Choice
~~~~~~

The precinct has ``A`` bits for its bands (see `Precinct`_). Then:

1. ``Q`` is the smallest value from 0 to 15 with ``SIZE(Q, 0) <= A``.
2. ``R`` is found by a walk: start at 0, and while ``R < 24`` and
   ``SIZE(Q, R + 1) <= A``, add 1.
3. If no ``Q`` fits, the precinct is coded at full truncation: every
   ``T[b]`` is 15, the header flag FALLBACK is set, ``Q`` is written as 15
   and ``R`` as 0, and ``STATUS.NO_FIT`` is set. Its size is
   ``sum of NG[b]`` bits, which every legal budget holds.

The allocator scores ``N_CAND`` candidates per pass over the 384 bins, so
``16 / N_CAND`` passes. Its first pass writes ``C[b][g]`` back into each bin
for the refinement walk, which then reads ``C[b][T[b]]`` and
``C[b][T[b] + 1]`` for each band in priority order.


Codestream
----------

Bytes and words
~~~~~~~~~~~~~~~

The codestream is a sequence of bytes. Bits are packed into bytes most
significant bit first. Byte ``k`` of the stream travels in word ``k // 4``
on byte lane ``k % 4``, that is ``m_axis_tdata[8 * (k % 4) + 7 : 8 * (k % 4)]``,
as AXI4-Stream orders bytes. Multi-byte fields are big-endian.

A frame is:

1. the picture header (124 bytes), carried in front of precinct 0;
2. for each precinct ``p`` in order: a slice header (6 bytes) if ``p`` is a
   multiple of 8, then the precinct;
3. EOC (2 bytes, ``FF11``), carried at the end of the last precinct.

A precinct's segment is everything from its first carried header byte to
its last byte, and is exactly ``BUDGET`` words. ``m_axis_tlast`` is set on
the last word of every segment. The stream has no TKEEP, and no segment
ends inside a word.

Picture header
~~~~~~~~~~~~~~

========  =====  ==============================================================
marker    bytes  content
========  =====  ==============================================================
SOC       2      ``FF10``
CAP       4      ``FF50``, Lcap = 2
PIH       28     ``FF12``, Lpih = 26, Lcod (32 bits), Ppih = 0, Plev = 0,
                 Wf = ``WIDTH / 2``, Hf = ``HEIGHT / 2`` (the quad
                 grid), Cw = 0, Hsl = 8,
                 Nc = 4, Ng = 4, Ss = 8, Bw = 20, Fq/Br = ``0x84``,
                 Fslc/Ppoc/Cpih = ``0x03``, Nlx/Nly = ``0x50``,
                 Lh/Rl/Qpih/Fs/Rm = ``0x00``
CDT       12     ``FF13``, Lcdt = 10, then for each component: B = 12,
                 sx/sy = ``0x11``
WGT       52     ``FF14``, Lwgt = 50, then for each band in order:
                 ``GAIN[b]``, ``PRIO[b]`` (one byte each)
CTS       6      ``FF18``, Lcts = 4, Cf = ``0x00`` (full vertical extent),
                 e1/e2 = ``0x00`` (weights 1/8)
CRG       20     ``FF19``, Lcrg = 18, then Xc, Yc (16 bits each) of R, of
                 the even-row green, of the odd-row green and of B, in
                 units of 1/65536 quad (0 or 32768)
========  =====  ==============================================================

PIH fields after Lcod are 16 bits each up to Hsl, then one byte each. Lcod
is the number of bytes of the frame's codestream, ``4 * BUDGET * H / 2``,
with the frame's budget after the raise to ``BMIN(WIDTH)``. A frame cut
short by an overrun keeps this value.
CRG gives X = 0 for column 0 and 32768 for column 1, and Y = 0 for the
even row and 32768 for the odd row, so it names the CFA pattern (ISO/IEC
21122-1, Annex F, the table of CFA pattern types). At CFA 0, for example,
it holds (0, 0), (32768, 0), (0, 32768) and (32768, 32768).

Slice header
~~~~~~~~~~~~

SLH is ``FF20``, Lslh = 4, then the slice index ``p / 8`` (16 bits). A slice
is eight precincts (16 sensor lines).

Precinct
~~~~~~~~

================  ======  ==============================================
field             bits    content
================  ======  ==============================================
Lprc              24      bytes of band data and padding that follow
Q                 8       quantization
R                 8       refinement
FLAGS             8       bit 0 FALLBACK, bit 2 FILLER, other bits 0
band packets      --      for ``b`` = 0 to 23, as below
padding           --      zero bits to the end of the precinct
================  ======  ==============================================

For each band, the packet is two sub-packets, with no padding between them
or between bands:

* bitplane counts: for each group in order, ``m = max(g - T[b], 0)`` as a
  unary code, ``m`` one bits followed by a zero bit;
* data: for each group with ``m > 0``, in order, four sign bits
  (coefficients 0 to 3, 1 for negative, 0 for a zero coefficient), then the
  magnitude bits of planes ``g - 1`` down to ``T[b]``, four bits per plane
  (coefficients 0 to 3).

A precinct carries ``h_pre`` header bytes before it (picture header and
slice header) and ``h_post`` after it (EOC), so

``A = 8 * (4 * BUDGET - h_pre - h_post - 6)`` bits, and
``Lprc = 4 * BUDGET - h_pre - h_post - 6`` bytes.

Reconstruction is outside the encoder. The reference decoder sets each
magnitude to its coded bits shifted left by ``T[b]``, plus half a step
when it is not zero and ``T[b] > 0``. At ``Q = 0`` with every gain 0 (so
every ``T[b]`` is 0, whatever ``R``) it inverts the encoder exactly.

The reference decoder rejects a stream that breaks any rule of this
section. Besides the markers and length fields, it checks that the top
magnitude plane of every coded group holds a one bit (the GCLI is exact),
that no sign bit is set on a zero coefficient where ``T[b]`` is 0, that the
zero completion of a last group and the padding are zero, and that no coded
precinct follows a filler precinct.

Filler precincts
~~~~~~~~~~~~~~~~

A filler precinct is coded as a precinct whose coefficients are all zero,
with FLAGS.FILLER set: every GCLI is 0, so ``Q = 0``, ``R = 24``, each
group costs one zero bit, and the rest is padding. It carries the headers
that its place in the frame calls for. Filler precincts are generated by
the coder, one as soon as the FIFO has room for a whole segment, and are
never dropped for lack of room.

In a short frame with ``F`` row pairs received, the fillers start at
precinct ``F + 2``, or at precinct 0 when no row was received. The colour
transform of the frame completed with rows of 2048 is exactly zero from
row pair ``F + 2`` on, so a decoder that inverts the whole frame from the
coded precincts and the fillers gets the completed frame back.


Budget
------

``BUDGET`` is the segment length in 32-bit words. The largest header that a
precinct can carry is 132 bytes (picture header, slice header and EOC in a
one-precinct frame). The legal range at width ``W`` is

``BMIN(W) = ceil((sum of NG[b] at W) / 32 + (132 + 6) / 4)`` words, to
``BMAX = 1024 - 33 = 991`` words.

A write to ``BUDGET`` is clamped to ``BMIN(64)`` to ``BMAX``, and sets
``STATUS.CLAMPED`` when it changes the value. When a frame is accepted, its
budget is raised to ``BMIN(WIDTH)`` if it lies below, and
``STATUS.BUDGET_RAISED`` is set. Every accepted setting therefore gives
segments of exactly the budget.


Output FIFO and overrun
-----------------------

The FIFO holds 1,024 words in two banks (even and odd words). Before each
precinct that is not a filler, the coder checks that the FIFO has room for
``BUDGET`` words. If it has not, because ``m_axis_tready`` has been held low,
the precinct and every later one of the frame are dropped, EOC included,
and ``STATUS.OVERRUN`` is set. Filler precincts that follow the dropped
precinct in a short frame are dropped with it. Fillers that an overrun or a
link reset drops stay owed, in ``STATE.FILLER`` and for frame acceptance,
until the coder has passed them. Once it has finished the frame's last
precinct before the fillers, the coder passes each dropped filler in 6
``core_clk`` cycles (18 for a filler that is precinct 0). Coding resumes
with the picture header of the next accepted frame. No part of a dropped precinct enters the FIFO, so the
stream always holds whole segments.

Frame end
---------

``STATUS.FRAME_DONE`` is set once for each accepted frame, within four
``axil_clk`` cycles after the coder finishes the frame's last precinct,
whether it coded that precinct, dropped it after an overrun or a link
reset, or coded it as filler. The last precinct of a complete frame comes
out of its second trailing pass (see `Trailing passes`_), which starts
4,400 core cycles after the first sample of the frame's last line, or
2,200 after ``pix_fval`` falls if that is later. The event follows that
pass by the coding of the precinct. A frame whose start was skipped never sets it, and neither
does a frame that a core reset abandons. The interface description,
section Frame done, gives each case.


Throughput and blanking
-----------------------

The pipeline handles one precinct per row-pair period, the time between the
starts of two consecutive even rows. The period must be at least

``PMIN(W) = max(W + 40, 2,200)`` core cycles,

and it must also let the link drain a segment: ``BUDGET * 1.01 + 64`` core
cycles at most, which every legal budget meets within ``PMIN``. The odd
rows, whose passes feed the units behind the colour transform, must start
at least ``PMIN`` apart as well, because the even-row period alone does
not bound the time between two passes. At 1080p100
the raster gives 2,200 cycles per row pair, with 960 cycles of each line
active, so the encoder keeps up with two samples per cycle.

Trailing passes
~~~~~~~~~~~~~~~

The colour transform runs one pass per odd row. The pass of row pair ``m``
takes in that row pair and sends the quads of precinct ``m - 2``, and
passes 0 and 1 send none. Precinct ``k`` therefore leaves the colour
transform during the odd row of row pair ``k + 2``, 20 core cycles behind
the samples of that row at the pins. At 1080p100 this is two row-pair
periods (4,400 core cycles) after the odd row of row pair ``k`` itself.

Once ``pix_fval`` has fallen and the frame's rows are in, with its pad line
if it needs one, the encoder runs trailing passes. A trailing pass is a line
of pad beats on the odd row. The pad line is a pass too, and so that the
units behind the colour transform get one pass per row-pair period, the pad
line and every trailing pass start 2,200 core cycles after the first beat
of the frame's odd row, pad line or trailing pass before it, or at once when
that time has passed or the frame has no pass before it. A pass of an
earlier frame never delays them, so the pad line of a frame of one row
starts as soon as ``pix_fval`` has fallen and row 0 is padded. With ``F``
row pairs received (``F`` of 1 or more), passes ``F`` to ``min(F + 3, P + 1)`` run. Passes ``F`` to
``P - 1`` of a short frame carry rows of 2048, pass ``P`` applies the
mirror below the last row and pass ``P + 1`` sends the last precinct. A
complete frame therefore takes two trailing passes, which carry precincts
``P - 2`` and ``P - 1``, and a short frame up to four. A frame in which no
row was received takes none.

Vertical blanking
~~~~~~~~~~~~~~~~~

Between frames, ``pix_fval`` must stay low for at least the minimum
vertical blanking below, counted in core cycles. A frame that starts
earlier can find the previous one still in progress and be skipped (see
`Frame acceptance`_). After a frame of ``HEIGHT`` 2 it can instead load
new frame settings before the coder has taken those of the previous
frame.

========================  ===============  ==================================================
previous frame            minimum          reason
========================  ===============  ==================================================
complete                  4,410            its second trailing pass ends 4,400 cycles after
                                           its last line
short                     8,810 + ``W/2``  after an even last row, a pad line and four
                                           trailing passes 2,200 cycles apart end
                                           8,800 + ``W/2`` cycles after that row
``HEIGHT`` 2, complete    8,000            the coder starts the only precinct after both
                                           trailing passes, and the frame settings must hold
                                           until then
========================  ===============  ==================================================

A last line that is shorter than ``WIDTH`` is padded before the trailing
passes start, so the minimum grows by ``(W - n) / 2`` cycles for a last
line of ``n`` samples. The pad line also waits 2,200 cycles from the last
odd row, which can end just before the last even row starts. The next
frame must therefore also start at least 11,010 + ``W/2`` cycles after
the first sample of a short frame's last odd row. With the odd row 1,100
cycles before the even row, as at 1080p100, this rule is the larger one,
and it asks for 9,910 cycles after the last even row ends, at any width. The figures assume that no filler precinct is
owed when the next frame starts. The fillers of a short frame are coded
after its last coded precinct, one as soon as the FIFO has room for a
segment, so their time depends on the budget and on the link, and a frame
that starts while one is owed is skipped.

The trailing passes fall into the vertical blanking, so they take nothing
from the row-pair period or the throughput. The 1080p100 raster has 45
lines of vertical blanking (49,500 core cycles), which leave ample room.


Resets
------

Each of ``core_rst_n``, ``axil_rst_n`` and ``link_rst_n`` is asserted
asynchronously and released through a synchronizer in its own domain.
Each reset clears its own domain only, except that ``core_rst_n`` and
``link_rst_n`` both clear the pointers on either side of the output FIFO,
and no port accepts a transfer while the logic behind it is in reset. The
behaviour of each reset alone, the handshakes between the domains and the
minimum reset lengths are given in the interface description, section
Resets.

After ``core_rst_n`` is released, both histograms are cleared (384 writes
each) before the first frame is accepted. A frame that starts during the
clear is skipped and ``STATUS.FRAME_SKIPPED`` is set. The memories hold
random data after power-up and after scan shift, and nothing is read before
it is written.


Size
----

The block was planned at about 31,000 standard cells. The estimate per
unit totals about 33,600 cells at ``N_CAND`` = 16 and about 30,000 at 8.
The first synthesis counted 52,460 logic cells at ``N_CAND`` = 16, so
``N_CAND`` is 8, the smallest legal value (runs, First synthesis and the
choice of N_CAND).

The planned size is corrected to 40,963 logic cells at ``N_CAND`` = 8.
This is the synthesis of the RTL of release 1.6 by the flow that keeps
every register's RTL name, counted without buffers and ties in the flow's
synthesis report ``build/xsenc/synth_report.txt`` (runs, Release 1.6 run). The
excess over the estimate is register storage. The kit has no flop with an
enable, so every register that holds its value needs a multiplexer in
front of its flop. Nothing is padded or cut to reach the estimate. The
trimming at commit cc5d29c took the count at ``N_CAND`` = 8 from 46,996 to
38,878 (runs, First synthesis and the choice of N_CAND).

The ceiling on cells is 62,000, twice the estimate, and stands in the
locked limits. The corrected size meets it.

The table gives each unit's estimate beside its logic cells in the
synthesis report. The report counts each module with its submodules (the
SRAM wrappers inside their units) before the netlist is flattened. With
the three reset synchronizers the units add up to 41,010, and flattening
removes logic whose outputs go unused across a module boundary, which
leaves 40,963.

============================  =================  ==================
unit                          estimate           synthesis
============================  =================  ==================
``pix_in``                    400                900
``line_window``               2,600              2,806
``star_tetrix``               4,500              3,073
``dwt53``                     6,000              6,652
``cg_gather``                 3,500              5,813
``precinct_buffer``           800                974
``band_histogram``            900                649
``rate_alloc``                7,200 at 16        6,034
``bp_coder``                  3,000              5,465
``packer``                    2,000              1,896
``out_fifo``, ``link_tx``     1,200              3,613
``axil_regs``                 1,500              3,117
total                         about 30,000 at 8  40,963 (flattened)
============================  =================  ==================
