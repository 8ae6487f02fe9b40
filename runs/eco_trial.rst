ECO revision trial on the clean-checkout base
=============================================

The ECO revision was built by ``make eco`` on the final database of the
clean-checkout build of a30f8e4 (runs, Sign-off run from a clean
checkout). That database, its SPEF at both corners, its DEF, netlists,
hashes and clock tree logs were copied into a base folder of their own,
and the revision was built beside it on 4 threads::

    make eco BUILD=<base folder> ECO_BUILD=<revision folder> THREADS=4

The base is older than the current flow. Its slew stage does not yet end
the long SRAM input nets on a buffer, and its ``link_clk`` tree still has
the one far sink, so two of its known misses carry over into the revision
(section Sign-off below).

Stream pins
-----------

The stage ``pins`` finds the 35 ports ``m_axis_*`` in the database, checks
them against the stream group of ``flow/pins.tcl`` and places them in that
order, west to east, on Metal2 tracks at the north die edge. The free strip
runs from the halo of ``u_pb1`` to the core's east edge::

    pins: free strip on the north edge from x 3646.10 to 3890.88 um
    pins: 35 stream pins on the north edge from x 3646.56 to 3890.88 um, 7.20 um apart
    pins: 35 nets changed and are routed again
    pins: antenna repair, round 1
    pins: Number of violations = 0 after the last detailed route

The port buffers stay where they were, beside the old east pins, and now
drive about 440 um of wire each to the north edge. The new
``m_axis_tready`` wire broke the antenna rule at the input of its delay
cell, and one round of repair added one ``sg13g2_antennanp`` beside it.
Neither ``repair_design`` nor ``repair_timing`` found anything to mend on
the extracted parasitics, so no stream net was buffered and no cell was
added, resized or moved.

Slack at the revised budgets
----------------------------

Slack in ns from the flow's own reports, on extracted parasitics with
sign-off's corner scaling, at the revised budgets (sample input 4.0 ns,
stream output 4.4 ns). Setup is at slow and hold at fast.

=====================  ================  ================  ================
path                   base              pins moved        final
=====================  ================  ================  ================
``core_clk`` setup     +0.667            +0.667            +0.667
``link_clk`` setup     +0.845            +0.757            +0.757
worst hold (fast)      +0.032            +0.032            +0.032
sample inputs          +2.277 / +0.108   +2.277 / +0.108   +2.277 / +0.108
``m_axis_tready``      +0.920 / +0.379   +0.757 / +0.424   +0.757 / +0.424
stream outputs         +2.079 / +0.141   +1.959 / +0.194   +1.959 / +0.194
=====================  ================  ================  ================

The port rows give setup / hold. The longer wire costs the ``tready``
input 0.16 ns of setup and gives the stream outputs 0.05 ns of hold.

Changed cells
-------------

``eco/compare.py`` reads both DEFs:

========  =====  =======  =======  =====
kind      added  removed  resized  moved
========  =====  =======  =======  =====
logic     0      0        0        0
diode     1      0        0        0
fill      1      0        1        0
========  =====  =======  =======  =====

The antenna diode and the fill around it come from the antenna round,
which takes the fill out and puts it back. The fill names follow their
sites, so only the two fill cells beside the diode differ. The sign-off
comparison does not count fill or the diode: it reports ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` all at 0, while
its placed cells rose from 60,573 to 60,574, so the goal on changed cells
reads 0 of 1,500. Only the 35 stream nets have new wires (``nets_rerouted``
35, and the DEF comparison agrees). No clock net has a new wire: ``0 of
1728 clock nets with new wires``.

Frozen comparison
-----------------

``[frozen]`` against the base's ``final.odb`` keeps ``ports``, ``logic``,
``clock_tree``, ``outline``, ``pins``, ``pin_order`` and ``placement``,
with the 35 stream pins under ``except``. It passed 8 of 8 items, with
``pins: frozen.except allows 35 changes`` and the same for ``pin_order``.
The first run kept everything but ``placement``. The fill changes did not
fail ``placement``, so it was added and judged in a run of its own.

Clock trees
-----------

``make eco-check-clock-tree`` read the revision at every corner and put
each figure beside the base's own check. Every insertion delay and skew is
equal to the picosecond, as the unchanged clock wires predict:

========  ==================  =================  =================
corner    ``core_clk``        ``axil_clk``       ``link_clk``
========  ==================  =================  =================
slow      2.095 / 0.373       1.456 / 0.174      0.947 / 0.541
typical   1.362 / 0.265       0.908 / 0.116      0.612 / 0.363
fast      0.953 / 0.224       0.598 / 0.084      0.414 / 0.255
========  ==================  =================  =================

Insertion / skew in ns. Every SRAM port lead is the base's too.

Sign-off
--------

``signoff run signoff/xsenc_eco.toml --only
timing,layout,equiv,structure,crossings,frozen,goals`` on the revision,
and ``--only drc,lvs`` in a run of its own:

=============================  ========================================================
check                          result
=============================  ========================================================
slack                          36 of 36, setup +0.667 ns (slow), hold +0.032 ns (fast)
sdc, constrained, exceptions   pass, with the budgets 4.0 ns and 4.4 ns read
frozen                         pass, 7 of 7 and then 8 of 8 with ``placement``
routing, antenna               pass, 0 router violations
placement, macros, grid        pass
power, ir                      pass, 69.41 mW (base 69.39), 0.109% drop
equiv, structure, crossings    pass
lvs                            pass, 12 of 12
electrical                     FAIL, 5 SRAM inputs at slow, worst 0.7102 ns (0.5952)
clocks                         FAIL, clock slew 165.71 ps at typical (150)
goals                          ERROR, no ``bench_line_cycles`` in a run without bench
=============================  ========================================================

Both failures carry the base's figures to the picosecond and lie on nets
that the revision does not touch. The current flow mends both in the base
(implementation guide, sections Building the trees and Repair after the
tree). ``goals``
needs the bench figure, which only a whole run measures. The changed-cell
goal read ``changed_cells=0``. Wire length rose from 3,215,066 to
3,230,347 um.

The floorplan check with ``XSENC_CHECK_ECO`` passed every item, among them
``pins stream: ok, 35 pins on the north edge in order``, ``pins link: ok,
2 pins on the east edge in order`` and ``ECO utilization: ok, 55.40% of
the core without fill, base 55.40%, +5.4 um2``. Pointed at the base's own
final database, the same check failed, as it must (``m_axis_tdata[31] on
the east edge``). Without the variable it printed the base's log line for
line.

Run times
---------

================================  ==============================================
step                              time
================================  ==============================================
``pins``, two detailed routes     1,686 s (1,909 s in a later build)
``repair`` with extraction        195 s
``final`` with extraction         146 s
``gds`` and ``compare``           17 s and 6 s
sign-off, timing and layout       about 17 minutes (``ir`` alone 1,029 s)
LVS                               2,093 s
clock tree check, three corners   about 5 minutes
================================  ==============================================

The revision was built three times from the same base, the second and third
time because the stage runner's hash changed between runs. All three
``final.def`` files were equal byte for byte.

Not run
-------

The DRC deck was started with LVS but had not ended when this record was
written. ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``size``, ``rtl`` and ``record`` were not run on the
revision, and neither were the scan shift and reset simulations. The
revision keeps the base's netlist apart from one diode, and ``equiv``
proves it equal to the synthesized netlist. No full ``make eco-signoff``
has been run.
