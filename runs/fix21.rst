=====================================================
Run fix21: release 1.1 beat check, patch and ECO trials
=====================================================

Run fix21 made release 1.1's change, the check of every returned beat by its
whole pair index (interface specification, section Checking returned beats),
and took its functional ECO on the kit update's database of the release build
(run clean18's folder, kit update ECO of release 1.0) through several trials.
The reason for the RTL change is the review of release 1.0: a beat that no
fetch asked for, for a ring with beats outstanding, took the place of a
requested one.

Specification, review and RTL
=============================

The specification and the intended design were reviewed before the RTL. The
review found four high faults in the first form (design review rows R19 to
R22): a pair returned as two half beats counted the ring down twice and later
beats were then not written while their window bits were set, a beat with
dsc_keep = 2'b00 passed, the check path ran through the 64-way select and a
12-bit sum in one cycle and was as deep as the frozen design's worst path in a
trial synthesis, and a ring that was never enabled read its unreset window.
The RTL patch (eco/fix/rtl.patch) takes each fix: the bank write needs only a
passed beat and an enabled ring, a beat passes only when dsc_keep marks a
half, the check cycle decides the window place and the entry saves the ring
state for the whole-index compare at the head of the queue, and a disabled
ring's beat returns one only when the ring's count is above 0.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Result
   * - Bench, 12 runs, patched RTL (Verilator as sign-off builds it)
     - all pass, about 20 s in all
   * - New cases on release 1.0's RTL
     - 9 fail (other pair, halves, keep 00, copies, split, side by side,
       pending enable, disable edge, ring reset), 3 pass, where the
       specification gives the same outcome in both releases
   * - ``signoff run signoff/tpe_fix.toml --only lock,design,bench,mutants,coverage -j 6``
     - lock, design (14 of 14), bench (16 of 16), coverage and mutants pass;
       the survivor is release 1.0's ``u_cdc.release_wait``
   * - ``make freeze-equiv-fix``
     - 12 modules byte for byte equal to the freeze; shadow, scheduler and
       top level changed by the patch
   * - ``eco/fix_changes.sh`` (Yosys equivalence induction)
     - 6 shadow registers rewritten (landing report, drop flag and drop
       decision register of each queue) and the bank write enables; no
       scheduler register changed
   * - ``make xcheck-fix``, ``make xcheck-fix-rejects``
     - pass; the copy whose idle rings return beats fails with
       ``XCHECK FAIL: 1 fetch requests``

The first mutant run judged each bench run by the log's last line, which is
Verilator's report, so every mutant counted as caught, a mutant that changes
nothing too. With the last bench line judged, 9 of the 13 mutants of the new
logic were caught by the bench and one by the X check. ``late_stage_ignored``
and ``no_window_check`` survived, because the bench sent no copy exactly
three edges after the first and none while the first copy's descriptors
still sat in the shadow. ``range_ignored`` removes the in-ring term of the
whole-index compare, which is redundant: an enabled ring's parse index lies
within its size, so an index that matches it or its successor is in the ring.

ECO trials
==========

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Trial
     - What happened
     - Change that followed
   * - 1
     - 169 registers counted as new, 26,001 cone cells, and the sweep removed
       14,929 cells, the clock tree's load cells among them
     - Registers that synthesis merged under another name are matched by
       their clock and data inputs; the sweep starts only from the drivers
       that the moved inputs left
   * - 2, 3
     - The snapshot register of the scheduler, kept under the fetch unit's
       name in release 1.0, pulled the fetch and scheduling logic into the
       patch (391 changed inputs, 11,707 cells)
     - eco/fix/registers.txt matches it; a register whose logic the patch
       rewrote (the drop decision register) was not found by the cone rule,
       so eco/fix_changes.sh now lists the rewritten registers by Yosys's
       equivalence induction of each patched module
   * - 4
     - Structural descriptions of every register's inputs differed on 5,037
       registers between the two syntheses
     - Given up for the equivalence induction above
   * - 5
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads`` with every
       start cell dont_touch
     - No dont_touch; a start cell that the repair widens gets its master
       back, and all start cells are held during legalization
   * - 6
     - 7,323 cone cells, 140 new scan flops, 332 cells removed; legalized
       at 82% of the shadow channel; the incremental global route was still
       in its maze routing after 45 minutes
     - The placer spreads the new cells to a density of 0.65 around the held
       cells (HPWL 819k to 668k um), and the ECO routes globally in full in a
       session of its own
   * - 7
     - Spread cells, 73,812 instances at 2.3% over release 1.1's planned
       size (``make check-cells``), SLVT 3.97%. Setup −4.5 ps and hold
       +10.0 ps estimated before routing. The global route gave the 10,346
       changed nets routes in 12 min 27 s, and the other nets kept their
       wires. Overflow stayed at 468 (at most 2 on an edge) after 30
       iterations
     - The detailed route of the changed nets started; see below

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              232496         42616           18.33%             2 /  0 / 48
   M3              330369         94231           28.52%             0 /  2 / 92
   M5              496166        112100           22.59%             1 /  2 / 104
   Total          2281262        434475           19.05%             6 /  8 / 468
   [WARNING GRT-0115] Global routing finished with congestion.

The detailed route of the changed nets ran on 14 threads from the global
route database (``make fix-route``). Its first pass had reached 50% of the
design with 15,299 violations after 18 min 41 s at 27.1 GB, and it was stopped
there, so that the session could end between runs. No routed database,
timing, GDS, sign-off, ``make check-fix`` or hand-off set of release 1.1
exists yet. The next run starts ``make fix-route`` from the saved global
route (6_fix_grt.odb), which the kit update's route of 2,197 changed nets
(run kit17) suggests takes about two hours.

Bench after the survivors
=========================

The bench gained copies at every spacing from 1 to 8 edges on both bank
pairs, copies while the first copy's descriptors are held in the shadow
(by CTRL.ENABLE = 0 and by atq_ready = 0), and first beats that wait behind
reads of their bank pair. Every run still passes on the patched RTL, in
about 16 s for the 12 runs.

With this bench all 13 mutants of the new logic were run again
(tests/cases/fix_mutants.sh, bench of 43cec8f): 11 caught by the bench, one
(a disabled ring returning a beat with its count at 0) by the X check, and
``range_ignored`` survived, as listed. A list with one mutant that changes
nothing (operands of an AND swapped) made the check fail:

.. code-block:: text

   FAIL mutant operands_swapped: survived +test=errors
   FIX MUTANTS FAIL

CI
==

``.ci/run`` on a clean clone of 43cec8f with an empty HOME passed in
1,001 s. Release 1.1's part (updated kit from the synthesized netlist,
``make test-fix`` on 4 cores, ``make xcheck-fix xcheck-fix-rejects``) took
640 s beside global placement. Four mutant builds ran beside the first
13 minutes.

Not run
=======

The detailed route, the threshold voltage swaps, GDS, ``make signoff-fix``,
``make check-fix`` on the ECO database, ``make handoff-fix`` and the release
run of 1.1. ``make signoff`` fails at signoff-fix until they are done.
signoff/tpe_fix.toml lists no exception under [frozen] yet, so its frozen
placement and clock tree items will name the removed cells and new flops in
its first run. One ECO trial stopped once with ``invalid command name
"listme"`` in the session that applies the patch, right after the cone
analysis, and the same inputs ran through in the next trial; the cause was
not found.
