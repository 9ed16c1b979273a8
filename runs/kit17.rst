=====================================================
kit17: kit update ECO on close17's signed-off layout
=====================================================

The kit update ECO ran on run close17's final database, the frozen design's
signed-off layout, with the scripts of f385583 (``make eco
FLOW_WORK=build/eco17 ECO_FROZEN=build/close17/results/asap7/tpe/base
NUM_CORES=8``, setup margin 10 ps, hold margin 10 ps). No other router ran
beside it, because its detailed routing needs about as much memory as a full
route (27.2 GB at its peak here). Run clean18 (8 threads) ran beside its first
70 minutes, and sign-off's release bars on close17 (6 jobs) for 43 minutes
later on. It was stopped in its third routing attempt, so it has no routed
database, GDS or sign-off run.

Derived kit
===========

``make eco-kit`` read the platform's 29 Liberty files (835 cells) and
close17's final netlist:

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells banned
     - Cells in use
     - Instances
   * - Smallest drive of each SLVT function
     - 92
     - 24
     - 7,214
   * - 4-input AOI and OAI, every flavour and drive
     - 52
     - 7
     - 481
   * - Both rules (6 cells fall under both)
     - 138
     - 31
     - 7,695

The RC table scales 9 capacitances and the extraction rules 2,005
capacitance rows on M1 to M7, with resistance unchanged. Every banned SLVT
instance has an LVT twin of its footprint and is swapped in place. The 481
AOI211x1 and AOI22x1 and OAI22x1 instances have no allowed cell of their
footprint and function, and each becomes two cells.

ECO stage
=========

.. code-block:: text

   Kit ECO: frozen design on the updated kit, setup WNS 4.9 ps TNS 0.0 ps on 0 endpoints, hold WNS 5.7 ps on 0 endpoints
   Kit ECO: frozen design on the updated kit, 0 slew and 0 capacitance misses
   Kit ECO: 7214 banned instances swapped within their footprint, 481 split into two cells
   Kit ECO: banned cells replaced, setup WNS -38.9 ps TNS -1673.1 ps on 99 endpoints, hold WNS 5.7 ps on 0 endpoints
   [INFO RSZ-0051] Resized 94 instances: 0 up, 0 up match, 0 down, 94 VT
   Kit ECO: banned cells replaced and swaps applied, setup WNS 10.1 ps TNS 0.0 ps on 0 endpoints, hold WNS 5.7 ps on 0 endpoints
   [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
   [INFO RSZ-0032] Inserted 86 hold buffers.
   Kit ECO: after repair, estimated on changed nets, setup WNS 10.1 ps TNS 0.0 ps on 0 endpoints, hold WNS 10.0 ps on 0 endpoints
   Kit ECO: wires of 2197 nets destroyed for rerouting

The updated capacitance alone takes the frozen design's setup from +25.3 ps
(the flow's extraction of close17 with the kit's rules) to +4.9 ps on the
derived rules, so the 25 ps that the plan keeps was nearly all used. The
banned cells' replacements cost another 43.8 ps. 94 threshold voltage swaps,
chosen by the resizer in a session of its own and applied by odb so that the
wires stay, bring setup to +10.1 ps. The hold repair adds 86 buffers for the
flow's 10 ps margin, and no endpoint needed a delay cell of its own.

``make check-eco`` on the ECO's global-route database (ECO_DB, 6_eco_grt.odb),
whose cells are those that the routed ECO would keep:

.. code-block:: text

   PASS banned: no instance of the 138 banned cells
   PASS changed: 663 of 66012 frozen cells (1.00%) beyond the 7695 banned ones: 569 added, 94 resized, 0 moved, 0 removed, within 10%

The 569 added cells are the 481 inner halves of the split cells, the 86 hold
buffers and the 2 slew buffers.

Detailed routing
================

The ECO routed the 2,197 nets whose pins changed or moved and kept every
other wire. The router took 56 minutes for its first pass on 8 threads and
54 for the second, and stopped 12 minutes into the third:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 7386.
   [INFO DRT-0199]   Number of violations = 1317.
   [ERROR DRT-1231] Pin u_inflight.g_entry\[15\].page\[24\]$_DFF_P_/SI does not have access point
   Kit ECO: DRT-1231 on u_inflight.g_entry\[15\].page\[24\]$_DFF_P_/SI, destroying the wires of _006504_

The pin's net, _006504_, was not changed by the ECO, and no cell within 2 um
of the flop was added or moved (two AND4x1 neighbours changed only their
threshold voltage, which keeps the layout). The router reaches the pin only
when a later pass rips up the net, and then finds no access point. The ECO's
routing session destroys that net's wires and routes again, as it was
written to do, but the router keeps none of the first session's passes, so
the second attempt started again from the first pass. In that attempt the
same happened in the third pass on another unchanged net:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8696.
   [INFO DRT-0199]   Number of violations = 2619.
   [ERROR DRT-1231] Pin u_ring_sched.g_ring\[47\].window_q\[6\]$_SDFF_PP0_/SE does not have access point

Both pins are scan pins of SDFH flops in dense logic (the in-flight keys and
the ring windows). The third attempt would have needed another two hours and
more than the session had left, so the run was stopped at 4 h 55 min.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Pass 0
     - Pass 1
     - Pass 2
   * - 1 (changed nets only)
     - 7,386 violations, 56 min (7 h 6 min of CPU time)
     - 1,317, 54 min (6 h 53 min)
     - DRT-1231 at 40%, after 12 min
   * - 2 (and _006504_)
     - 8,696, 50 min (6 h 23 min)
     - 2,619, 47 min (6 h 0 min)
     - DRT-1231 at 90%, after 31 min

Fix
===

The ECO now destroys every signal wire after its incremental global route
and routes the whole design on the global routes (ace867f), as a full route
does, so that no pin is reached for the first time in a late pass. On
kit17's global routes 66,564 of the 66,758 signal nets have guides. The 194
without are the split cells' internal nets. This record took it that the
router would route them without guides, as the incremental route was thought
to have done. That was never seen, because no route of this run finished, and
run kit18 found the router leaving all 194 unrouted. close17's full route
took 2 h 4 min on 14 threads, about what one incremental attempt took here
on 8.

The new form ran once on close17 (``make eco`` at ace867f, 14 threads) as
far as the first pass of its detailed routing. Every figure up to the repair
equalled kit17's, 65,064 signal nets lost their wires, and the router read
732,646 guides and reached half of its first pass in 9 min 19 s at 19.6 GB.
It was stopped there so that the session could end between runs, so this
form has not yet routed a database.

Not done
========

No ECO database was routed, so the ECO's sign-off, ``make check-eco`` on a
routed database, its hand-off set and release 1.0 wait for the next run. The
figures after repair above rest on the flow's estimates for the changed nets.
