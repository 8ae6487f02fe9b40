Potto-XSENC integration notes
=============================

Potto-XSENC is a hardened block of the camera head chip. It sits in the
channel between the sensor lane receivers to the south and the control
processor to the north. It takes samples on its west edge, is set up over
AXI4-Lite on its north edge and sends the JPEG XS stream to the link framer
from its east edge. The block ships in two revisions, the base and the ECO
revision, which differ at the boundary only in where the stream pins stand
and in two port budgets. You pick the one that matches the chip's
floorplan.

These notes are of release 1.6 (section Release 1.6).

The outline and pin positions below are those of the placed and routed
block. The views of both revisions are built by ``make signoff``, or by
``make views`` and ``make eco-views`` alone (section Hand-off views).


Outline and pins
----------------

The block's core is a 3:1 rectangle of 3,880.80 x 1,292.76 um, and its die
is 3,900.96 x 1,315.44 um (the core of the implementation guide, section
Floorplan, plus its margins). Every signal pin stands on the die edge, on Metal3 on the west
and east edges and on Metal2 on the north and south edges. The order of
the pins within each group is the team's pin order, given in the
implementation guide, section Pins, and carried by the LEF abstract.

======  ===========================================  ====  ====================================
edge    ports                                        pins  position
======  ===========================================  ====  ====================================
west    ``pix_data[23:0]``, ``pix_lval``,            26    centred on the edge, 10 um apart
        ``pix_fval``
north   ``s_axil_*``, ``irq``, ``axil_clk``,         109   window near the middle of the edge,
        ``axil_rst_n``                                     between the line SRAMs and the
                                                           precinct buffer SRAMs
east    ``m_axis_tdata[31:0]``, ``m_axis_tvalid``,   37    upper half of the edge
        ``m_axis_tready``, ``m_axis_tlast``,
        ``link_clk``, ``link_rst_n``
south   ``test_mode``, ``scan_en``,                  20    window near the middle of the edge,
        ``scan_in[7:0]``, ``scan_out[7:0]``,               below the AXI4-Lite window
        ``core_clk``, ``core_rst_n``
======  ===========================================  ====  ====================================

Apart from the two windows and the block's east end, both long edges are
lined with SRAM macros, which sit against the edge and block Metal1 to
Metal4, so no pin can stand there.

In the ECO revision the 35 stream pins move to the north edge, and every
other pin stays where it is in the base:

======  ============================================  ====  ====================================
edge    ports                                         pins  position
======  ============================================  ====  ====================================
north   ``m_axis_tdata[31:0]``, ``m_axis_tvalid``,    35    Metal2, x 3,646.56 to 3,890.88 um,
        ``m_axis_tready``, ``m_axis_tlast``                 7.2 um apart, over the free strip
                                                            east of the precinct buffer SRAMs
east    ``link_clk``, ``link_rst_n``                  2     as in the base
======  ============================================  ====  ====================================

The stream pins keep the team's order, from ``m_axis_tdata[31]`` at the
west end to ``m_axis_tlast`` at the east end. ``link_clk`` and
``link_rst_n`` stay on the east edge because moving them would change the
``link_clk`` tree.

The block's signals and its own grid use Metal1 to Metal5 and TopMetal1
inside the outline. The LEF obstructs those layers over the whole block.
TopMetal2 over the block is yours.


Port timing
-----------

Each budget below is the share of the clock period that belongs to the
chip outside the pin. For an input it is the time that your logic may use
before the pin, and for an output the time that it needs after the pin.
Budgets count from the mean clock arrival at the block's port registers.

=====================================================  =====  =========  ======  ============
ports                                                  clock  direction  base    ECO revision
=====================================================  =====  =========  ======  ============
``pix_data``, ``pix_lval``, ``pix_fval``               core   input      3.2 ns  4.0 ns
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``  link   output     3.2 ns  4.4 ns
``m_axis_tready``                                      link   input      3.2 ns  3.2 ns
``s_axil_*`` inputs                                    axil   input      7.3 ns  7.3 ns
``s_axil_*`` outputs, ``irq``                          axil   output     7.3 ns  7.3 ns
=====================================================  =====  =========  ======  ============

In scan shift (mode ``shift``) every clock runs at 20 MHz. Every input,
``scan_in`` included, has a budget of 20 ns before the pin in its own
domain's clock, and every output, ``scan_out`` included, needs at most
20 ns after it. Chains 0 to 5 run on ``core_clk``, chain 6 on ``axil_clk``
and chain 7 on ``link_clk``. The shift budgets are the same in both
revisions.

The block's inputs are timed as driven by ``sg13g2_buf_4`` and its outputs
as loaded with 10 fF. Every port has a buffer at its pin. The sample inputs
reach their flops with no logic in front of them apart from hold delay
cells, and each stream output comes from a flop through one buffer.

The arcs of the Liberty views count from the block's clock pins and
include its own clock insertion delay. When you balance the chip's clock
tree, count the block's mean insertion delay at its port registers, which
the sign-off report gives for each corner, as the sink delay of each of
its clock pins. The block's port registers and the neighbours' flops then
see the same edge, which is what the budgets assume.


Clocks
------

======================  =============  ==============  ====================================
pin                     frequency      source          relation
======================  =============  ==============  ====================================
``core_clk``            123.75 MHz     chip            reference
``axil_clk``            61.875 MHz     chip divider    ``core_clk`` / 2, edge 0 to 0.8 ns
                                                       after ``core_clk`` at the pins
``link_clk``            125 MHz        link framer     asynchronous to both
======================  =============  ==============  ====================================

Paths between ``core_clk`` and ``axil_clk`` are timed inside the block as
synchronous paths and have no synchronizer. You must therefore keep the
rising edge of ``axil_clk`` at its pin between 0 and 0.8 ns after the
matching rising edge of ``core_clk`` at its pin, at every corner. An
``axil_clk`` edge outside that window can break setup or hold inside the
block, and no view shows it.

In scan shift you drive all three clock pins at 20 MHz from the tester,
with ``test_mode`` and ``scan_en`` high. In functional mode both must be
low.


Resets
------

``core_rst_n``, ``axil_rst_n`` and ``link_rst_n`` are active low. Each one
may be asserted at any time, with no relation to any clock, and is
released inside the block through a synchronizer in its own domain. Each
reset clears its own domain only. The outcome of each reset alone, the
handshakes between the domains and each reset's minimum length are in the
interface description, section Resets.

Keep all three clocks running while a reset is asserted and until the
block has left it. A core or link reset also needs the other of those two
clocks, because the output FIFO leaves reset only after both of its sides
have seen the reset. Hold each reset at least this long:

================  ===============================================
reset             minimum assertion
================  ===============================================
``core_rst_n``    4 cycles of ``core_clk`` and 4 of ``link_clk``
``link_rst_n``    4 cycles of ``link_clk`` and 4 of ``core_clk``
``axil_rst_n``    4 cycles of ``axil_clk`` (8 of ``core_clk``)
================  ===============================================

At power-up you must assert all three together, because the FIFO pointers
and the settings have no asynchronous reset. They may then be released in
any order. Later, each may be asserted alone or with the others, at any
time, with the outcome that the interface description gives.

After scan shift the flops and the SRAMs hold arbitrary data. Assert all
three resets before you return to functional mode. The histograms are
cleared after ``core_rst_n`` is released, and a frame that starts during
that clear is skipped.


Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply
pins are vertical TopMetal1 straps across the full height of the block,
4.0 um wide, one ``VDD`` and one ``VSS`` every 75.6 um. Land your
TopMetal2 straps on them with TopVia2 wherever they cross a strap of their
own net. The block has no power ring and no TopMetal2 shape.

The chip's TopMetal2 is expected at the kit's reference pitch of 75.6 um
per net, with the ``VSS`` straps halfway between the ``VDD`` straps. The
block's sign-off feeds its grid at the crossings of such a grid with its
own straps: ``VDD`` at x = 33.68 + 75.6 k and y = 24.94 + 75.6 j, ``VSS``
at x = 23.68 + 75.6 k and y = 62.74 + 75.6 j (k = 0 to 51, j = 0 to 16),
in um from the die's lower left corner. A coarser chip grid lengthens the
paths inside the block, and the block's figure below then no longer holds.

The specification's 3% static IR drop per rail is split between the chip
and the block, because their drops add. The block keeps its own drop
within 1.0% of the supply, measured from those landing points. Your grid
must hold every landing point within the remaining 2.0%, at the block's
power. The sign-off of release 1.6 measured 75.21 mW for the block in the
sustained workload at the slow corner, and a worst drop inside it of
0.137% on ``VDD`` and 0.063% on ``VSS`` (runs, Release 1.6 run). The ECO
revision read 75.23 mW and the same drops.

Fill
----

The block's GDS holds filler cells in every free standard-cell site, so
its rows need nothing more. It holds no density fill on any layer, and its
sign-off did not check density. Your fill step must cover the block's
area on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and TopMetal2, working
from the GDS, since the LEF obstructs the whole outline. The SRAM macros
are the kit's and are checked as black boxes, as in the kit's own
flows.


Views handed over
-----------------

Every view is built by the Makefile from a clean checkout, once for each
revision: the base's in ``build/xsenc/views`` and the ECO revision's in
``build/xsenc_eco/views``. The file names are the same in both folders,
and both hold the cell ``xsenc``.

============  ======================================================  ==================
view          content                                                 revisions
============  ======================================================  ==================
GDS           the final layout, with the SRAM macros' own layout      base, ECO
LEF           abstract: outline, pins in the team's order,            base, ECO
              obstructions on Metal1 to TopMetal1, supply pins
Liberty       timing model of mode ``func``, one file per corner:     base, ECO
              slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast
              (1.32 V, -40 C)
netlist       Verilog gate netlist of the final layout                base, ECO
SPEF          parasitics of the final layout, one file per corner:    base, ECO
              maximum RC at slow, nominal at typical, minimum RC at
              fast
SDC           one file per mode: ``func`` and ``shift``               base, ECO
report        the sign-off report, with the clock insertion delay at  base, ECO
              the port registers for each clock and corner
============  ======================================================  ==================

The kit has no SRAM model at the cells' fast corner. The block's fast
views use the kit's SRAM Liberty at 1.32 V and -55 C beside the cells at
1.32 V and -40 C.

The two revisions have the same clock tree, so your clock balancing holds
for either.


ECO revision
------------

The ECO revision serves the top-level floorplan in which the link framer
moves. Its 35 stream pins (``m_axis_tdata[31:0]``, ``m_axis_tvalid``,
``m_axis_tready`` and ``m_axis_tlast``) stand on the north edge, inside its
east third, packed over the block's east end. ``link_clk`` and
``link_rst_n`` stay on the east edge. The sample input budget tightens to
4.0 ns and the stream output budget to 4.4 ns, as the table in Port timing
shows.

The revision is made from the routed base by a script that changes at most
1,500 standard cells. Function, macros, flops and the clock tree are the
base's, and no clock buffer or gate is touched. Each revision has its own
sign-off, and both ship, so you can switch between them without a change
to the chip's logic or clocking.


Hand-off views
--------------

You build the base's views with ``make views`` from the project's root.
They are written from the final database of the build folder (``BUILD``, by
default ``build/xsenc``) into its ``views`` folder, or into ``VIEWS_DIR`` if
you set it. ``make eco-views`` writes the ECO revision's views from its own
final database and GDS in ``build/xsenc_eco`` (``ECO_BUILD``), with the
revision's functional SDC, into ``build/xsenc_eco/views``. It expects
``make eco`` to have built the revision. Each view also has a target of its own, and a view is written again
only when the hash of its inputs changes. On a routed database of the
block the whole set took about 3.5 minutes.

=============  =====================  =========================================  ==============================
view           files                  how it is made                             use
=============  =====================  =========================================  ==============================
GDS            ``xsenc.gds``          copy of the flow's GDS, streamed by        chip assembly, DRC and LVS
                                      KLayout from the final DEF
                                      (``views-gds``)
LEF            ``xsenc.lef``          ``write_abstract_lef                       chip floorplan and routing
                                      -bloat_occupied_layers``, pins then put
                                      in the team's order (``views-lef``)
Liberty        ``xsenc_slow.lib``,    ``write_timing_model`` in one session      chip timing at each corner
               ``xsenc_typ.lib``,     per corner, with that corner's SPEF and
               ``xsenc_fast.lib``     the functional SDC without input drivers
                                      (``views-liberty``)
netlist        ``xsenc.v``            ``write_verilog`` without the fill cells   simulation, equivalence and
                                      (``views-netlist``)                        flat timing
power netlist  ``xsenc_pwr.v``        the same with ``-include_pwr_gnd``         LVS
SPEF           ``xsenc_slow.spef``,   the final stage's extraction, with         flat timing
               ``xsenc_typ.spef``,    ``C_UNIT`` set to 1.12, 1 and 0.88 pF
               ``xsenc_fast.spef``    (``views-spef``)
SDC            ``xsenc_func.sdc``,    ``write_sdc`` after each mode's SDC is     flat timing, and the block's
               ``xsenc_shift.sdc``    read on the final database with the        own constraints for reference
                                      slow corner's SPEF (``views-sdc``)
=============  =====================  =========================================  ==============================

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the chip
routes over the block on TopMetal2 only. Its signal pins are listed in
the team's pin order of the section Outline and pins: samples, AXI4-Lite,
stream and test, each group in its order along its edge, as
``flow/pins.tcl`` gives it to the floorplan. Every bus runs from its
highest bit to bit 0, and the supply pins ``VSS`` and ``VDD`` come last.
``scripts/lef_pin_order.py`` puts the pins in that order, checks that the
order holds every port bit of the top module exactly once, and checks the
written LEF, and the target fails on any difference. The LEF carries no antenna figures, so your antenna check
does not see the block's side of the nets that cross its edge. Place a
diode (``sg13g2_antennanp``) beside each input pin of the block and beside
each gate that its outputs drive, to avoid a violation in the chip's GDS.

The timing models are written with no driving cell on any input, because
``write_timing_model`` counts an input's driver into every arc from that
pin. With the ``sg13g2_buf_4`` of the functional SDC left on the clock
pins, the slow model's ``core_clk`` insertion delay grew by 0.285 ns and
that of ``link_clk`` by 0.191 ns. The chip's own drivers take their place.
Each corner is written in a session that has read that corner's Liberty
alone, because with a second corner loaded the fast model takes the slow
corner's clock-to-output and hides hold misses at the top.

The SDC files are written by ``write_sdc`` rather than copied. The
functional SDC picks the reference flop of each port budget from the
clock arrivals of this layout, through a helper of the sign-off tool, and
reads its variant from ``XSENC_SDC_VIEW``, so a copy would not read the same
elsewhere. The written files hold the values that sign-off reads
(variant ``signoff``), without the comments. The reasons for the
exceptions are in the implementation guide, section Constraints, and what
the chip needs of them is in Clocks and Resets above. The ECO revision's
functional SDC, ``eco/xsenc_eco_func.sdc``, is the base's sign-off reading
with the two revised budgets, and is read and written the same way.


Release 1.6
-----------

Release 1.6 is built from commit d96cce9 and ships ``xsenc`` and
``xsenc_eco``, both rebuilt from one RTL. It mends the pad line of a frame
of one row, which waited for the passes of the frame before and could make
the block skip the next frame.

For software:

* ``ID`` reads ``0x58530102``, and the codestream is that of release 1.5.
* The pad line and the trailing passes of a frame are timed from the
  frame's own passes only. A frame of one row sends its pad line as soon as
  ``pix_fval`` has fallen and the row is padded, and its trailing passes
  follow at the row-pair period, so a frame at the short-frame minimum
  blanking after it is accepted. In release 1.5 such a frame could be
  skipped with ``STATUS.FRAME_SKIPPED`` when the frame of one row came less
  than about 6,600 - ``WIDTH`` core cycles after a complete frame.
* The minimum blankings and every other rule for software are those of
  release 1.5, below.

For chip integration the outline, ports, pins, pin order, supply pins,
port budgets and clock windows are intended to stay those of release 1.5,
because the floorplan and pin scripts are unchanged. The die and the
signal pins of ``xsenc``'s final database equal those of release 1.5's
floorplan (runs, Release 1.6 run). The
netlists, Liberty models, SPEF and GDS change, and are handed over from
``build/xsenc/views`` and ``build/xsenc_eco/views``.


Release 1.5
-----------

Release 1.5 was built from commit d5ca98b and shipped ``xsenc`` and
``xsenc_eco``, both rebuilt from one RTL. It mended the pad line of a short
frame, which could follow the frame's last odd row by less than a row-pair
period and then lost the frame from the stream.

For software, release 1.5 brought these rules, which still hold:

* ``ID`` reads ``0x58530102``, and the codestream is that of release 1.4.
* The pad line of a short frame that ends on an even row starts no sooner
  than 2,200 core cycles after the first sample of the frame's last odd
  row. After such a frame ``pix_fval`` must therefore stay low for
  8,810 + ``WIDTH`` / 2 core cycles, and the next frame must also start at
  least 11,010 + ``WIDTH`` / 2 cycles after the first sample of the last
  odd row. With the odd rows 1,100 cycles after the even rows, as at
  1080p100, the second rule asks for 9,910 cycles after the last even row
  ends. ``STATE.IN_FRAME`` falls and ``STATUS.FRAME_DONE`` is set later by
  as much as the pad line waits.
* The other minimum blankings are those of release 1.4: 4,410 core cycles
  after a complete frame and 8,000 after a complete frame of ``HEIGHT`` 2,
  with half the missing samples of a short last line added in cycles.
  Odd rows must start at least a row-pair period apart, as even rows do.
  A frame that starts earlier can be skipped with
  ``STATUS.FRAME_SKIPPED``, or after a frame of ``HEIGHT`` 2 change the
  settings with which that frame is coded. The 45 blanking lines of the
  1080p100 raster (49,500 core cycles) leave ample room. The
  specification, section Throughput and blanking, gives the reasons.
* Precinct ``k`` is formed once the odd row of row pair ``k + 2`` has
  arrived. The last two precincts of a complete frame are formed in the
  trailing passes, which wait for ``pix_fval`` to fall. ``STATUS.FRAME_DONE``
  comes about 7,900 core cycles after the first sample of the last line of
  a complete frame, or about 5,700 after the fall of ``pix_fval`` if that
  is later.
* ``STATUS`` bit 8 is ``FRAME_DONE`` and ``IRQEN`` bit 8 enables it onto
  ``irq``. You can reload ``BUDGET`` and the band gains on this interrupt
  instead of polling ``STATE.IN_FRAME`` or ``FRAMES``. The interface
  description, section Frame done, gives the outcome for each kind of
  frame and each reset.

For chip integration the LEF abstracts of both levels were byte for byte
those of release 1.4 (runs, Release 1.5 run).


Release 1.4
-----------

Release 1.4 was built from commit c61ab95 and shipped ``xsenc`` and
``xsenc_eco``, both rebuilt from one RTL. It changed the colour transform
to the standard's full Star-Tetrix.

For software, release 1.4 brought these changes:

* ``ID`` read ``0x58530102``, as in release 1.3. The picture header's
  ``CTS`` tells the two apart: it carries ``00 00`` from release 1.4 on
  and ``03 00`` in release 1.3.
* The codestream followed the standard's Star-Tetrix colour transform over
  the full vertical extent of the frame (Cf = 0). ``CRG``, the component
  order Y, Cb, Cr and D, and the quad grid in ``PIH`` (Wf = ``WIDTH`` / 2,
  Hf = ``HEIGHT`` / 2) stayed as in release 1.3. A decoder that follows
  ISO/IEC 21122-1, Annex F, inverts the transform over the whole frame. A
  stream of an earlier release decodes correctly only with the decoder of
  that release's reference model (``model/xsenc_model.py``).
* Every precinct reached the stream two row-pair periods (4,400 core
  cycles at 1080p100) later than in release 1.3, and the last two
  precincts of a frame were formed in the vertical blanking.
* The minimum vertical blanking became 4,410 core cycles after a complete
  frame, 8,810 + ``WIDTH`` / 2 after a short frame and 8,000 after a
  complete frame of ``HEIGHT`` 2, and odd rows had to start at least a
  row-pair period apart.

For chip integration the LEF abstracts of both levels were byte for byte
those of release 1.3 (runs, Release 1.4 run).


Release 1.3
-----------

Release 1.3 shipped ``xsenc`` and ``xsenc_eco``, both rebuilt from one
RTL. The end-of-frame interrupt, which release 1.2 shipped in two levels of
its own (``xsenc_frame_done`` and ``xsenc_eco_frame_done``), became part of
both, and those two levels were no longer built.

For software, release 1.3 brought these changes:

* ``ID`` read ``0x58530102``.
* The codestream followed the standard's in-line Star-Tetrix colour
  transform, with ``CTS`` carrying ``03 00``. ``CRG`` gave the positions of
  the CFA pattern set in ``FORMAT``, the components came in the order Y,
  Cb, Cr and D, and ``PIH`` gave the size of the quad grid, so a decoder
  that follows the standard's Annex F inverted the transform.
* ``STATUS`` bit 8 became ``FRAME_DONE``, with ``IRQEN`` bit 8 enabling it
  onto ``irq``, as in the frame-done levels of release 1.2.

For chip integration the outline, ports, pins, pin order, supply pins,
port budgets and clock windows were intended to stay those of release 1.2.
The pins (name, layer and box) and the die area were compared with release
1.2's in the floorplan databases. The LEF files themselves were not
compared. The netlists, Liberty models, SPEF and GDS changed.
