===========================================
grant16: the pipelined grant, spread layout
===========================================

The RTL of 9905b2f registers the ring scheduler's one-hot grant and applies
it to each ring's state a cycle later, because sign-off of run route16
missed setup by 103.6 ps on the grant (setup/func/SS: −0.10364 ns,
u_ring_sched.g_ring[19].grant_ready_q to u_ring_sched.g_ring[36].parse_q[0]).
This run takes that RTL at INFLIGHT_ENTRIES 16 through the flow with the
spreading settings of run spread16, from synthesis, on 8 threads (`make
global-route FLOW_WORK=build/r3 NUM_CORES=8`).

Synthesis and placement
=======================

Synthesis gives 7,776 um2 of cells by Yosys's count (7,580 before), or
7,915 um2 by the cells' footprints, which the floorplan check counts, so the
core fixed for the earlier RTL starts at 51.1%, outside the check's 1 point.
The run went on with that core; the outline is derived again for run gap16. There are 10,670 scan flops, 277 more than before (the one-hot
grant register, a second ready bit per ring and a fifth descriptor buffer
entry), stitched into 8 chains of 1,333 and 1,334 flops.

The first attempt also padded every cell by a site in legalization. After
the clock tree, the repair's hold buffers for the bank inputs found no room
in the shadow channel between the bank columns:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 7 instances:
   [INFO DPL-0035]  u_shadow.bank_wdata\[499\]$_DFF_P_
   [INFO DPL-0035]  u_shadow.g_pair\[1\].second\[143\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Legalization now runs without padding (flow/config.mk), and global placement
keeps its padding of a site on each side. Placement was redone from the
repair step.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Detailed placement
     - 3 min 54 s
     - +24.0
     - −15.3 (ideal clocks)
   * - Clock tree and repair
     - 15 min 27 s
     - +25.1
     - −29.6, on a scan input in the shadow (RSZ-0064)
   * - Global routing and repair
     - 14 min 57 s
     - +1.0 (−9.6 before repair)
     - +9.6 after 302 hold buffers

Global routing
==============

No layer overflows, and the pipelined grant needs less wire than route16
(769 mm against 794 mm, and 860 mm for the old grant in spread16):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              402417        177636           44.14%             0 /  0 /  0
   M3              661259        383724           58.03%             0 /  0 /  0
   M4              607485        155994           25.68%             0 /  0 /  0
   M5              698984        251029           35.91%             0 /  0 /  0
   M6              528858        102870           19.45%             0 /  0 /  0
   M7              399789         37970            9.50%             0 /  0 /  0

The global routes read −9.6 ps before repair (−265.5 ps in route16 and −131.1
ps in spread16), on a doorbell's tail register and a ring's window clock gate
enable, and four resized cells took that to +1.0 ps. The grant no longer
shows among the worst paths.

Detailed routing
================

The route stage ran the router's stock 64 passes on 10 threads (`make route
FLOW_WORK=build/r3 NUM_CORES=10`). Two repair trials on route16's routed
database (4 threads each, the first with a router of its own) ran beside its
first 25 minutes and for 32 minutes of its second and third passes. The violations fell
to a handful by the fifth pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time
     - Violations after the pass
     - route16 (8 threads)
   * - 0
     - 33 min
     - 21,219
     - 31,907 (59 min)
   * - 1
     - 51 min
     - 2,928
     - 6,623 (76 min)
   * - 2
     - 31 min
     - 1,959
     - not run
   * - 3
     - 23 min
     - 59
     - not run
   * - 4 to 16
     - 1 to 5 min each
     - 4, then 3, then 2
     - not run

The last two never clear. Both are M4 spacing between a bank's obstruction
and the rdata[0] pin of the bank stacked on it, where the two banks of a
column abut at y = 121.2 um:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_shadow.u_bank2.u_macro net:u_shadow.u_bank0.rdata\[0\]
   	bbox = (53.8480, 121.2000) - (53.8720, 121.2480) on Layer M4
   violation type: Metal Spacing
   	srcs: inst:u_shadow.u_bank3.u_macro net:u_shadow.u_bank1.rdata\[0\]
   	bbox = (70.8480, 121.2000) - (70.8720, 121.2480) on Layer M4

The pin's wire cannot keep its spacing to the lower bank's M4 obstruction,
so the banks of a column need a gap between them (flow/macros.tcl places
them flush). The router then spends its remaining passes on these two.

The router's 3 hours 28 minutes ended at 23:51 with 5_route.odb written.
The final stage was then started from a second checkout of the same
commit, whose flow/config.mk held a setting line of a post-route repair
stage that the first checkout's flow.mk counted as a later stage's setting.
The synthesis stamp therefore differed, and the stage rules removed the
run's outputs from synthesis on, as they must when inputs change. The routed
database was lost before fill, GDS or sign-off, so this run has no sign-off
figures. The setting line is gone (951fb8e), and run gap16 repeats the flow
with the banks stood apart.

Next
====

- Run gap16: the banks of each column 0.48 um apart, so that the router can
  clear the last two violations; then fill, GDS and a whole sign-off run.
- A post-route repair stage for the last hold, slew and setup misses, on
  sign-off's extracted parasitics.
