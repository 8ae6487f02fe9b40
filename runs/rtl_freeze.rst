RTL freeze
==========

The RTL is frozen at commit cc5d29c (``Remove the unreachable coefficient
clip and trim the design by 8,100 cells``). No file under ``rtl/`` and no
entry of ``design.json`` has changed since. From here on, an RTL change
needs a reason from a report, a review row or a failing test, and is
recorded here.

The first full pass (scan chains, clock trees, routing, repair on the
routed database, GDS and the sign-off run, in Second route with scan
chains) called for no RTL change:

- The setup miss of the first route (-0.169 ns, ``link_echo`` to
  ``segment_last``) came from undersized gates on long nets, and the repair
  on the routed database removed it without a change of logic.
- The slew misses at SRAM inputs come from undersized buffers on long
  routed nets, a matter for the flow and not the RTL.
- The four-state reset simulation found no control output unknown after
  reset on the stitched netlist.
- The sign-off command's ``rtl`` check pairs 24 registers of ``rate_alloc``
  and ``cg_gather`` wrongly or not at all, because synthesis names some of
  their flops after other bits of the flattened arrays. Every output and
  every macro input is proved equal to the RTL, so this is a matter of
  names, and the miss stands in the open items.

Frozen figures
--------------

The cell figures are those of ``build/xsenc/synth_report.txt`` for this
RTL (synthesis at the slow corner), and the outline that of the floorplan
stage, with every flop counted at its scan-flop area.

======================================  ===========================
figure                                  at freeze
======================================  ===========================
standard cells after synthesis          41,715
logic cells, without buffers and ties   38,878
flops                                   9,210
cell area                               745,383 um2
cell area at scan-flop area             879,068 um2
SRAM macros                             12
macro area                              1,679,083 um2
core                                    3,880.80 x 1,292.76 um
die                                     3,900.96 x 1,315.44 um
aspect of the core                      3.002
utilization after scan replacement      52.0%
======================================  ===========================

The die area (5,131,479 um2 at most) and the aspect of the core (2.99 to
3.01) stand as goals in ``signoff/xsenc.toml``. The locked limits file is
not changed.

Coverage joins CI at freeze: ``make ci`` runs the sign-off command's
``coverage`` check with ``bench`` and ``mutants``. The trial run of
``lock,design,bench,coverage`` on this RTL passed in 78 s of coverage with
no exclusion.
