===================================================
kit19: kit update ECO signed off on the updated kit
===================================================

This run routes the kit update ECO of run close17's layout again, now with
guides for the link nets of split cells, and signs it off on the updated
kit. It starts from kit17's written global-route database in kit17's
folder, as kit18 did, so the derived kit, the 7,695 replacements and the
repair before routing are kit17's. The route session and the setup repair
after it are those of 5d870b6, and the run was made at 3d470ec:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
   * - Full detailed route, setup repair, report and GDS
     - ``make eco-route NUM_CORES=14``
     - 2 h 33 min, of which 1 h 56 min routing (23 h 17 min of CPU time, peak
       29.0 GB)
   * - Whole sign-off run and own checks
     - ``SIGNOFF_JOBS=4 make signoff-eco``
     - 1 h 15 min, SIGNOFF PASS
   * - Reject check of the ECO check
     - ``make check-eco-rejects ECO_DB=...``
     - 28 s
   * - Hand-off views of the ECO database
     - ``make handoff-eco NUM_CORES=4``
     - 16 min 40 s, all 18 checks passed
   * - Sign-off's release bars
     - ``signoff run signoff/tpe_eco.toml --release -j 4``
     - 56 min, SIGNOFF PASS

Every command also takes ``FLOW_WORK=build/eco17
ECO_FROZEN=build/close17/results/asap7/tpe/base``. The route had no other
run of the project beside it. The setup repair, the sign-off run and the
hand-off shared the machine with the detailed route of a clean build of the
frozen level (14 threads), and the release bars shared it with that build's
timing ECO and final stages (14 threads) and its sign-off run (8 jobs).

Route
=====

Before the detailed route, the 194 nets that have neither wires nor guides
got guides over their routing cells, as in kit18's stopped try:

.. code-block:: text

   Kit ECO: 66758 nets without wires, 194 of them given guides over their routing cells

The router took the course of kit18's route and close17's, and ended with
no violation after the eighth pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 7
   * - kit19, violations
     - 19,670
     - 2,521
     - 1,597
     - 37
     - 0
   * - kit18, violations
     - 20,228
     - 2,448
     - 1,636
     - 35
     - 0

The route session ends with an error if any net is still without wires,
and it did not. The setup repair after it found every net routed:

.. code-block:: text

   [INFO DRT-0267] cpu time = 23:16:43, elapsed time = 01:55:57, memory = 23198.02 (MB), peak = 29033.31 (MB)
   Kit ECO: 66758 routed nets keep their wires

Setup repair
============

The routed design read −11.0 ps at SS on two endpoints, on the same path as
kit18 (u_ring_sched.g_ring[40].busy_q through the ring pick to
u_fetch.read_address_q[3]). The swaps stage chose 10 threshold voltage
swaps, among them _065791_ (OR5x1, RVT to LVT) and five buffers to SLVT:

.. code-block:: text

   Kit ECO: routed, setup WNS -11.0 ps TNS -14.6 ps on 2 endpoints, hold WNS 8.9 ps on 0 endpoints
   [INFO RSZ-0051] Resized 10 instances: 0 up, 0 up match, 0 down, 10 VT
   Kit ECO: mode func, hold WNS 8.9 ps on 0 endpoints, 0 slew and 0 capacitance misses
   Kit ECO: mode shift, hold WNS 8.9 ps on 0 endpoints, 0 slew and 0 capacitance misses
   Kit ECO: after the ECO, setup WNS 10.2 ps TNS 0.0 ps on 0 endpoints, hold WNS 8.9 ps on 0 endpoints

The setup repair keeps 10 ps of margin at SS, the ECO's setting, which is
less than the 25 ps that the plan keeps at the frozen level for this update.

Sign-off
========

``signoff run signoff/tpe_eco.toml`` on the updated kit (derived extraction
rules at SS, TT and FF, 4 jobs) passed in 70 minutes:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 456 s
   PASS  lvs          7 of 7 items passed, 617 s
   PASS  parasitics   3 of 3 items passed, 1240 s
   PASS  slack        42 of 42 items passed, 1245 s
   PASS  ir           2 of 2 items passed, 2983 s
   PASS  routing      6 of 6 items passed, 3124 s
   PASS  gatesim      24 of 24 items passed, 3512 s
   PASS  drc          3 of 3 items passed, 4036 s
   SIGNOFF PASS tpe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Items of interest:

.. code-block:: text

   opens: 0 of 66768 nets open
   setup/func/SS: 0.010222 ns (at least 0), u_ring_sched.land_ring_q[1]$_DFF_P_/QN to u_ring_sched.g_ring[50].window_q[14]$_SDFF_PP0_/D
   hold/func/FF: 0.008856 ns (at least 0), u_ring_sched.g_ring[1].tail_q[11]$_DFFE_PP_/QN to u_ring_sched.g_ring[11].tail_q[4]$_DFFE_PP_/SI
   slew/func/SS: 0 pins over; worst _104536_/A2 0.2917 ns (at most 0.32)
   slew/func/TT: 56.138 ps (at most 60), u_fetch.pick_priority_q[10]$_SDFF_PN0_/CLK; 0 of 10675 pins over
   port_skew/func/SS/core_clk: 0.032775 ns (at most 0.0625), u_inflight.atq_data[28]$_DFFE_PP_/CLK at 0.3932, mean 0.3604; 0 of 590 port registers over
   drop/VDD: 1.8601 % (at most 3), 13 mV at u_inflight.u_waiter_ram.u_macro (92.626, 199.104)
   drop/VSS: 1.7606 % (at most 3), 12.3 mV at u_inflight.u_waiter_ram.u_macro (92.626, 198.336)

The frozen table kept ports, pins, pin order, outline, clock tree and the
M8, M9, V7 and V8 layers unchanged. Its own counts are 569 cells added,
7,799 resized and 148 moved, with 33,635 nets routed again. Sign-off wrote
its figures to runs/signoff.csv under tpe_eco.

The project's own checks that ``make signoff-eco`` runs after sign-off all
passed on the same database, among them the floorplan and scan targets in
full and the shift of all 8 chains (0 mismatches):

.. code-block:: text

   PASS banned: no instance of the 138 banned cells
   PASS changed: 673 of 66012 frozen cells (1.02%) beyond the 7695 banned ones: 569 added, 104 resized, 0 moved, 0 removed, within 10%
   PASS SLVT: 1784 of 66575 standard cells, 2.680% (at most 35%)
   PASS instances: 66581, macros included, +1.4% from the planned 65655, within 10%
   SHIFT PASS: 8 chains
   PASS power sources: signoff/tpe_eco.toml matches the bumps on the M9 straps

``make check-eco`` finds no moved cell beyond the banned ones, so the 148
cells that sign-off counts as moved are among the 7,695 banned cells, whose
replacements were legalized again. ``make check-eco-rejects`` rejected both bad copies of this
database:

.. code-block:: text

   FAIL banned: 1 instance of banned cells: {_056339_ (AND4x1_ASAP7_75t_SL)}
   FAIL changed: 7275 of 66012 frozen cells (11.02%) beyond the 7695 banned ones: 569 added, 104 resized, 6602 moved, 0 removed, over 10%

Hand-off views
==============

``make handoff-eco`` wrote the ECO's set of views, with parasitics extracted
by the derived rules and one timing view per corner, each in a session of
its own. All 18 checks of the job passed, among them:

.. code-block:: text

   PASS abstract: tpe.lef obstructs M7 in 727 strips and leaves 727 reserved channels 0.096 um wide open
   PASS netlist: /var/cache/tpe-build/eco17/eco/handoff/tpe.v, 546 port bits, 66581 instances
   PASS views (slow): /var/cache/tpe-build/eco17/eco/handoff/tpe_slow.lib with 875 timing arcs and supplies VDD at 0.63 V and VSS, parasitics extracted, /var/cache/tpe-build/eco17/eco/handoff/tpe_slow.spef
   PASS corners: 202 clocked outputs, fast over slow clock-to-output 0.56 to 0.62, not faster at the fast corner: 0

Release bars
============

``signoff run signoff/tpe_eco.toml --release -j 4`` ran on the same
database from a checkout of ac80e2e, which holds the run's recorded figures,
in 56 minutes, beside the clean build's timing ECO, final and sign-off:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

With --release, sign-off also compares the figures with those recorded in
runs/signoff.csv under tpe_eco, and all 21 agree.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - close17 (frozen kit)
     - kit19 (updated kit)
   * - Setup at SS, sign-off
     - +24.2 ps
     - +10.2 ps
   * - Setup at TT and FF
     - +181.1 ps, +258.2 ps
     - +175.5 ps, +251.7 ps
   * - Hold at FF, sign-off
     - +5.8 ps
     - +8.9 ps
   * - Static IR drop, VDD and VSS
     - 1.86%, 1.76%
     - 1.86%, 1.76%
   * - Power on the workload, TT
     - 41.35 mW
     - 41.35 mW
   * - Cell area
     - 9,638 um2
     - 9,667 um2
   * - Instances (check-cells)
     - 66,012
     - 66,581
   * - SLVT share
     - 13.3%
     - 2.7%
   * - Wire length
     - 652,394 um
     - 652,683 um

The routed layout is in `kit19_final.png <kit19_final.png>`_. At this scale
it cannot be told from close17's, because the ECO kept every frozen cell that
was not banned in place.

Not checked
===========

The setup margin after the ECO is 10.2 ps at SS. The timing of the three
memory types rests on their typical-only views, so paths through them are
estimates, as at the frozen level. ``make signoff`` has not built this
database from a clean checkout. It was built in kit17's folder from
kit17's global routes, which the ECO's scripts of ace867f wrote. The
scripts have changed since then only in the sessions after the global
route. In run clean19 the present scripts, in a clean checkout, wrote a
global-route database equal to kit17's byte for byte, but that run was
stopped in its detailed route.
