===========================================================
clean19: make signoff from the clean checkout, frozen level
===========================================================

This run goes on with run clean18's clean checkout and build folder, in
which a clean clone of f385583 with an empty build folder had built every
stage up to global routing. The checkout was brought to 3d470ec, whose
frozen flow inputs equal f385583's, and ``make signoff NUM_CORES=14`` with
``SIGNOFF_JOBS=8`` was started in it. Every stage up to global routing was
up to date by content, so make began with the detailed route. Every step
but the own checks shared the machine with steps of run kit19:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Beside it
   * - Detailed route (14 threads)
     - 2 h 12 min, of which 2 h 7 min routing with 23 h 23 min of CPU time
       (peak 30.6 GB)
     - kit19's setup repair (14 threads) for the first 26 minutes, then its
       report and GDS, sign-off run (4 jobs) and hand-off views (4 threads)
   * - Timing ECO stage, final, report and GDS (14 threads)
     - 36 min (27 min for the timing ECO stage)
     - kit19's release bars (4 jobs)
   * - ``signoff run signoff/tpe.toml --record`` (8 jobs)
     - 29 min, SIGNOFF PASS
     - kit19's release bars for the first 21 minutes
   * - Own checks
     - 7 min, all passed
     - no other run

Every database equals run close17's byte for byte, the final one
included:

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - sha1 of clean19 and of close17
   * - route
     - 5_2_route.odb
     - 9122a403917dcd960b3250ebc86356a51b31ab20
   * - timing ECO
     - 5_route.odb
     - 0d727fb038769d5802f989622c5ce481b264e55c
   * - final
     - 6_final.odb
     - 6d8c35c227b614841de1641df68d45fe7db02142
   * - final netlist
     - 6_final.v
     - 31e3aa00c370cf6b7d942e25b910cf00e36fafc8

The stages before routing are listed in the clean18 record, with the same
sums. The router's passes matched close17's count for count (19,802, 2,570,
1,553 and so on to 0), and the timing ECO stage made the same 26 swaps:

.. code-block:: text

   Timing ECO: 26 cells swapped to another threshold voltage
   Timing ECO: after the ECO, setup WNS 25.3 ps TNS 0.0 ps on 0 endpoints, hold WNS 5.7 ps on 0 endpoints, 0 slew misses

The GDS differs from close17's only in the dates that each library and
structure record carries (205 records of 10,986,318, compared record by
record).

Sign-off and own checks
=======================

The sign-off run passed every check that applies:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  slack        42 of 42 items passed, 441 s
   PASS  ir           2 of 2 items passed, 1324 s
   PASS  drc          3 of 3 items passed, 1656 s
   PASS  routing      6 of 6 items passed, 1658 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tpe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check did not apply, because the clean checkout lies in the cache
folder, where the locked limits are not found beside it. The committed
limits are the locked ones, which CI compares on every landing. The figures
that the run wrote to runs/signoff.csv equal the committed ones of close17,
so the file did not change. The own checks all passed, as on close17:

.. code-block:: text

   XCHECK PASS: no control output unknown in or after reset
   FREEZE PASS
   PASS reserved tracks: 727 of 727 reserved M7 tracks obstructed over the die
   PASS instances: 66012, macros included, +0.5% from the planned 65655, within 10%
   PASS SLVT: 8802 of 66006 standard cells, 13.335% (at most 35%)
   SCAN SHIFT PASS
   PASS power sources: signoff/tpe.toml matches the bumps on the M9 straps

The ECO half
============

``make signoff`` then went on to ``make signoff-eco``, which derived the
updated kit (its banned list, replacements, RC table and extraction rules
equal kit17's byte for byte) and began the ECO on the final database. The ECO
wrote its global-route database after 15 minutes on 14 threads, with no other
run beside it, and that database equals kit17's byte for byte, which is the
one that run kit19 routed and signed off:

.. code-block:: text

   Kit ECO: 94 threshold voltage swaps applied
   Kit ECO: after repair, estimated on changed nets, setup WNS 10.1 ps TNS 0.0 ps on 0 endpoints, hold WNS 10.0 ps on 0 endpoints
   Kit ECO: 66758 nets without wires, 194 of them given guides over their routing cells

   c7308acd6eb43aa9780692a1d01ed1822c57441e  6_eco_grt.odb (clean19 and kit17)

Its detailed route had begun when the working session ended, and the run
was stopped there. The route and the later steps have the same inputs and
thread count as kit19's, and this run's frozen route repeated close17's
exactly, so they are expected to give kit19's database, but that has not
been run.

Not done
========

The ECO half of this ``make signoff`` has not run to its end, so no single
``make signoff`` from a clean checkout has yet built and signed off both
levels. The frozen half took 4 h 34 min in all, 70 min up to global routing
in clean18 and 3 h 24 min here from the detailed route to the end of the own
checks, most of it beside other runs as listed. Run clean20 finished the
ECO half.
