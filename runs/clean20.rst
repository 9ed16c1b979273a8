=====================================================================
clean20: make signoff from the clean checkout, ECO half, and release
=====================================================================

This run finishes the ``make signoff`` of runs clean18 and clean19 in the
same clean checkout and build folder, and then runs sign-off's release bars
on both configurations. It is the release run of release 1.0.

The checkout was brought to 9889eb8, whose flow, ECO and sign-off inputs
equal those of 3d470ec (the commits between them change records and
documents only). clean19 had ended in the ECO's detailed route, with the
ECO's global-route database written. The ECO half was then finished with
``make eco-route``, the target that starts the ECO again from its written
global route, and ``make signoff-eco``, the part of ``make signoff`` that
follows the ECO:

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
     - Beside it
   * - Detailed route, setup repair, report and GDS of the ECO
     - ``make eco-route NUM_CORES=14``
     - 2 h 38 min, of which 2 h 7 min for the route session (2 h 3 min
       routing with 22 h 35 min of CPU time, peak 28.2 GB)
     - the frozen release bars (4 jobs) for the route's first 64 minutes,
       then the frozen hand-off views (4 threads) for 17 minutes
   * - Whole sign-off run on the updated kit and the ECO's own checks
     - ``SIGNOFF_JOBS=8 make signoff-eco NUM_CORES=14``
     - 35 min, SIGNOFF PASS, own checks passed
     - the ECO's release bars (6 jobs)
   * - Reject check of the ECO check
     - ``make check-eco-rejects``
     - 55 s, both bad copies rejected
     - the ECO's release bars
   * - Hand-off views of the frozen database
     - ``make handoff NUM_CORES=4``
     - 16 min 46 s, all 18 checks passed
     - the ECO's route (14 threads)
   * - Hand-off views of the ECO database
     - ``make handoff-eco NUM_CORES=4``
     - 10 min 45 s, all 18 checks passed
     - no other run
   * - Release bars on the frozen database
     - ``signoff run signoff/tpe.toml -D results=... --release -j 4``
     - 64 min, SIGNOFF PASS
     - the ECO's route (14 threads)
   * - Release bars on the ECO database
     - ``signoff run signoff/tpe_eco.toml -D frozen=... -D eco=... -D kit=... --release -j 6``
     - 39 min, SIGNOFF PASS
     - the ECO's sign-off run (8 jobs) and reject check

The release bars ran from a second checkout of 9889eb8 inside the project's
folder, where sign-off finds the locked limits and compares them, on the
databases of the clean build folder.

ECO route
=========

The route repeated run kit19's pass for pass, and every database that it
wrote equals kit19's byte for byte:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19670.
   [INFO DRT-0199]   Number of violations = 2521.
   [INFO DRT-0199]   Number of violations = 1597.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Kit ECO: routed, setup WNS -11.0 ps TNS -14.6 ps on 2 endpoints, hold WNS 8.9 ps on 0 endpoints
   Kit ECO: 10 routed cells swapped to another threshold voltage
   Kit ECO: after the ECO, setup WNS 10.2 ps TNS 0.0 ps on 0 endpoints, hold WNS 8.9 ps on 0 endpoints

.. list-table::
   :header-rows: 1

   * - Database
     - sha1 of clean20 and of kit19
   * - 6_eco_grt.odb (written in clean19)
     - c7308acd6eb43aa9780692a1d01ed1822c57441e
   * - 6_eco_routed.odb
     - 8a66244eba96d1bccb726d00e21664db08d1b4f3
   * - 6_final.odb
     - f349773cf408d34f2cd25a4cbfb394095d694f0b
   * - 6_final.v
     - 16e59d3a118a523bb53a06e62390a3b8023cae30
   * - 6_final.def
     - dcec7004a89630df56306e7d4b9fdafe0ca6b686

Sign-off of the ECO
===================

``make signoff-eco`` derived the updated kit again (equal to kit19's, as
the unchanged ECO stamp shows), found the ECO up to date by content, and
ran the whole sign-off run and the ECO's own checks:

.. code-block:: text

   Kit: all rules: 138 cells banned, 31 used by the netlist in 7695 instances, 481 of them without a cell of the same function and footprint
   ECO: up to date
   PASS  slack        42 of 42 items passed, 439 s
   PASS  drc          3 of 3 items passed, 1708 s
   SIGNOFF PASS tpe_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   PASS banned: no instance of the 138 banned cells
   PASS changed: 673 of 66012 frozen cells (1.02%) beyond the 7695 banned ones: 569 added, 104 resized, 0 moved, 0 removed, within 10%
   PASS SLVT: 1784 of 66575 standard cells, 2.680% (at most 35%)
   PASS instances: 66581, macros included, +1.4% from the planned 65655, within 10%
   SCAN SHIFT PASS
   PASS power sources: signoff/tpe_eco.toml matches the bumps on the M9 straps

The figures that it recorded in runs/signoff.csv equal the committed ones
of kit19, so the file did not change. ``make check-eco-rejects`` rejected
the copy with one banned cell (``FAIL banned: 1 instance``) and the copy
with 6,602 moved cells (``FAIL changed: 7275 of 66012 frozen cells
(11.02%)``).

Release bars
============

Both configurations passed sign-off's release bars, with the lock compared
and every recorded figure equal to the one in runs/signoff.csv:

.. code-block:: text

   signoff run signoff/tpe.toml --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/tpe_eco.toml --release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS tpe_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off views
==============

Both sets of views were written from the clean build's databases and every
hand-off check passed on each. They equal the sets of close17 and kit19
except where a file carries its date or an order of its own:

.. list-table::
   :header-rows: 1

   * - View
     - Against close17's and kit19's sets
   * - Netlist, LEF abstract, SDC by mode, register map
     - equal byte for byte
   * - SPEF per corner
     - equal but for the ``*DATE`` line
   * - Liberty at SS, TT and FF
     - ECO set equal byte for byte; in the frozen set the same lines, with
       the two setup groups of ``core_rst_n`` (against core_clk and
       ring_clk) in the other order
   * - GDS
     - differs only in the date records (205 of 10,986,318 records in the
       frozen set, 183 of 11,009,189 in the ECO set)

How the run was made
====================

The release run takes the place of one ``make signoff`` from a clean clone
of f385583 whose build folder began empty. It did not run as one command.
It ran in three working sessions, and each later part was started in the same
checkout and folder, where every stage whose inputs had not changed was
found up to date by content and not run again:

.. list-table::
   :header-rows: 1

   * - Run
     - Checkout
     - Command
     - Part
     - Time
     - Beside it
   * - clean18
     - f385583
     - ``make global-route NUM_CORES=8``
     - synthesis to global routing of the frozen level
     - 70 min
     - the kit17 ECO (8 threads)
   * - clean19
     - 3d470ec
     - ``make signoff NUM_CORES=14``
     - detailed route to sign-off and own checks of the frozen level, then
       the ECO to its global route
     - 3 h 24 min and 15 min
     - kit19's setup repair (14 threads), sign-off run (4 jobs), hand-off
       views (4 threads) and release bars (4 jobs) in the first 3 h 9 min
   * - clean20
     - 9889eb8
     - ``make eco-route NUM_CORES=14``, ``make signoff-eco``
     - detailed route of the ECO to its sign-off and own checks
     - 3 h 13 min
     - the release bars (4 and 6 jobs) and the frozen hand-off views (4
       threads)

The parts add up to 8 h 2 min on this machine and leave out the time of the
routes that were stopped. The frozen flow's inputs at 3d470ec equal those of
f385583, as the stamps and the equal databases show, and the ECO ran only at
3d470ec and 9889eb8, which differ in records and documents alone.

The release run's two detailed route stages took 4 h 19 min of the 8 h 2 min.
The logs give each route's own time and CPU time, and show which of the
project's runs shared the machine with it:

.. list-table::
   :header-rows: 1

   * - Route
     - Run
     - Router's time
     - CPU time
     - Beside it
   * - Frozen level
     - close17
     - 2 h 4 min
     - 25 h 12 min
     - a one-thread check for 9 minutes
   * - Frozen level, the same route
     - clean19
     - 2 h 7 min
     - 23 h 23 min
     - kit19's setup repair, sign-off run and hand-off views
   * - ECO, link nets without guides
     - kit18
     - 1 h 52 min
     - 23 h 14 min
     - no other run
   * - ECO
     - kit19
     - 1 h 56 min
     - 23 h 17 min
     - no other run
   * - ECO, the same route
     - clean20
     - 2 h 3 min
     - 22 h 35 min
     - the frozen release bars and hand-off views

Every route used between 22 h 35 min and 25 h 12 min of CPU time on 14
threads, whether another of the project's runs shared the machine or not. The
same route took 4 and 7 minutes longer beside other runs (clean19 against
close17, clean20 against kit19), so the runs beside it explain little of its
time. The logs record no other load on the machine, so they do not show why a
route needs that much CPU time here.

Not done
========

``make signoff`` has not run as a single uninterrupted command, because the
release run was made in parts over three working sessions. The release run of
1.1 is to be made alone, as one ``make signoff``, and recorded, which will
measure how long the command takes without other load. The release bars rebuilt
nothing and judged the clean build's databases.
