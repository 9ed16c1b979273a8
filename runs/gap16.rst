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

Next
====

- Detailed routing from this run's global routes, then fill, GDS and a
  whole sign-off run, which is the first to judge the pipelined grant.
