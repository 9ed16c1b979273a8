==============================================
close16: gap16's four sign-off misses at cause
==============================================

Run gap16's sign-off left four classes open by small margins: setup at SS,
one port register's clock skew, slew on two nets and static IR drop. This
run takes one fix for each cause (2bc94b9) through the whole flow from
synthesis, in an empty folder, on 8 threads to global routing and 10 threads
from detailed routing on (`make global-route FLOW_WORK=build/close16
NUM_CORES=8`, then `make final FLOW_WORK=build/close16 NUM_CORES=10`).

Causes and fixes
================

Setup at SS
-----------

.. code-block:: text

   fail setup/func/SS: -0.004668 ns (at least 0), u_ring_sched.land_ring_q[7]$_DFF_P_/QN to
     u_ring_sched.g_ring[63].u_window_gate.u_cell/ENA; 3 of 22280 endpoints miss

The enable of each ring's window clock gate was ``activate | granted |
(|land_set)``, and ``land_set`` is the landing's slot window: a 64-to-1
lookup of the ring's parse index, a subtraction and a 32-bit shift, about
1.04 ns of logic at SS. A clock gate's clock pin sits near the root of its
branch, so the enable had 125 ps less than the registers behind the gate.
The window is empty exactly when the landing keeps no slot, so the enable
now ORs the ring compare with the landing's keep bits and leaves the window
arithmetic to the data path. ``make freeze-equiv`` proves the scheduler
equal to the frozen one with the gates' enables compared (16,638
equivalences). A copy with the landing term dropped from the enable fails
with 64 unproven, one for each ring.

Port register clock skew
------------------------

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.069283 ns (at most 0.0625),
     u_ring_sched.g_ring[51].window_q[9]$_SDFF_PP0_/CLK at 0.422, mean 0.3527; 1 of 590 port registers over

window_q[9] of ring 51 was the last flop of scan chain 3, and scan_out[3] is a
port, so the flop counted as a port register. It hangs behind its ring's
window gate, one gate and two buffers later than the other port registers.
The stitch now ends every chain on an ungated flop that receives from its
own clock only (flow/scan_stitch.tcl). It also removes the scan outputs' tie
cells, which it used to leave in place driving nothing.

.. code-block:: text

   Scan: chain 0 ends on u_ring_sched.g_ring\[13\].tail_q\[10\]$_DFFE_PP_
   Scan: chain 3 ends on u_ring_sched.snapshot_valid_q$_SDFF_PN0_

Slew at SS
----------

The 12 pins are on two nets, each within 2% of the 320 ps limit after
extraction.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Worst slew (ns)
   * - _041322_
     - _086314_ (NAND2x1_ASAP7_75t_R)
     - 4
     - 0.3265 at _086481_/B2
   * - _003729_
     - u_ring_sched.grant_select_q[26] (SDFHx1_ASAP7_75t_L, QN)
     - 7
     - 0.3251 at place11279/A

Both met the limit on the flow's estimates, which the resizer repaired to the
limit itself. SLEW_MARGIN and CAP_MARGIN of 20 now make repair_design aim 20%
inside the limits, at placement and after global routing:

.. code-block:: text

   repair_design -verbose -cap_margin 20 -slew_margin 20
   [INFO RSZ-0034] Found 39 slew violations.
   [INFO RSZ-0039] Resized 5 instances.
   [INFO RSZ-0038] Inserted 92 buffers in 39 nets.

Static IR drop
--------------

.. code-block:: text

   fail drop/VDD: 3.2441 % (at most 3), 22.7 mV at u_inflight.u_waiter_ram.u_macro (92.626, 199.104)
   fail drop/VSS: 3.0739 % (at most 3), 21.5 mV at u_inflight.u_waiter_ram.u_macro (92.626, 198.336)

``make ir-layers`` runs OpenROAD's analyze_power_grid on gap16's final
database with the sign-off configuration's bump sources, and again with each
grid layer made nearly ideal. Its power model (OpenSTA at TT with default
activity, the specified macro powers) reads more than sign-off's, so its
figures are compared among themselves. With the macros' Liberty power added
(IR_MACRO_LIBERTY=1) the worst macro pin is the waiter's, as at sign-off.
The drop that each layer carries there:

.. list-table::
   :header-rows: 1

   * - Layer
     - M4
     - V4
     - M5
     - V5
     - M6
     - V6
     - M7
     - V7
     - M8
     - V8
     - M9
   * - Waiter VDD pin (mV)
     - 4.0
     - 1.0
     - 5.0
     - 0.5
     - 10.4
     - 1.8
     - 11.6
     - 2.6
     - 4.8
     - 0.6
     - 5.5

On both rails the narrow M7 straps carry the largest share (VSS at the waiter:
M7 15.6 mV, M6 10.6 mV), then M6, M5, M9 and M8. The vias carry little. M7
had one pair every 28 reserved-track periods (5.4 um) and carried 8.7% of its
signal capacity in gap16's global routes; M8 and M9 had one pair every
21.6 um, with a rail's bumps on every other strap of that rail. The grid now
has an M7 pair every 7 periods (1.344 um) and M8 and M9 pairs every 10.8 um,
so every fourth strap of a rail lies under a bump column. The bump array and
its sources are unchanged (``make check-power-sources`` passes on this run's
floorplan).

Floorplan, placement and clock tree
===================================

.. code-block:: text

   Floorplan: cells 8025.3 um2, macros 5954.1 um2
   Floorplan: core 135.270 x 205.200 um, die 139.590 x 209.385 um, starting utilization 50.4%

Synthesis gave 110 um2 more cells than gap16's (7,914.6 um2), so the fixed
core starts at 50.4%. Detailed placement reads +66.2 ps of setup with ideal
clocks. After the tree and its repair setup reads +26.8 ps and hold +10.0 ps.

Global routing
==============

Global routing finds no overflow, with 777 mm of wire. The denser M7 straps
take M7's resource from 410,015 to 355,532 and its usage from 8.65% to 13.25%:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              416875        183169           43.94%             0 /  0 /  0
   M3              684267        383262           56.01%             0 /  0 /  0
   M4              625962        163819           26.17%             0 /  0 /  0
   M5              721357        243043           33.69%             0 /  0 /  0
   M6              541368        103536           19.12%             0 /  0 /  0
   M7              355532         47111           13.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 777019 um

Repair after global routing buffered 14 nets for slew (22 buffers) and added
281 hold buffers. The worst setup path then reads +2.2 ps, a window register's
data input (u_ring_sched.g_ring[16].window_q[14]); no clock gate enable is
among the worst paths.

Detailed routing and the timing ECO
===================================

The router finished with no violation in 2 h 26 min on 10 threads, with
22 h 36 min of CPU time and a peak of 28.0 GB, beside the kit16 ECO trial
(4 threads) for its first 78 minutes.

.. list-table::
   :header-rows: 1

   * - Router pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 6
   * - close16
     - 20,857
     - 2,458
     - 1,553
     - 36
     - 8, 8, 0
   * - gap16
     - 21,396
     - 2,516
     - 1,910
     - 40
     - 5, 5, 0

.. code-block:: text

   [INFO DRT-0267] cpu time = 22:36:01, elapsed time = 02:26:03, memory = 23448.46 (MB), peak = 27991.28 (MB)
   [INFO ANT-0002] Found 0 net violations.
   Timing ECO: routed, setup WNS -21.0 ps TNS -699.3 ps on 67 endpoints, hold WNS -9.5 ps on 127 endpoints, 2 slew misses
   Timing ECO: 65680 routed nets keep their wires
   Timing ECO: after the ECO, setup WNS 25.3 ps TNS 0.0 ps on 0 endpoints, hold WNS -9.5 ps on 127 endpoints, 2 slew misses

The timing ECO stage swapped 22 cells to a faster threshold voltage of the
same footprint, which took setup from −21.0 ps to +25.3 ps on the routed
extraction, and kept every wire. It does not touch hold or slew.

Sign-off
========

``make signoff-frozen FLOW_WORK=build/close16 NUM_CORES=10`` with
SIGNOFF_JOBS=10 in the environment found every flow stage up to date and ran
``signoff run signoff/tpe.toml --record`` in both modes at SS, TT and FF in
29 minutes, beside the hand-off views (2 threads), a one-thread IR check and
short analysis sessions, then the project's own checks.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 447 s
           fail slew/func/SS: 2 pins over; worst u_ring_sched.g_ring[49].u_config_gate.u_cell/ENA 0.3249 ns (at most 0.32), _103050_/Y 0.3224 ns (at most 0.32)
   OPEN  slack        38 of 42 items passed, 454 s
           fail hold/func/TT: -0.001175 ns (at least 0), scan_in[2] to u_ring_sched.g_ring[6].window_q[12]$_SDFF_PP0_/SI; 3 of 22194 endpoints miss
           fail hold/func/FF: -0.009509 ns (at least 0), dfq_ready to u_fetch.spare_valid_q$_SDFF_PP0_/D; 122 of 22194 endpoints miss, by 0.4741 ns in all
   FAIL  crossings    6 of 7 items passed, 656 s
           fail synchroniser/u_cdc.request: u_core_reset.stage[1] to u_cdc.u_core_reset_sync.capture: stage 1 of 2 (u_cdc.u_core_reset_sync.capture)
             must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup, u_cdc.u_core_reset_sync.q
   FAIL  ir           2 of 3 items passed, 1348 s
           fail pending/*: nothing fails under the pending row tpe:ir: remove the row
   OPEN  clocks       14 of 16 items passed, 1734 s
           fail slew/func/TT: 106.54 ps (at most 60), u_ring_reset.stage[0]$_DFF_PN0_/CLK; 3 of 10675 pins over
   SIGNOFF FAIL tpe (not signed off): 23 passed; failed: crossings, ir; open: slack, clocks, electrical

   slack | setup/func/SS | 0.025281 ns (at least 0), u_ring_sched.land_ring_q[7]$_DFF_P_/QN to u_ring_sched.g_ring[52].window_q[10]$_SDFF_PP0_/D
   ir | drop/VDD | 1.8589 % (at most 3), 13 mV at u_inflight.u_waiter_ram.u_macro (92.626, 199.104)
   ir | drop/VSS | 1.7596 % (at most 3), 12.3 mV at u_inflight.u_waiter_ram.u_macro (92.626, 198.336)
   clocks | port_skew/func/SS/core_clk | 0.035581 ns (at most 0.0625), u_inflight.atq_data[54]$_DFFE_PP_/CLK at 0.3787, mean 0.3431; 0 of 590 port registers over

All four classes that gap16 left open are closed at their causes: setup is
+25.3 ps at SS (the worst path is now a window register's data input, and
the 25 ps kept for the kit update hold), the worst port register is 35.6 ps
from the mean, the IR drop is 1.86% on VDD and 1.76% on VSS, and gap16's two
slew nets are gone. The IR row of signoff/pending fails only because nothing
is left under it. The run shows four new misses.

.. list-table::
   :header-rows: 1

   * - Check
     - gap16
     - close16
   * - Setup at SS, func
     - −4.7 ps, 3 endpoints
     - +25.3 ps
   * - Hold, worst corner
     - +4.0 ps at FF
     - −9.5 ps at FF, 122 endpoints; −1.2 ps at TT, 3 endpoints
   * - Port register skew at SS, core_clk
     - 69.3 ps (at most 62.5)
     - 35.6 ps
   * - Static IR drop, VDD and VSS
     - 3.24% and 3.07%
     - 1.86% and 1.76%
   * - Slew at SS
     - 12 pins of 2 nets, up to 0.3265 ns
     - 2 pins of 1 net, up to 0.3249 ns
   * - Clock-pin slew at TT
     - 34.4 ps
     - 106.5 ps on 3 pins (at most 60)
   * - Crossings
     - pass
     - the scan lockup latch fed by a synchronizer's first stage
   * - Router violations, DRC, LVS
     - 0, none beyond a stock block's classes, clean
     - 0, none beyond a stock block's classes, clean
   * - Power at TT on the workload
     - 41.27 mW
     - 41.32 mW
   * - Instances (sign-off's placed cells)
     - 65,655
     - 65,515

Port registers' clock arrivals
==============================

From sign-off's own timing tables of this run (mode func, the port
registers that sign-off lists, plain mean):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Port registers
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - SS
     - core_clk
     - 590
     - 349.6
     - 326.5 (−23.1)
     - 378.7 (+29.1), u_inflight.atq_data[54]
   * - SS
     - ring_clk
     - 22
     - 189.8
     - 184.1 (−5.7)
     - 214.1 (+24.3), u_ring_reset.stage[1]
   * - FF
     - core_clk
     - 590
     - 213.1
     - 197.3 (−15.8)
     - 240.7 (+27.6), u_inflight.atq_data[54]
   * - FF
     - ring_clk
     - 22
     - 121.5
     - 117.9 (−3.6)
     - 142.0 (+20.5), u_ring_reset.stage[1]

In gap16 the core_clk port registers spread from −16.5 to +82.4 ps around
their mean at SS, the latest being the gated scan chain end.

New misses and their causes
===========================

Crossings. The ring_clk part of the mixed scan chain ended on the core reset
synchronizer's first stage, which then fed the lockup latch. The stitch's
foreign-clock test counted only scan flops, and the reset synchronizers are
not scanned. b5bab84 counts every register and applies the test to the
flop before the latch too. On this run's floorplan the latch is then fed by
u_ring_node.frame_status[1]. It needs a new run from global placement.

Hold at FF. An OpenSTA session on the final database with the flow's
constraints at the fast corner finds 123 misses (sign-off 122), and every one
is an input path: dsc_data to u_shadow.beat (87 endpoints, worst −6.6 ps),
db_data to the doorbell registers (21, −8.1 ps), dfq_ready (2, −9.5 ps),
scan_in to the chains' first flops (7, −5.2 ps), atc_data (4, −3.1 ps) and
dsc_tag (2, −0.1 ps). The input delays count from the port registers' mean
clock arrival. The beat registers hang behind u_shadow.u_beat_clock_gate and
are clocked 20 ps after the register that sets the reference, and the data
path is two buffers long:

.. code-block:: text

   193.1 ^ u_ring_sched.g_ring[59].parse_q[4]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   193.1 v input external delay
   211.3 v hold14432/Y (BUFx2_ASAP7_75t_R)
   221.5 v input317/Y (BUFx2_ASAP7_75t_L)
   221.6 v u_shadow.beat[72]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   213.1 ^ u_shadow.beat[72]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    -6.6   slack (VIOLATED)

Repair after global routing left +10.0 ps on these paths with the router's
estimates, and extraction took 19.5 ps of it (gap16 lost 6 ps). The stage
after routing swaps threshold voltages only, and the paths' cells are mostly
RVT already, so a repair needs new hold buffers, which means an incremental
route.

Slew at SS. One net, u_ring_sched.g_ring[49].u_config_gate.enable: an
AO21x1_ASAP7_75t_R drives the ring's config clock gate alone over a long
wire. It met the 20% margin on the global routes.

Clock-pin slew at TT. The ring reset synchronizer's flops sit at the south
edge (y 2.7 um), and the tree hangs them on leaf buffers at y 132.6 and
119.3 um (clknet_4_1_0_ring_clk_regs and clknet_4_4_0_ring_clk_regs), whose
other sinks are far to the north.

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
   PASS reserved tracks: 14953 M7 shapes of the block, 0 within a spacing of a reserved track
   PASS chains: lengths 1333 to 1334 (within 10%)
   PASS SLVT: 8785 of 65515 standard cells, 13.409% (at most 35%)
   INFO instances: specification's estimate 50000, planned 65655, measured 65521 (+31.0% from the estimate)
   PASS instances: 65521, macros included, -0.2% from the planned 65655, within 10%
   PASS shift: the bench reported SHIFT PASS
   PASS power sources: signoff/tpe.toml matches the bumps on the M9 straps

``make handoff`` on the final database passed all 18 of its checks (netlist
of 65,521 instances and 546 port bits).

``make ir-layers`` on this run's final database, with the macros' Liberty
power added, reads 27.8 mV at worst on VDD in its own power model, at a
standard cell (place7473), against 34.9 mV on gap16. The waiter memory's pins
read 13.8 mV at worst, against 25.4 mV. Sign-off's figure is the one above.

Next
====

The next run starts from global placement with b5bab84's stitch. Before it,
the flow needs a fix for each of the other three misses: more hold margin on
input paths before routing, or hold buffers after it with an incremental
route; the ring reset synchronizer's flops on a leaf near them; and the slew
margin on short nets with long wires.
