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

The first detailed route ran the router's stock 64 passes on 8 threads, beside
a hand-off trial (4 threads) for its first few minutes only. Its first pass
took 59 minutes and left 31,907 violations by the router's count at the end of
the pass (24,876 before that count), and the second pass took 18 minutes for
its first fifth, so the run was stopped; at that pace the router would not
finish in a working day. The route stage now takes
`DETAILED_ROUTE_END_ITERATION` from make's command line, and the run was
started again from the global routes with `DETAILED_ROUTE_END_ITERATION=1`,
which the router counts as its first two passes.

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
pins.

The second run's two passes took 2 h 11 min (55 and 76 minutes, 16 h 52 min
of CPU time), beside a 10-minute sign-off rehearsal, and left 6,623
violations, which the router's report sorts as below. Nearly all are spacing
and end-of-line rules on M2 and M3, where cell pins are reached, and 40% lie
in the south strip below y = 40 um, between x = 20 and 100 um, under the bank
columns and in the register strip. The router does not lack tracks there on
average (M2 and M3 at 39% and 54% of their derated tracks), so the cells'
pins are packed too densely for it to reach them cleanly.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6623.
   [INFO DRT-0267] cpu time = 09:47:49, elapsed time = 01:16:01, memory = 23720.03 (MB), peak = 27026.41 (MB)

.. list-table::
   :header-rows: 1

   * - Rule
     - M2
     - M3
     - M4
     - Other layers
   * - End-of-line keep-out
     - 2,157
     - 511
     - 409
     - 63 on M5
   * - Metal spacing
     - 135
     - 977
     - 109
     - 33 on M1, 29 on M5
   * - Short
     - 378
     - 298
     - 84
     - 13 cut shorts
   * - End-of-line spacing
     - 454
     - 164
     - 91
     -
   * - Cut spacing
     -
     -
     -
     - 122 on V3, 87 on V4
   * - Recheck
     - 241
     - 188
     - 28
     -

The design was taken through fill and GDS as it stands (`make final`, 8
minutes), so that the whole sign-off run measures every kind of miss.

Layout
======

.. image:: route16_final.png
   :width: 360

The final layout after two passes of detailed routing (`make final`), drawn
by scripts/layout_image.tcl. Region 1 and the register strip along the south
edge are full, and the south-east corner of the core below the parser's
logic holds only filler cells.

Next
====

- Spread the south strip and region 1 before detailed routing: a lower
  placement density or padding there, or global-route adjustments on M2 and
  M3 above the platform's 0.25, judged by the router's count after its first
  pass.
- Shorten the grant's nets, which the global routes read at two to three
  times their placed length.

Sign-off
========

A whole sign-off run on the final database and GDS (`signoff run
signoff/tpe.toml -D results=build/r1/results/asap7/tpe/base -j 14 --record`)
took 24 minutes and judged both modes at SS, TT and FF. It passed lock,
design, bench, coverage, mutants, gatesim (24 of 24 runs on the final
netlist), equivalence, RTL, structure, crossings, size, placement, macros,
grid, antenna (the kit has no rules), power, corners, parasitics, sdc,
constrained, exceptions and goals, and wrote runs/signoff.csv. These missed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - slack
     - setup −103.6 ps at SS in mode func (624 of 21,724 endpoints, worst
       u_ring_sched.g_ring[19].grant_ready_q to g_ring[36].parse_q[0]);
       +181.1 ps at TT, +242.3 ps at FF, +4.79 ns in shift; hold −1.5 ps at
       FF on 2 scan inputs, +14.9 ps at SS
   * - routing
     - 5,940 violations in sign-off's router check
   * - drc
     - 169 markers in 8 rules that stock blocks do not break (M4.S.2 76,
       M4.S.1 42, M4.AUX.3 26, V4.S 15, M5.S.2 4, V3.S.2 3, M5.AUX.3 2, V5.S
       1), in 59 of the die's 294 windows; 28,082 markers in 16 rules that
       stock blocks break too are not judged
   * - lvs
     - 358 shorts, among them VDD to VSS; the macros are black boxes
   * - ir
     - 5.73% on VDD and 7.27% on VSS (50.9 mV), worst at the waiter memory
       on the north edge, with the supplies fed at 12 bump points a rail
   * - clocks
     - clock pin slew up to 151.6 ps against 60 ps at TT, 54 of 10,398 pins
   * - electrical
     - slew over 0.32 ns on 82 pins at SS (worst 0.4235 ns at a ring's
       clock gate enable) and 2 pins at TT and FF

Power on the workload run is 40.9 mW, of which 30.4 mW is the six macros'
stated power, 5.3 mW the clock and 0.94 mW leakage. The macros' views are
typical only, so power, IR drop and every path through a macro are estimates.

The project's own checks on the final database: the floorplan check passes
(reserved tracks: 6,026 M7 shapes, none within a spacing of a reserved
track; 8 chains of 1,299 to 1,300 flops), the scan shift simulation passes on
all 8 chains, the four-state reset run passes, the SLVT share is 14.2%, and
the instance count misses (63,085, 26.2% over 50,000). `make
check-reserved-rejects` on the routed database fails the floorplan check, as
it must, on the two shapes of a wire laid on a reserved track.

`make handoff` on the final database (`HANDOFF_DB` and `HANDOFF_GDS` set to
route16's, 4 threads) took 16 minutes and passed its checks: 546 signal pins
alike in the abstract, the netlist (63,085 instances) and the three timing
models, 875 arcs in each, and the abstract's M7 open on all 719 reserved
tracks. The views carry the layout's open misses.
