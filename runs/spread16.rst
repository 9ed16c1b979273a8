=====================================================
spread16: spreading the cells for the detailed router
=====================================================

Run route16 left detailed routing far from finished, with 95% of its
violations on M2 and M3. This run kept route16's netlist (d139ac9 at
INFLIGHT_ENTRIES 16) and changed only the physical settings, to see how far
they take the router's first pass. It ran on 8 threads from the floorplan
(`make global-route FLOW_WORK=build/r2 NUM_CORES=8`).

Cause
=====

The router's report of route16 was read by position. A fifth of its 6,623
violations lie within 0.3 um of an M5 supply pair, where the M2 to M5 via
stacks land every 0.54 um (3.6 times the density of violations elsewhere),
and 729 are M3 spacing violations against VSS. The rest follow the cells'
density: up to 177 violations in a 10 um square in the south strip and up
to 99 in region 1, where placement packed cells to the timing-driven target
of 0.60 while the core held 45.5% on average.

Changes
=======

.. list-table::
   :header-rows: 1

   * - Setting
     - route16
     - spread16
   * - M5 supply pairs (flow/pdn.tcl)
     - every 5.4 um
     - every 10.8 um over the cells, every 1.08 um over the macros in the
       macro grid, with M5 to M6 vias there
   * - Padding in global placement
     - none
     - one site on each side
   * - Padding in legalization
     - none
     - one site on each side (taken out again in grant16)
   * - Density target
     - lower bound + 0.20 (0.598)
     - lower bound + 0.10 (0.605 of a padded 54.0%)
   * - Global route adjustments (flow/global_route.tcl)
     - 0.25 on M2 to M7
     - 0.45 on M2, 0.35 on M3, 0.20 on M4, 0.15 on M5 to M7

The macro grid gives the waiter memory 178 supply vias instead of 38 and
the ring memory 404 instead of 122, counted on the floorplan database.

Results
=======

Placement spread further (HPWL 558 mm against 514 mm) and timing on the
placement's estimate improved from −32.7 ps to +5.4 ps. After the clock tree
and its repair the worst setup slack was +25.2 ps. Global routing found no
overflow and moved wire up from M2 and M3:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              403747        185115           45.85%             0 /  0 /  0
   M3              661259        399227           60.37%             0 /  0 /  0
   M4              607485        178469           29.38%             0 /  0 /  0
   M5              698984        288377           41.26%             0 /  0 /  0
   M6              528858        142105           26.87%             0 /  0 /  0
   M7              399789         60484           15.13%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 859548 um

The global routes read −131.1 ps on the same grant path as route16 (−265.5
ps there), over 1,332 endpoints. The stage's repair then took 30 minutes to
reach −70.2 ps at its 240th step, and the run was stopped there: this
netlist's grant path is replaced by the pipelined grant of run grant16.

The detailed router's first pass was judged on a scratch copy instead:
global routing with the same settings and one pass of detailed routing, 8
threads, on this run's clock tree database without the global route repair.

.. list-table::
   :header-rows: 1

   * - First pass of detailed routing
     - route16
     - spread16
   * - Violations at 40% of the pass
     - 7,094 after 12 min
     - 4,680 after 10 min
   * - Violations at 60%
     - 13,772 after 23 min
     - 8,584 after 19 min
   * - Violations after the pass
     - 31,907 after 59 min
     - 22,315 after 48 min

The first pass leaves 30% fewer violations. They are now spread over the
whole core rather than packed in the south strip, and a third are still M2
end-of-line keep-out. The supply pairs' columns still carry twice the
average. Later passes were not run on this netlist.

Next
====

- Keep these settings for the pipelined grant (run grant16). Legalization
  with padding failed there after the clock tree, so grant16 pads only in
  global placement.
