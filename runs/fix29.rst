=====================================================================
Run fix29: release 1.1 as the enable mend alone, laid out by the ECO
=====================================================================

Run fix29 follows run fix28, in which no placement of release 1.1's new
cells by the functional ECO met timing. Release 1.1 then carried two
changes: the beat check and the enable mend. The enable mend repairs the one
defect still open in release 1.0, and the beat check is not needed for it,
so release 1.1 now carries the enable mend alone (commit 1afe012, design
review row R29). This run checks the split patch and lays it out from an
empty build folder.

Split of the patch
==================

The RTL patch of dfa5a51 was applied to a copy of the frozen sources, and
every change of the beat check was taken back out of the copy: tpe_shadow.sv
as frozen, the ring scheduler without the check_* ports and the window
columns, the top level without their wires. What stays changes the ring
scheduler (no start index pass, the busy flag set by the pick alone), the
fetch unit (the lookahead index formed as the parse index plus the count
ahead, no lookahead write to the ring memory) and the top level's
snapshot_init wire. The bench patch keeps only the two enable cases and the
dfq fetch log that they read; the model is release 1.0's. The patches of
dfa5a51 lie unchanged in eco/beat/.

Checks of the patched RTL and bench, at 1afe012:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - Verilator lint of the patched RTL
     - no warning
   * - The bench on the patched RTL, 12 runs
     - 12 of 12 pass. test=latency: ring 5's fetch 20 cycles after its
       doorbell with all 64 rings enabled while CTRL.ENABLE was 0, ring
       40's 22 cycles after the second such period (bound 24); test=enable:
       fetches in the ring order 4 6 9 2 5, round-robin from the second
       fetch
   * - The same two runs on release 1.0's RTL
     - both fail: 205 cycles, and the order 2 4 6 9 5
   * - ``signoff run signoff/tpe_fix.toml --only lock,design,bench,mutants,coverage``
       (4 jobs, with the kit derived from the frozen synthesis, as CI does)
     - pass: bench 16 of 16 items, lines 99.74%, branches 98.96%, mutants
       29 of 30 and 20 of 20 in control logic
   * - ``make fix-mutants``
     - 5 of 5 caught (lookahead_from_parse, lookahead_unmasked and
       address_without_lookahead by test=workload, busy_on_enable by
       test=latency, base_low_half_lost by test=registers)
   * - ``make fix-mutants-rejects``
     - fails, as it must, on the operand swap that changes nothing
   * - ``make xcheck-fix``, ``make xcheck-fix-rejects``
     - pass; the copy without the busy flag's reset shows dfq_valid unknown
       and fails
   * - ``make freeze-equiv-fix``
     - 12 of 15 modules byte for byte equal to the freeze; the top level,
       the ring scheduler and the fetch unit are patched
   * - ``make fix-synth``
     - 58,966 cells (the frozen RTL: 59,229), so the planned size is
       65,655 x 58,966 / 59,229 = 65,363

Rebuild of release 1.0
======================

The build folder of this machine began empty, so ``make eco`` rebuilt the
frozen level and the kit update ECO from the committed files first (8
threads up to the global route, 14 from the detailed route on, started at
00:22). Every frozen database equals run clean26's by sha1, from
1_2_yosys.v to 5_2_route.odb, 5_route.odb (after the timing ECO's swaps),
6_final.odb (6d8c35c2…) and 6_final.v (31e3aa00…). The detailed route gave
19,802 violations after its first pass and 2,570 after its second, as in
clean19. The frozen level took from 00:22 to about 03:35, beside the
checks above and one CI run.

The kit update ECO's databases equal clean26's by sha1: 6_eco_grt.odb
(c7308acd…), 6_eco_routed.odb (8a66244e…), 6_final.odb (f349773c…),
6_final.v (16e59d3a…) and 6_final.def (dcec7004…). Its detailed route
reached no violation (19,670, 2,521, 1,597 and 37 after the first four
passes). It ended at about 05:50, so release 1.0's rebuild took about
5 h 28 min here, beside the checks above and one CI run.

Not run
=======

``make fix-eco`` on the enable mend started when the kit update ECO ended.
No figure of its layout is in this record: the rebuild of release 1.0 from
an empty build folder took the session, and the session ended before the
ECO gave its first estimate. The ECO's placement, its
timing on the global route, the detailed route, tpe_fix's sign-off, the
[frozen] exceptions, the own checks on the database and the hand-off set all
remain to be run.

What the ECO's first minutes printed, before the session ended: the patch
changes 156 signals of the ring scheduler and the fetch unit
(eco/fix_changes.sh); the new netlist has 17 registers that the database
lacks and 52 under other names; 383 registers are rewritten, 562 register,
macro, clock gate and output inputs change, and the changed cones hold 5,136
cells, against 12,552 in run mend26's ECO with the beat check; 17 scan flops
are added and 2,535 cells that drive nothing are removed. No placement,
timing or route of it was reached.
