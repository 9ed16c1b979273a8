=====================================
route16: first routing of the netlist
=====================================

Run scan16's database after the clock tree was taken on through global
routing, detailed routing, fill and GDS on 8 threads (`make final
FLOW_WORK=build/r1 NUM_CORES=8`). Synthesis, placement and the tree were
reused from scan16, so the RTL is d139ac9 at INFLIGHT_ENTRIES 16.

Global routing
==============

The router found room everywhere. After its 30 congestion passes no layer
overflows, and 794 mm of wire uses a third of the derated tracks.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              565814        221712           39.18%             0 /  0 /  0
   M3              777371        423254           54.45%             0 /  0 /  0
   M4              597786        151957           25.42%             0 /  0 /  0
   M5              639739        213230           33.33%             0 /  0 /  0
   M6              462722        108105           23.36%             0 /  0 /  0
   M7              324446         26236            8.09%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 794132 um

Timing on the global routes was far worse than on the placement's estimate.
The tree's database read +26.2 ps at placement and −265.5 ps with the global
routes' parasitics, with 1,829 endpoints failing the 25 ps margin. The worst
paths run from the round-robin priority register through the grant to the
rings' parse pointers, all in the ring scheduler:

.. code-block:: text

   Startpoint: u_ring_sched.grant_priority_q[25]$_SDFFE_PN0P_
   Endpoint: u_ring_sched.g_ring[32].parse_q[9]$_DFFE_PP_
   Fanout    Cap   Slew  Delay   Time   Description
        2   13.9  184.5  131.0  558.6 ^ u_ring_sched.grant_priority_q[25]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
        7   23.5  201.2  122.2  955.3 v _067929_/Y (NAND2x1_ASAP7_75t_SL)
        3    4.1   40.7  153.6 1108.9 v _068624_/Y (AO33x2_ASAP7_75t_SL)
                            -265.5   slack (VIOLATED)

The nets on this path are routed at two to three times their placed length.
The priority register's output net carries 12.9 fF of wire against 4.0 fF on
the placement's estimate, and one two-pin net between cells 27 um apart along
x and 5 um along y takes 75 um of global route, 39 um of it on M5. The
placement packs region 1 (ingress and the 64 rings' state) densely and leaves
the south-east quarter of the core almost empty, so these nets detour around
crowded routing cells.

The first global routing kept the stage's 25 ps setup margin. repair_timing
then worked through every failing endpoint at about 6 s each; it had reached
+8.6 ps at its 380th step after 25 minutes, with most endpoints still to go,
and was stopped. The stage now repairs to zero margin
(flow/global_route.tcl), and the margin is judged on the extracted routed
design.

.. list-table::
   :header-rows: 1

   * - Global routing repair
     - Figure
   * - Setup endpoints failing before repair
     - 1,692
   * - Setup WNS after repair, before legalization
     - +0.01 ps
   * - Buffers inserted, cells resized (260 by Vt swap)
     - 75, 340
   * - Hold endpoints failing, hold buffers inserted
     - 333, 342
   * - Repair time
     - 1,466 s
   * - Setup WNS and TNS after legalization and rerouting
     - −7.24 ps, −9.43 ps
   * - Hold WNS, fast corner
     - +10.01 ps
   * - Instances, macros included
     - 63,085 (SLVT 14.2%)

Detailed routing
================

The first detailed route ran the router's stock 64 passes on 8 threads. Its
first pass took 59 minutes and left 24,876 violations, and the second pass
began with 31,907 and took 18 minutes for its first fifth, so the run was
stopped; at that pace the router would not finish in a working day. The route
stage now takes `DETAILED_ROUTE_END_ITERATION` from make's command line, and
the run was started again from the global routes with
`DETAILED_ROUTE_END_ITERATION=1`, which the router counts as its first two
passes.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 24876 violations.
       elapsed time = 00:59:06, memory = 22476.56 (MB).
   [INFO DRT-0199]   Number of violations = 31907.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 20% with 31907 violations.
       elapsed time = 00:18:04, memory = 23611.45 (MB).

Pin access found an access point for every one of the 229,054 standard-cell
pins and all 894 macro pins, so the violations do not come from unreachable
pins. Their kinds and places are read from the router's report of the second
run.
