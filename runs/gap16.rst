=============================================
gap16: banks apart, outline for the new grant
=============================================

Run grant16's router kept two M4 spacing violations where the banks of each
column abut, and its netlist starts at 51.1% of the core fixed for the
earlier RTL. This run takes the pipelined grant (9905b2f) with the banks of
each column ten M4 tracks (0.48 um) apart and the outline derived again for
50% (e0643d4), from synthesis, on 8 threads, from a clean second checkout
(`make global-route FLOW_WORK=build/r4 NUM_CORES=8`).

Floorplan and placement
=======================

.. code-block:: text

   Floorplan: cells 7914.6 um2, macros 5954.1 um2
   Floorplan: core 135.270 x 205.200 um, die 139.590 x 209.385 um, starting utilization 50.0%
   Macros: u_shadow.u_bank0.u_macro MY at (37.152 121.200) to (53.872 205.200)
   Macros: u_shadow.u_bank2.u_macro MY at (37.152 36.720) to (53.872 120.720)

`make check-floorplan` passes on the global placement (outline 1.5, 50.0%
at the start, each lower bank 0.480 um under the upper one, reserved M7
tracks, 8 chains of 1,333 and 1,334 flops), and so do `make check-flow`,
`make check-floorplan-rejects` and `make early`.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - Detailed placement
     - 3 min 56 s
     - +49.8
     - −15.3 (ideal clocks)

Placement holds 58,778 instances (SLVT 14.7%), 17.6% over 50,000.

Clock tree and global routing
=============================

After the tree and its repair (17 min 22 s) setup reads +32.3 ps and hold
+2.5 ps. Global routing finds no overflow, with 766 mm of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              416754        181747           43.61%             0 /  0 /  0
   M3              684267        381773           55.79%             0 /  0 /  0
   M4              625962        159488           25.48%             0 /  0 /  0
   M5              721357        246613           34.19%             0 /  0 /  0
   M6              541368        100497           18.56%             0 /  0 /  0
   M7              410015         35447            8.65%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 766313 um

The global routes read −6.6 ps on 2 endpoints before repair (a ring's clock
gate enables), and +0.1 ps after one cell was resized. Hold was repaired to
+10.0 ps with 249 buffers. The stage's own report was still running when
this record was written, so its final figures are not in it.

Detailed routing
================

The router ran from this run's global routes on 10 threads
(`make route FLOW_WORK=build/r4 NUM_CORES=10`) and finished in 2 h 25 min
with 22 h 23 min of CPU time and no violation, with no other run of the
project beside it. The banks' 0.48 um gap removed the two M4 spacing
violations that grant16's router could not clear.

.. list-table::
   :header-rows: 1

   * - Router pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 6
   * - gap16
     - 21,396
     - 2,516
     - 1,910
     - 40
     - 5, 5, 0
   * - grant16
     - 21,219
     - 2,928
     - 1,959
     - 59
     - 4, 3, 3, then 2 to the last pass (8 after pass 17)

.. code-block:: text

   [INFO DRT-0198] Complete detail routing.
   Total wire length = 638872 um.
   Total number of vias = 759357.
   [INFO DRT-0267] cpu time = 22:23:12, elapsed time = 02:24:43, memory = 22544.45 (MB), peak = 27329.97 (MB)
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Fill, the final report and GDS took 8 minutes (`make final`). The final
report reads −4.67 ps of setup slack with −9.25 ps in all at the slow corner.

Sign-off
========

`signoff run signoff/tpe.toml -D results=build/r4/results/asap7/tpe/base
--out build/signoff/gap16 -j 10 --record` ran every check in both modes at
SS, TT and FF in 25 min 45 s. Its verdict is SIGNOFF FAIL only because the
routing, DRC and LVS rows of signoff/pending, written for route16, had
nothing left to fail under them. Those rows are removed.

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 449 s
           fail pending/*: nothing fails under the pending row tpe:lvs: remove the row
   OPEN  electrical   11 of 13 items passed, 725 s
           fail slew/func/SS: 12 pins over; worst _086481_/B2 0.3265 ns (at most 0.32), _086478_/B2 0.3265 ns (at most 0.32)
   OPEN  slack        41 of 42 items passed, 728 s
           fail setup/func/SS: -0.004668 ns (at least 0), u_ring_sched.land_ring_q[7]$_DFF_P_/QN to u_ring_sched.g_ring[63].u_window_gate.u_cell/ENA; 3 of 22280 endpoints miss, by 0.009246 ns in all
   OPEN  ir           0 of 2 items passed, 1024 s
           fail drop/VDD: 3.2441 % (at most 3), 22.7 mV at u_inflight.u_waiter_ram.u_macro (92.626, 199.104)
           fail drop/VSS: 3.0739 % (at most 3), 21.5 mV at u_inflight.u_waiter_ram.u_macro (92.626, 198.336)
   OPEN  clocks       15 of 16 items passed, 1372 s
           fail port_skew/func/SS/core_clk: 0.069283 ns (at most 0.0625), u_ring_sched.g_ring[51].window_q[9]$_SDFF_PP0_/CLK at 0.422, mean 0.3527; 1 of 590 port registers over
   FAIL  drc          3 of 4 items passed, 1422 s
   FAIL  routing      6 of 7 items passed, 1467 s

.. list-table::
   :header-rows: 1

   * - Check
     - route16
     - gap16
   * - Router violations (sign-off's check)
     - 5,940
     - 0
   * - LVS shorts and opens
     - 358 shorts
     - 0 and 0
   * - DRC deck
     - 169 markers in 8 classes beyond a stock block's
     - none beyond a stock block's classes
   * - Setup at SS, func
     - −103.6 ps, 624 endpoints
     - −4.7 ps, 3 endpoints
   * - Hold, worst corner
     - −1.5 ps at FF
     - +4.0 ps at FF
   * - Clock-pin slew at TT
     - 151.6 ps on 54 pins
     - 34.4 ps (at most 60)
   * - Port register skew at SS, core_clk
     - 51.7 ps
     - 69.3 ps on 1 of 590 (at most 62.5)
   * - Slew at SS
     - 82 pins, up to 0.4235 ns
     - 12 pins, up to 0.3265 ns
   * - Static IR drop, VDD and VSS
     - 5.44% and 5.15%
     - 3.24% and 3.07%
   * - Power on the workload at TT
     - 40.9 mW
     - 41.27 mW

The bench passes its 12 runs on the RTL and on the synthesized and final
netlists (the latter from four start states), equivalence, crossings, coverage
(99.75% of lines, 99.0% of branches) and mutants (29 of 30, 20 of 20) pass,
and the three throughput goals read 1,000 per 1,000 cycles.

The project's own checks on the final database: `make check-floorplan`
(outline 1.5, 50% at the start, reserved M7 tracks: 727 of 727 obstructed, no
block shape within a spacing of one), `make scan-shift` (8 chains of 1,333 and
1,334 flops, each shifted with no mismatch), `make check-power-sources` and
`make xcheck` pass. `make check-cells` passes the SLVT share (13.9%) and fails
the instance count, 65,655, 31.3% over 50,000.

Diagnosis
=========

Setup. The three misses end at clock gate enables of the rings' window
registers, fed from the landing ring register through the ring compare and
the window arithmetic (about 1.04 ns of logic). A clock gate's enable is
checked against the gate's own clock pin, which the tree reaches 125 ps
before the launching register (0.244 ns against 0.369 ns at SS), so these
paths give up that much of the period.

Port register skew. g_ring[51].window_q[9] sits behind its ring's window
clock gate, so its clock arrives one gate later than the registers around it.
At TT it reads 49.2 ps, and at FF every port register is within 39.3 ps,
both inside the bound.

Slew. The 12 pins are loads of two nets, at most 6.5 ps over the limit.

IR drop. Both rails peak at the waiter memory's supply pins, near the north
edge. The standard cells drop at most 16.8 mV on VDD (2.4%), at the core
clock's register tree buffer in region 1, and 13.7 mV on VSS. The memory
draws its 1.2 mW through its own pins, between the VDD bumps at y 181.1 and
the VSS bump row along the north edge.

Layout
======

.. image:: gap16_final.png
   :width: 360

The final layout (`make final`), drawn by scripts/layout_image.tcl.

Next
====

- Repair the setup, slew and hold margins on the routed design with sign-off's
  parasitics, and route only the changed nets again.
- Strengthen the waiter memory's supply connection, which needs the floorplan
  stage and a new detailed routing.
- Clock the port register behind the window gate nearer the mean.
