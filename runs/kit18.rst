=================================================
kit18: kit update ECO routed in full on close17
=================================================

This run finishes the kit update ECO that kit17 began on run close17's
signed-off layout. It starts from kit17's written global-route database
(6_eco_grt.odb of the scripts of ace867f, every signal wire destroyed), so
the derived kit, the replacements and the repair before routing are kit17's
(7,695 banned instances replaced, 481 of them split, 94 threshold voltage
swaps, 86 hold and 2 slew buffers). It was built in kit17's folder. The full
detailed route ran on 14 threads with no other run of the project beside it.
The setup repair shared the machine with clean18's detailed route (14
threads) throughout and the sign-off run for its first 13 minutes, and the
first of the two later tries at routing (14 threads) shared it with that
sign-off run for about half an hour:

.. list-table::
   :header-rows: 1

   * - Step
     - Command and scripts
     - Time
   * - Full detailed route
     - ``make eco-route`` at ace867f
     - 2 h 4 min, of which 1 h 52 min routing (23 h 14 min of CPU time, peak
       28.4 GB)
   * - Setup repair on the routed design
     - ``make eco-timing`` at d8e29a9 (4 threads)
     - 38 min with the final report and GDS
   * - Whole sign-off run and own checks
     - ``SIGNOFF_JOBS=6 make signoff-eco`` at d8e29a9
     - 48 min, SIGNOFF FAIL
   * - Two tries at routing the nets left open, on the routed database
     - at d283625 and at an edit of it
     - stopped after 71 and 15 minutes

The step commands all take ``FLOW_WORK=build/eco17
ECO_FROZEN=build/close17/results/asap7/tpe/base``.

Full detailed route
===================

The router took the same course as close17's full route and ended with no
violation:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - kit18, violations
     - 20,228
     - 2,448
     - 1,636
     - 35
     - 4
     - 3
     - 3
     - 0
   * - close17, violations
     - 19,802
     - 2,570
     - 1,553
     - 47
     - 4
     - 3
     - 3
     - 0

Setup after routing
===================

The flow's final report (extraction with the derived rules, SS, 5% derate)
read two endpoints under zero:

.. code-block:: text

   tns max -16.68
   worst slack max -12.10

The worst path runs from u_ring_sched.g_ring[40].busy_q through the ring
pick to u_fetch.read_address_q[3]. Two of its cells were changed by the kit
update: _065786_, an OAI22x1 that is banned and was split into an OR2x2 and
an OAI21x1 (41.5 ps for the added OR2x2), and _065793_, an OR5x1 in SLVT
that is banned and became its LVT twin (121.4 ps). Before routing the ECO
estimated +10.1 ps on the changed nets. The estimate read the global routes
of the new nets only, so the routed wires of the whole design were not in
it.

The new stage ``make eco-timing`` (d8e29a9) extracts the routed database,
lets the resizer choose threshold voltage swaps only, applies them by odb so
that every wire stays, and counts the misses in both of sign-off's modes,
stopping on any. It swapped 18 cells:

.. code-block:: text

   Kit ECO: routed, setup WNS -12.1 ps TNS -16.7 ps on 2 endpoints, hold WNS 8.7 ps on 0 endpoints
   [INFO RSZ-0051] Resized 18 instances: 0 up, 0 up match, 0 down, 18 VT
   Kit ECO: 66564 routed nets keep their wires
   Kit ECO: mode func, hold WNS 8.7 ps on 0 endpoints, 0 slew and 0 capacitance misses
   Kit ECO: mode shift, hold WNS 9.8 ps on 0 endpoints, 0 slew and 0 capacitance misses
   Kit ECO: after the ECO, setup WNS 10.5 ps TNS 0.0 ps on 0 endpoints, hold WNS 8.7 ps on 0 endpoints

Nets left without wires
=======================

The sign-off run on that database failed three checks on the same nets:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 576 s
           fail opens: 194 of 66768 nets open: _103092__kit_link (_103092__kit_inner/Y on M1 at 26.447 132.066 um does not reach _103092_/B), ...
   FAIL  parasitics   0 of 3 items passed, 804 s
           fail SS: 194 of 66758 loaded nets have no or partial parasitics (unrouted or open?): _057108__kit_link, ...
   FAIL  routing      5 of 6 items passed, 1672 s
           fail opens: 194 of 66766 signal nets open: _103092__kit_link (...) and 189 more

Every one of the 194 nets is the link between the two halves of a split
cell whose pins lie inside one routing cell. The incremental global route
gives such a net no guides, and the detailed router leaves a net without
guides unrouted and prints nothing about it. The kit17 record took it that
the incremental route had routed these nets without guides. That run never
finished, so this was not seen until now. A full global route on the routed
database gave all 194 nets guides (two or more routing-cell boxes each on M1
to M3).

Two tries at routing them on the routed database were stopped. Both gave
the 194 nets guides (the first from a full global route, the second over
each net's routing cells) and ran the detailed router again on 14 threads.
Either way the router worked through every routing cell again, as in a full
route, and its first pass took 38 minutes and left 1,166 violations, which
the second pass barely lowered:

.. code-block:: text

   Kit ECO: 194 nets without wires after detailed routing, routing them on a full global route
   [INFO DRT-0199]   Number of violations = 1166.
   [INFO DRT-0267] cpu time = 06:36:28, elapsed time = 00:38:22, memory = 25172.26 (MB), peak = 28555.25 (MB)
       Completing 80% with 1133 violations.

The second try read 417 violations at 30% of its first pass, where the
first had read 421, so the new guides of the full global route were not the
cause. A second route of the whole design costs as much as the first, so the fix
gives the nets their guides before the first route instead (74a8271). The
route session gives every net that has neither wires nor guides a guide on
M1, M2 and M3 over the routing cells that hold its pins, routes the whole
design once and fails if any net is still without wires. On kit17's global
routes that adds 582 guides:

.. code-block:: text

   Kit ECO: 66758 nets without wires, 194 of them given guides over their routing cells
   [INFO DRT-0157] Number of guides:     731571

That route was started on 14 threads at 5d870b6 and finished its first pass
as the first route had (20,228 violations in 25 min) and close17's (19,802):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19670.
   [INFO DRT-0267] cpu time = 06:09:50, elapsed time = 00:28:34, memory = 22147.70 (MB), peak = 25520.09 (MB)

It was stopped there, at the end of the session, so no ECO database with
every net routed exists yet.

Sign-off
========

The sign-off run on the updated kit (``signoff run signoff/tpe_eco.toml``,
6 jobs) on the database with 18 swaps and 194 open nets:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 576 s
   FAIL  parasitics   0 of 3 items passed, 804 s
   PASS  slack        42 of 42 items passed, 808 s
   FAIL  routing      5 of 6 items passed, 1672 s
   PASS  ir           2 of 2 items passed, 1778 s
   PASS  drc          3 of 3 items passed, 2448 s
   SIGNOFF FAIL tpe_eco (not signed off): 26 passed; failed: routing, lvs, parasitics; not applicable: antenna, rebuilt, levels, faults, record

The three failures are the 194 open nets. Every other check passed, among
them the frozen table (9 of 9 items: ports, pins, pin order, outline, clock
tree and the supply layers kept), equivalence, the gate-level bench, DRC,
IR drop and timing in both modes at SS, TT and FF. The timing figures lack
the open nets' parasitics, which are a few hundred nanometres of M1 to M3
each, so they stand as estimates until the nets are routed. The project's
own checks that ``make signoff-eco`` runs after it all passed on the same
database:

.. code-block:: text

   PASS banned: no instance of the 138 banned cells
   PASS changed: 681 of 66012 frozen cells (1.03%) beyond the 7695 banned ones: 569 added, 112 resized, 0 moved, 0 removed, within 10%
   PASS SLVT: 1786 of 66575 standard cells, 2.683% (at most 35%)
   PASS instances: 66581, macros included, +1.4% from the planned 65655, within 10%
   PASS shift: the bench reported SHIFT PASS
   PASS power sources: signoff/tpe_eco.toml matches the bumps on the M9 straps

The floorplan check (outline, macros, pins, reserved M7 tracks, chains) also
passed in full. ``make check-eco-rejects`` on the same database rejected both
of its bad copies, one with a banned cell put back and one with 6,602 more
cells moved:

.. code-block:: text

   FAIL banned: 1 instance of banned cells: {_056339_ (AND4x1_ASAP7_75t_SL)}
   FAIL changed: 7283 of 66012 frozen cells (11.03%) beyond the 7695 banned ones: 569 added, 112 resized, 6602 moved, 0 removed, over 10%

``make handoff-eco`` on the same database (first run of that target) wrote
the constraints, the abstract and the netlist, whose checks passed, and then
refused to write the timing views:

.. code-block:: text

   PASS abstract: tpe.lef obstructs M7 in 727 strips and leaves 727 reserved channels 0.096 um wide open
   PASS netlist: /var/cache/tpe-build/eco17/eco/handoff/tpe.v, 546 port bits, 66581 instances
   FAIL views (slow): 194 of 66758 signal nets have no wire: the database is not routed, and no parasitics are written

The run wrote its figures to runs/signoff.csv under
tpe_eco. They were taken out again, because the run failed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - close17 (frozen kit)
     - kit18 (updated kit)
   * - Setup at SS, sign-off
     - +24.2 ps
     - +10.5 ps (194 nets open)
   * - Hold at FF, sign-off
     - +5.8 ps
     - +8.7 ps (194 nets open)
   * - Power on the workload, TT
     - 41.35 mW
     - 41.36 mW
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
     - 652,730 um

The routed layout of the database that was signed off (194 nets open) is in
`kit18_final.png <kit18_final.png>`_. At this scale it cannot be told from
close17's, because the ECO kept every frozen cell in place.

The SLVT share falls because the kit bans the smallest SLVT drive of every
function and those cells became their LVT twins.

Not done
========

No ECO database with every net routed exists, so the ECO is not signed off,
its hand-off set is not written and release 1.0 is not made. Next: ``make
eco-route FLOW_WORK=build/eco17
ECO_FROZEN=build/close17/results/asap7/tpe/base NUM_CORES=14`` (about 2 h
for the route, then the setup repair, the final report and GDS), then
``SIGNOFF_JOBS=14 make signoff-eco`` and ``make handoff-eco`` with the same
folders. ``make eco`` would start the ECO again from the frozen database,
because its script has changed since kit17's global route was written. The
18 swaps were chosen on the database with the open nets and will be chosen
again on the new route.

The guides that the ECO now gives the link nets have been through the
router's first pass only, so whether the nets come out routed is not yet
known. On kit17's global routes the guides of three of these nets cover
the routing cells that a full global route gave them, one of them exactly
and two with one more column or row where a pin's shape crosses a cell edge
(checked at 5d870b6, which also lets the guides cover a net's ports). A second whole route of the routed design, as the two stopped
tries did, would cost as much as the first.

Run `kit19 <kit19.rst>`_ later made this route with every net routed and
signed the ECO off.
