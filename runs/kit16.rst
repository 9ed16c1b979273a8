==========================================
kit16: first kit update ECO trial on gap16
==========================================

The kit update ECO (eco/, 4111be5) ran on a copy of run gap16's routed
database, on 4 threads, while run close16 was routing on 10. It reached the
ECO's global routes. Detailed routing was stopped twice at 10% of its first
pass, so the trial has no routed database, GDS or whole sign-off run.

Derived kit
===========

``make eco-kit`` read the platform's Liberty and gap16's final netlist:

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells banned
     - Cells in use
     - Instances
   * - Smallest drive of each SLVT function
     - 92
     - 23
     - 7,150
   * - 4-input AOI and OAI, every flavour and drive
     - 52
     - 6
     - 955
   * - Both rules (6 cells fall under both)
     - 138
     - 29
     - 8,105

The RC table scales 9 capacitances and the extraction rules 2,005
capacitance rows, with resistance unchanged. Extracted again with the derived
rules, the frozen design's total net capacitance rises 8.0%.

ECO stage
=========

.. code-block:: text

   Kit ECO: frozen design on the updated kit, setup WNS -31.8 ps TNS -430.0 ps on 34 endpoints, hold WNS 4.4 ps on 0 endpoints
   Kit ECO: frozen design on the updated kit, 53 slew and 0 capacitance misses
   Kit ECO: 7150 banned instances swapped within their footprint, 955 split into two cells
   Kit ECO: banned cells replaced, setup WNS -79.8 ps TNS -3275.9 ps on 149 endpoints, hold WNS 4.4 ps on 0 endpoints
   [INFO RSZ-0051] Resized 87 instances: 0 up, 0 up match, 0 down, 87 VT
   [INFO RSZ-0038] Inserted 10 buffers in 6 nets.
   Kit ECO: after repair, estimated on changed nets, setup WNS 10.4 ps TNS 0.0 ps on 0 endpoints, hold WNS 4.4 ps on 0 endpoints
   Kit ECO: after repair, estimated on changed nets, 2 slew and 0 capacitance misses
   Kit ECO: wires of 4164 nets destroyed for rerouting

Every SLVT instance of a smallest drive has an LVT twin of the same
footprint, which costs the 48 ps between the second and fourth lines. The
4-input AOI and OAI cells have no allowed cell of their footprint and become
two cells each. The figures after repair rest on estimated parasitics for the
split cells' new nets.

``make check-eco`` on the ECO's global-route database:

.. code-block:: text

   PASS banned: no instance of the 138 banned cells
   PASS changed: 1052 of 65655 frozen cells (1.60%) beyond the 8105 banned ones: 965 added, 87 resized, 0 moved, 0 removed, within 10%

``make check-eco-rejects`` failed both of its cases as it must (one banned
cell put back; 11.60% of the cells moved). Sign-off's lock, frozen, equiv,
structure, placement and size checks passed on that database (SIGNOFF
PARTIAL), so the split cells keep the function and the [frozen] table holds.

Not done
========

Detailed routing covers the whole die in its first pass however few nets
changed. On 4 threads beside close16's router (10 threads) the first tenth of
the pass took 7 min 35 s at 8.8 GB in the attempt whose log is kept, which
puts a pass at about 75 minutes. It was stopped while free memory fell to 7 GB
beside close16's router. The ECO repairs to 10 ps of setup and 0 ps of hold
margin, against the flow's 25 and 10 ps. The final ECO is to run on close16's
database once that is signed off.
