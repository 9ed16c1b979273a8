========================================
Run handoff21: release 1.1 hand-off form
========================================

Run handoff21 tried release 1.1's form of the hand-off views on the kit
update's ECO database of the release build (run clean18), with the updated
kit's extraction rules: ``make handoff HANDOFF_RELEASE=1.1 NUM_CORES=4`` with
HANDOFF_DB, HANDOFF_GDS and HANDOFF_RCX_RULES naming those files. The form
writes each mode's constraints with the port budgets as numbers, evaluated on
the handed-off database at each corner, and a timing model for mode shift
beside the functional one.

First trial
===========

The numbers SDC loaded in OpenSTA alone with the netlist, the kit's Liberty
and the SPEF, and the worst slack through each of the 546 ports equalled the
block's own constraints within 0.002 ps. The shift models failed the check:

.. code-block:: text

   FAIL scan arcs: tpe_shift_slow.lib ... missing 4 {scan_in[2] setup_rising} ...

The shift constraints hold scan_en at 1 at the port, and OpenSTA turns off the
only arc with a rising output of a kit clock gate whose SE input is constant
1. 6,862 of the 10,681 register clock pins had no clock in mode shift,
among them the first flops of chains 2 and 4. Sign-off times those registers
by itself, so its own shift timing was not affected.

Fix and second trial
====================

The hand-off SDC of mode shift now holds the SE pins of the 10,670 scan flops
at 1 instead of the port, and the hand-off fails if any register clock pin
has no clock. constraints/shift.sdc, which sign-off reads, is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Second trial
   * - Time
     - 52 min 36 s (release 1.0's form: 14 min 47 s)
   * - Clocks in mode shift
     - a rising edge at all 10,681 register clock pins at SS, TT and FF,
       in OpenROAD and in OpenSTA alone
   * - Hand-off check
     - all 32 checks passed, 56 of 56 in the job
   * - make handoff-check-rejects
     - three bad copies (two scan arcs removed, a source line, the port
       hold) each rejected for its reason
   * - Worst shift slack against sign-off (run clean20)
     - equal within 0.001 ps at SS, TT and FF (hold 8.856 ps at FF)
   * - Release 1.0 form
     - byte for byte equal to run clean20's ECO set except the SPEF date
       lines and the register map, whose source document has changed

Not run: the frozen database in the second trial, and the form on release
1.1's own database, which ``make handoff-fix`` writes.
