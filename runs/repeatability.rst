Repeatability of the flow
=========================

The clean-checkout run of a30f8e4 and the second route, built stage by
stage in a warm folder from the same committed flow, differed by a few
picoseconds (routed ``core_clk`` setup -0.201 against -0.223 ns in the
flow's view, sign-off hold +0.032 against +0.029 ns). A rebuild at the
pinned thread count must give the same database, so the two builds were
compared stage by stage.

Inputs
------

Every stage's hash file was identical in both builds, and every OpenROAD
log read ``Using 4 thread(s)``. The tools, the kit and the sign-off
command's SDC helper were all older than both builds. Stale inputs were
therefore not the cause. Three inputs were read without being hashed: the
sign-off command's ``sdc.tcl``, which the SDC sources, the environment
variable ``XSENC_SDC_DRIVERS``, which the SDC reads, and the thread count.

Where the builds part
---------------------

``synth.v``, ``floorplan.odb``, ``scan.odb``, ``pdn.odb`` and the global
placement were byte-identical in both builds and in a third rebuild. The
placed databases differed, although the logs were identical and a dump by
name found the same cells, places and connections in all three. Only the
database ids of the eight port buffers of ``scan_out`` (``input25123`` to
``input25130``) and their nets were swapped. Those ids had belonged to the
eight tie cells of ``scan_out``, which ``flow/scan_stitch.tcl`` destroys
just before ``buffer_ports`` runs. The script destroyed them in the order
of ``lsort -unique`` over their object handles, and a handle is written
from a memory address, so the order changed with the address layout.

The clock tree and global route matched by name. Detailed routing read
the swapped ids and went another way from its first pass::

    [INFO DRT-0186] ... 32492/29554 (warm build)  32497/29569 (clean checkout)

Three runs of the router's first iteration at 4 threads on one database
ended with the same 11,900 violations each time, and a database that
differed only in those ids ended with 11,984. The router is repeatable, and
the id order was the only difference.

Fix
---

The ties are destroyed in the order of their net names, looked up by name.
Run three times, with and without address randomization, the stitch step
then gave the port buffers the same ids in ascending order, and the chains
were unchanged. The Makefile hashes the thread count, ``sdc.tcl`` and
``XSENC_SDC_DRIVERS`` into every stage.

Not checked here: a repeat of the whole flow with the fix. Two builds of
the fixed flow from clean checkouts, to the final database, are compared
in the run of record.
