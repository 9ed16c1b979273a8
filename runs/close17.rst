=============================================
close17: fixes for close16's sign-off misses
=============================================

Run close16's sign-off left hold on input paths, one slew net, the clock-pin
slew of the ring reset synchronizer and a crossing at the scan lockup latch
open. This run takes the frozen RTL (2bc94b9) with one fix for each cause
through the flow again. Its folder started with close16's Yosys netlist and
stamps only. The netlist stage's inputs were unchanged, so Yosys did not run
again, and the constraint change redid every stage from the synthesized
database on. It was built with
``make global-route FLOW_WORK=build/close17 NUM_CORES=8`` from 9dedc8f,
global routing again from 2e274bb, and
``make final FLOW_WORK=build/close17 NUM_CORES=14`` from 87af0a6. The stages
after routing read the scripts of 39d3dba, the ones on disk when they
started. The stages up to the first global routing ran beside two ECO trials
on close16's databases (4 and 5 threads) and CI speed trials (2 threads).
Global routing again and the flow stages after it had no other run of the
project beside them, but for a one-thread timing check during the detailed
route's first 9 minutes. At 39d3dba every stage's inputs are the ones this
run used, and ``make signoff-frozen`` found every stage up to date.

Causes and fixes
================

Crossing at the lockup latch
----------------------------

The stitch of b5bab84 puts a ring_clk flop that no core_clk register feeds
ahead of the lockup latch (close16's chain ended on the core reset
synchronizer's first stage).

.. code-block:: text

   Scan: chain 5 opens with 266 ring_clk flops and the lockup latch
   Scan: chain 5 has 1334 flops

Hold on input paths
-------------------

The flow's constraints now ask every input path for 25 ps more hold than
sign-off's modes (``input_min_delay`` of −25 ps in mode ``flow``,
constraints/tpe.sdc), which covers the 19.5 ps that extraction took from the
global route's estimate in close16.

The repair after the tree then left 70 ps of hold open on atc_data into the
completion registers (``u_inflight.completion_tag_q``), which hang on a leaf
48 ps after the port registers' mean at the fast corner:

.. code-block:: text

   [INFO RSZ-0046] Found 2097 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack min -70.38

The resizer weighs a hold buffer against the setup slack of the whole
driving net, and atc_data's nets also feed the free-slot select, which has
little setup slack. Repair on the global routes fixed most of these, and a
new hook after global routing (flow/global_route_post.tcl) puts a delay cell
in front of each endpoint pin that stays under the 10 ps margin:

.. code-block:: text

   [INFO RSZ-0046] Found 221 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Hold: pass 1, 4 endpoints under the margin, worst -18.819113 ps
   Hold: pass 2, 3 endpoints under the margin, worst -6.711520 ps
   Hold: pass 3, 1 endpoints under the margin, worst 4.514028 ps
   Hold: 8 delay cells inserted at endpoints
   worst slack max 1.17
   worst slack min 9.59

The first global routing of this run, without the hook, was replaced by
this one. The timing ECO stage after routing now also counts hold and slew
misses with sign-off's own modes, and repairs any with new cells and an
incremental route.

Slew
----

The AO21x1 that drove ring 49's config gate enable over 91 um read 255 ps on
the placement estimate and 322 ps after extraction. Slew repair now aims 30%
inside the limit (SLEW_MARGIN 30):

.. code-block:: text

   [INFO RSZ-0034] Found 61 slew violations.
   [INFO RSZ-0039] Resized 10 instances.
   [INFO RSZ-0038] Inserted 131 buffers in 59 nets.

Clock-pin slew at TT
--------------------

The post-tree hook moves every sink more than 80 um from its leaf buffer to
buffers of its own, at most 60 um apart:

.. code-block:: text

   Clock tree: u_ring_reset.stage\[0\]$_DFF_PN0_/CLK moved from clkbuf_4_0__f_ring_clk_regs to clknet_far_2, 3 buffers over 127.0 um
   Clock tree: u_ring_reset.stage\[1\]$_DFF_PN0_/CLK moved from clkbuf_4_0__f_ring_clk_regs to clknet_far_2, 3 buffers over 127.0 um

On the global routes' database the two flops' clock pins read 12.3 ps of
slew at the slow corner (placement estimate).

Global routing
==============

No overflow, 780,725 um of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              416844        183915           44.12%             0 /  0 /  0
   M3              684267        384503           56.19%             0 /  0 /  0
   M4              625962        165995           26.52%             0 /  0 /  0
   M5              721357        248217           34.41%             0 /  0 /  0
   M6              541368        100088           18.49%             0 /  0 /  0
   M7              355532         46190           12.99%             0 /  0 /  0

On the placement estimate the latest port registers (atq_data) are clocked
62.5 ps after the port registers' mean at SS, against 50 ps in close16, whose
sign-off read 29.1 ps.

Detailed routing and the timing ECO
===================================

The router finished with no violation in 2 h 4 min on 14 threads, with
25 h 12 min of CPU time and a peak of 29.4 GB, beside only the one-thread
check for its first 9 minutes. close16's router took 2 h 26 min on 10
threads, with 22 h 36 min of CPU time and 28.0 GB, beside the kit16 ECO trial
(4 threads) for its first 78 minutes. Each count below is the router's own
at the end of its pass (DRT-0199):

.. list-table::
   :header-rows: 1

   * - Router pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 7
   * - close17
     - 19,802
     - 2,570
     - 1,553
     - 47
     - 4, 3, 3, 0
   * - close16
     - 20,857
     - 2,458
     - 1,553
     - 36
     - 8, 8, 0

.. code-block:: text

   [INFO DRT-0267] cpu time = 25:11:52, elapsed time = 02:03:41, memory = 24615.75 (MB), peak = 29432.73 (MB)
   [INFO ANT-0002] Found 0 net violations.
   Timing ECO: routed, setup WNS -24.2 ps TNS -88.8 ps on 8 endpoints, hold WNS 5.7 ps on 0 endpoints, 0 slew misses
   Timing ECO: 26 cells swapped to another threshold voltage
   Timing ECO: 66189 routed nets keep their wires
   Timing ECO: mode func, hold WNS 5.8 ps on 0 endpoints, 0 slew misses
   Timing ECO: mode shift, hold WNS 5.8 ps on 0 endpoints, 0 slew misses
   Timing ECO: no hold or slew miss, the swapped design is the routed design
   Timing ECO: after the ECO, setup WNS 25.3 ps TNS 0.0 ps on 0 endpoints, hold WNS 5.7 ps on 0 endpoints, 0 slew misses

The stage swapped 26 cells to a faster threshold voltage of the same
footprint. With sign-off's own modes the extracted design had no hold or
slew miss, so no cell was added after routing. The hold figure of the flow's
own constraints includes the 25 ps asked of the inputs.

Sign-off
========

``make signoff-frozen FLOW_WORK=build/close17 NUM_CORES=14`` with
SIGNOFF_JOBS=14 in the environment found every flow stage up to date and ran
``signoff run signoff/tpe.toml --record`` in both modes at SS, TT and FF in
23 minutes, beside the hand-off views (2 threads), with signoff/pending
empty:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 361 s
   PASS  electrical   13 of 13 items passed, 536 s
   PASS  slack        42 of 42 items passed, 548 s
   PASS  ir           2 of 2 items passed, 1180 s
   PASS  clocks       16 of 16 items passed, 1393 s
   SIGNOFF PASS tpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack | setup/func/SS | 0.02421 ns (at least 0), atc_data[13] to u_inflight.pending_tag[2]$_DFF_P_/D
   slack | hold/func/FF | 0.005825 ns (at least 0), u_ring_sched.g_ring[61].parse_q[0]$_DFFE_PP_/QN to u_ring_sched.g_ring[63].parse_q[1]$_DFFE_PP_/SI
   slack | hold/func/TT | 0.015703 ns (at least 0), u_shadow.bank_wdata[33]$_DFF_P_/QN to u_shadow.g_pair[1].head[1]$_DFF_P_/SI
   electrical | slew/func/SS | 0 pins over; worst _085715_/B 0.2678 ns (at most 0.32)
   clocks | slew/func/TT | 54.787 ps (at most 60), u_fetch.pick_priority_q[10]$_SDFF_PN0_/CLK; 0 of 10675 pins over
   clocks | port_skew/func/SS/core_clk | 0.031341 ns (at most 0.0625), u_inflight.atq_data[28]$_DFFE_PP_/CLK at 0.3866, mean 0.3553; 0 of 590 port registers over
   clocks | port_skew/func/SS/ring_clk | 0.0725 ns (at most 0.25), u_ring_reset.stage[1]$_DFF_PN0_/CLK at 0.2735, mean 0.201; 0 of 22 port registers over
   ir | drop/VDD | 1.8601 % (at most 3), 13 mV at u_inflight.u_waiter_ram.u_macro (92.626, 199.104)
   ir | drop/VSS | 1.7604 % (at most 3), 12.3 mV at u_inflight.u_waiter_ram.u_macro (92.626, 198.336)

.. list-table::
   :header-rows: 1

   * - Check
     - close16
     - close17
   * - Setup at SS, func
     - +25.3 ps
     - +24.2 ps
   * - Hold, worst corner
     - −9.5 ps at FF, 122 input paths; −1.2 ps at TT
     - +5.8 ps at FF, a scan input inside the ring scheduler
   * - Slew at SS
     - 2 pins of 1 net, up to 0.3249 ns
     - none over, worst 0.2678 ns
   * - Clock-pin slew at TT
     - 106.5 ps on 3 pins
     - 54.8 ps
   * - Port register skew at SS, core_clk
     - 35.6 ps
     - 31.3 ps
   * - Crossings
     - the lockup latch fed by a synchronizer's first stage
     - pass
   * - Static IR drop, VDD and VSS
     - 1.86% and 1.76%
     - 1.86% and 1.76%
   * - Power at TT on the workload
     - 41.32 mW
     - 41.35 mW
   * - Instances (sign-off's placed cells)
     - 65,515
     - 66,006

Two figures fall short of what the flow aims at, although sign-off passes.
Setup at SS is 24.2 ps, 0.8 ps under the 25 ps that the plan keeps for the
kit update (the flow's own extraction read 25.3 ps after the timing ECO).
Hold at FF is 5.8 ps on a scan input between two ring scheduler flops,
under the flow's 10 ps margin, which the repair met on the global routes'
estimates only.

Own checks
==========

All of them pass on this run's final database (``make signoff-frozen``,
after sign-off):

.. code-block:: text

   XCHECK PASS: no control output unknown in or after reset
   PASS freeze: tpe_ring_sched, Of those cells 16638 are proven and 0 are unproven.
   PASS outline: die 139.590 x 209.385 um, height / width 1.5000 (1.5)
   PASS utilization: starting 50.4% of a 135.270 x 205.200 um core (50% within 1 point), synthesized cells and macros, no taps
   PASS reserved tracks: 727 of 727 reserved M7 tracks obstructed over the die
   PASS reserved tracks: 14969 M7 shapes of the block, 0 within a spacing of a reserved track
   PASS chains: lengths 1333 to 1334 (within 10%)
   PASS SLVT: 8802 of 66006 standard cells, 13.335% (at most 35%)
   INFO instances: specification's estimate 50000, planned 65655, measured 66012 (+32.0% from the estimate)
   PASS instances: 66012, macros included, +0.5% from the planned 65655, within 10%
   PASS shift: the bench reported SHIFT PASS
   PASS power sources: signoff/tpe.toml matches the bumps on the M9 straps

The hand-off views (``make handoff`` with HANDOFF_DB on this run's final
database, NUM_CORES=2, beside sign-off) passed all 18 of their checks.

scripts/layout_image.tcl drew the placement with each unit's cells in a
colour of its own from 3_place.odb (close17_place.png, the README's picture)
and the routed layout from 6_final.odb (close17_final.png).

Trials on close16's database beside this run
============================================

Two ECO sessions ran on copies of close16's databases while this run was
placed, each on 4 or 5 threads. Neither finished.

The timing ECO stage of 2e274bb (teco16) ran on close16's routed database.
It swapped the same 21 cells for setup, then counted the misses with
sign-off's own modes on its extraction and repaired them:

.. code-block:: text

   Timing ECO: mode func, hold WNS -9.5 ps on 127 endpoints, 2 slew misses
   Timing ECO: mode shift, hold WNS -0.8 ps on 1 endpoints, 2 slew misses
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   [INFO RSZ-0046] Found 557 endpoints with hold violations.
   Timing ECO: after hold and slew repair, estimated on new nets, setup WNS 1.8 ps TNS 0.0 ps on 0 endpoints, hold WNS 10.0 ps on 0 endpoints, 0 slew misses
   Timing ECO: wires of 1353 nets destroyed for rerouting

The check counted 127 hold misses where sign-off had counted 122. Hold repair
took setup from +25.3 ps to +1.8 ps on these estimates, so the stage now
repairs hold with the 25 ps setup margin first and without it second. Hold
repair counted 557 endpoints because the flow's constraints ask the inputs
for 25 ps more. The session was stopped in its detailed routing to free
memory for this run.

The kit update ECO of 4111be5 (kit16b) ran on close16's final database:

.. code-block:: text

   Kit: all rules: 138 cells banned, 31 used by the netlist in 7693 instances, 481 of them without a cell of the same function and footprint
   Kit ECO: frozen design on the updated kit, setup WNS 1.2 ps TNS 0.0 ps on 0 endpoints, hold WNS -10.3 ps on 149 endpoints
   Kit ECO: banned cells replaced and swaps applied, setup WNS 10.2 ps TNS 0.0 ps on 0 endpoints, hold WNS -35.3 ps on 383 endpoints
   Kit ECO: after repair, estimated on changed nets, setup WNS 2.8 ps TNS 0.0 ps on 0 endpoints, hold WNS 1.9 ps on 0 endpoints
   Kit ECO: after repair, estimated on changed nets, 2 slew and 0 capacitance misses
   Kit ECO: wires of 3541 nets destroyed for rerouting

The updated capacitance alone takes close16's setup from +25.3 ps to
+1.2 ps. Its repair_design without margins left the frozen design's two slew
nets as they were, so the ECO now repairs slew and capacitance 10% inside
the limits, as the timing ECO stage does. The router's first pass grew to
22.8 GB on 5 threads, and with teco16's router beside it the machine ran out
of memory. The kernel ended the session 45 minutes into that pass. An ECO's
detailed routing needs about as much memory as a full one, so it must run
alone.
