=============================================
eco16: timing repair on gap16's routed layout
=============================================

Run gap16's sign-off left setup at −4.7 ps on 3 endpoints and slew over the
limit on 12 pins, on a layout whose routing, DRC and LVS pass. Both fixes were
tried on gap16's routed database (5_3_fillcell.odb), each on the parasitics
that sign-off extracts. The repair trial read sign-off's SPEF files. The swap
stage extracts for itself with the platform's rules, which gives the same SPEF
as sign-off's apart from the date line (compared on gap16's routed database).

Repair and routing again
========================

The first trial ran the flow's repair_design and repair_timing on the routed
design (setup margin 25 ps, hold margin 10 ps), legalized the new cells with
every other cell locked, and routed the changed nets again. It read the same
figures as sign-off before repair:

.. code-block:: text

   Route repair: before repair, setup WNS -4.7 ps TNS -9.2 ps on 3 endpoints, hold WNS 4.0 ps TNS 0.0 ps on 0 endpoints
   Route repair: before repair, 12 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
   [INFO RSZ-0051] Resized 28 instances: 3 up, 0 up match, 0 down, 25 VT
   [INFO RSZ-0032] Inserted 186 hold buffers.
   Route repair: 190 cells added, 26 resized, 0 moved, 0 removed
   Route repair: 439 nets to route again

The hold buffers serve only the 10 ps margin, since sign-off's hold already
passes. The router's first pass (8 threads) took 44 minutes, with 5 h 36 min
of CPU time, while gap16's hand-off views (4 threads) and two trials on 2
threads also ran, and left 1,653 violations, most of them M1 and M2 spacing
beside the new cells:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1653.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing      428    652      0     16      0      3      0      0      0      1      0
   Short                0     70      4    130      0     18      5     20      0     12      0
   eolKeepOut           0    114      0     60      0     18      0      0      0      3      0

Its second pass stood at 1,482 violations after 40% of the die when it was
stopped. Routing again costs more than the three endpoints are worth, so this
stage is not part of the flow.

Threshold voltage swaps
=======================

Every threshold flavour of an ASAP7 cell has the same footprint and pins, so a
swap should keep every routed wire valid. A trial with swaps alone and a 10 ps
margin took setup to +13.9 ps with 11 swaps. A stage timing-eco between route
and final was then written to do this with the flow's 25 ps margin, failing on
any change beyond a swap within one footprint, and run on a copy of gap16's
routed database (`make timing-eco FLOW_WORK=build/r6 NUM_CORES=8`):

.. code-block:: text

   Timing ECO: routed, setup WNS -4.7 ps TNS -9.2 ps on 3 endpoints, hold WNS 4.0 ps on 0 endpoints, 12 slew misses
   Timing ECO: 26 cells swapped to another threshold voltage, none added, moved or removed
   Timing ECO: after the ECO, setup WNS 27.1 ps TNS 0.0 ps on 0 endpoints, hold WNS 4.0 ps on 0 endpoints, 12 slew misses

All 26 swaps go from R or L to SL. The slack after the ECO is not valid,
however. The SPEF of the written database had 69 nets fewer than the routed
design's, and the database held 69 signal nets without a wire, every one of
them on a swapped cell. Its fill, GDS and sign-off run were stopped.

Two more runs found the cause. Without the global router's incremental mode,
the resizer's swap crashes in the router's callback:

.. code-block:: text

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

Inside the incremental mode, with the mode never ended, the swaps themselves
remove the wires, which the stage's new check caught:

.. code-block:: text

   Timing ECO: 26 cells swapped to another threshold voltage, none added, moved or removed
   Error: timing_eco.tcl, 106 Timing ECO: _001607_ lost its wires

A plain database swap in a session without the timing tools keeps the wire
(_066715_ from OA22x2_ASAP7_75t_R to OA22x2_ASAP7_75t_SL, net _001607_).

The stage was written again in that form (flow/timing_eco.tcl): the resizer
chooses the swaps in a session of its own and writes them to a file, and the
stage applies them as plain database swaps to the routed database, fails on
any swap outside one footprint or any routed net without its wires, and
reports the slack on the written database's own extraction. On the same copy
of gap16's routed database, with the script as committed except for two
reworded comments (13 min 13 s):

.. code-block:: text

   Timing ECO: routed, setup WNS -4.7 ps TNS -9.2 ps on 3 endpoints, hold WNS 4.0 ps on 0 endpoints, 12 slew misses
   Timing ECO: 26 cells swapped to another threshold voltage
   Timing ECO: 65795 routed nets keep their wires
   Timing ECO: after the ECO, setup WNS 25.9 ps TNS 0.0 ps on 0 endpoints, hold WNS 4.0 ps on 0 endpoints, 12 slew misses

The stage now stands between route and final. Fill, GDS and sign-off have not
run on its output, so the design's sign-off figures are still gap16's.

Result
======

The repair with new cells is not in the flow. The threshold voltage swaps
are, as the stage timing-eco, but no sign-off run has judged its output, so
gap16 stays the design's sign-off layout, with its setup and slew misses.

.. list-table::
   :header-rows: 1

   * - Trial
     - Changes
     - Setup at SS (flow's timer, sign-off's extraction)
     - Wires
   * - Repair and route again
     - 190 cells added, 26 resized
     - not measured after routing
     - 1,653 router violations after pass 0, stopped
   * - Swaps in the incremental mode
     - 26 swaps
     - +27.1 ps
     - 69 nets lost their wires
   * - Swaps chosen apart, applied to the database
     - 26 swaps
     - +25.9 ps
     - all 65,795 routed nets keep their wires

Next
====

- Run fill, GDS and a whole sign-off on the stage's output.
- Fix the 12 slew pins with a larger driver of the same footprint where one
  exists, or route their two nets again.
