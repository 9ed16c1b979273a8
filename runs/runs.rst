====
Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS) in
mode func, with the 5% derate and 10% on the typical-only macros. Before the
clock tree the clocks are ideal. Instance counts leave out taps, fill and
decap. Area is standard cells plus the six macros.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Instances
   * - `trial32 <trial32.rst>`_
     - 3793efe and scheduler edits of bf9f810, INFLIGHT_ENTRIES 32
     - global placement
     - +30.0
     - 0
     - +19.3 (ideal clocks)
     - not run
     - not run
     - 14,677 after synthesis
     - 63,344
   * - `trial16 <trial16.rst>`_
     - bf9f810 less the RING_STATUS mask, INFLIGHT_ENTRIES 16
     - clock tree with repair
     - +14.3 placed, +25.3 after the tree
     - 0
     - −78.9 (fast corner, after repair)
     - not run
     - not run
     - 13,534 after synthesis
     - 56,968 placed, 70,418 after the tree
   * - `cts16 <cts16.rst>`_
     - d139ac9, INFLIGHT_ENTRIES 16, macro clock buffers
     - clock tree with repair
     - +25.4 after the tree
     - 0
     - −25.3 (fast corner, after repair)
     - not run
     - not run
     - about 13,590 after synthesis
     - 57,228 placed, 67,732 after the tree
   * - `scan16 <scan16.rst>`_
     - d139ac9, chains ordered by clock branch
     - clock tree with repair
     - +26.2 after the tree
     - 0
     - −31.7 (fast corner, after repair)
     - not run
     - not run
     - about 13,590 after synthesis
     - 56,967 placed, 62,483 after the tree
   * - `route16 <route16.rst>`_
     - d139ac9, tree of scan16, hooks of 7b0f001
     - GDS after two passes of detailed routing, whole sign-off run
     - −103.6 at sign-off (−7.2 on the global routes)
     - −13,400 at sign-off (624 endpoints)
     - −1.5 (FF, sign-off)
     - 0
     - 6,623 by the router, 169 in the deck
     - 9,187 cells and 5,954 macros
     - 63,085
   * - `spread16 <spread16.rst>`_
     - d139ac9 netlist, spreading settings with padding in legalization too
     - global routing, repair stopped; first pass of detailed routing on a
       scratch copy
     - +25.2 after the tree, −131.1 on the global routes before repair
     - −23,062 at the stop (1,332 endpoints)
     - +10.0 after the tree
     - 0
     - 22,315 after the router's first pass (31,907 in route16)
     - about 13,590 after synthesis
     - not counted
   * - `grant16 <grant16.rst>`_
     - 9905b2f (pipelined grant), settings of 868b77d
     - detailed routing, 2 violations left after pass 5 of 64; the database
       was then lost (see the record)
     - +1.0 on the global routes (−9.6 before repair)
     - 0
     - +9.6 (fast corner, global routes)
     - 0
     - 2 by the router (21,219 after its first pass)
     - 13,730 after synthesis by Yosys, 51.1% of the core by footprints
     - 58,640 placed, 66,450 after global routing
   * - `gap16 <gap16.rst>`_
     - 9905b2f, banks apart and outline of e0643d4
     - GDS and a whole sign-off run
     - −4.7 at sign-off (+0.1 on the global routes)
     - −9.2
     - +4.0 (fast corner, sign-off)
     - 0
     - 0 by the router; deck markers only in a stock block's classes
     - 15,480 (9,526 cells, 5,954 macros)
     - 58,778 placed, 65,655 after routing
   * - `eco16 <eco16.rst>`_
     - gap16's routed database
     - repair after routing, three trials, the last through the timing ECO stage
     - +25.9 by 26 threshold swaps, wires kept (flow's timer); not signed off
     - 0
     - +4.0 (unchanged)
     - not run
     - 1,653 by the router after repair and 190 new cells, stopped
     - not changed
     - 65,655, 190 more in the repair trial
   * - `close16 <close16.rst>`_
     - 2bc94b9 (window gate enables after the freeze), scan tails, slew margin and denser grid
     - GDS and a whole sign-off run
     - +25.3 at sign-off (+2.2 on the global routes, −21.0 routed before the timing ECO's 22 swaps)
     - 0
     - −9.5 (fast corner, sign-off, 122 input paths)
     - 0
     - 0 by the router; deck markers only in a stock block's classes
     - 15,550 (9,595 cells, 5,954 macros)
     - 65,515 after routing
   * - `kit16 <kit16.rst>`_
     - gap16's routed database, kit update ECO of 4111be5
     - the ECO's global routes; detailed routing stopped
     - +10.4 estimated on changed nets (updated kit)
     - 0
     - +4.4 (estimated)
     - not run
     - not run
     - not changed
     - 965 cells added, 87 resized beyond 8,105 banned instances replaced
   * - kit16b (in `close17 <close17.rst>`_)
     - close16's final database, kit update ECO of 4111be5
     - detailed routing, stopped by the machine's memory limit in its first pass
     - +2.8 estimated on changed nets (updated kit)
     - 0
     - +1.9 (estimated)
     - not run
     - not run
     - not changed
     - 7,693 banned instances replaced, 481 of them split
   * - teco16 (in `close17 <close17.rst>`_)
     - close16's routed database, timing ECO stage of 2e274bb
     - the stage's detailed routing, stopped to free the machine
     - +1.8 estimated on new nets
     - 0
     - +10.0 estimated (func −9.5 and shift −0.8 on the extraction before repair)
     - not run
     - not run
     - not changed
     - 15 hold buffers, 2 slew buffers, 1 resized
   * - `close17 <close17.rst>`_
     - 2bc94b9, with the flow fixes of 9dedc8f, 2e274bb and 87af0a6
     - GDS and a whole sign-off run, SIGNOFF PASS
     - +24.2 at sign-off (+1.2 on the global routes, −24.2 routed before the timing ECO's 26 swaps)
     - 0
     - +5.8 (fast corner, sign-off)
     - 0
     - 0 by the router; deck markers only in a stock block's classes
     - 15,592 (9,638 cells, 5,954 macros)
     - 66,006 after routing (sign-off's placed cells)
   * - `clean18 <clean18.rst>`_
     - 2bc94b9 from a clean clone of f385583, build folder empty
     - global routing (stopped there to leave the memory to kit17)
     - as close17 (databases equal)
     - as close17
     - as close17
     - 0
     - not run
     - as close17
     - as close17
   * - `clean19 <clean19.rst>`_
     - 2bc94b9, clean18's checkout brought to 3d470ec
     - GDS, sign-off and own checks of the frozen level in ``make signoff`` (SIGNOFF PASS tpe); the ECO half not finished
     - +24.2 at sign-off (databases equal to close17's)
     - 0
     - +5.8 (fast corner, sign-off)
     - 0
     - 0 by the router; none in sign-off's check
     - as close17
     - 66,012 (check-cells)
   * - `kit17 <kit17.rst>`_
     - close17's final database, kit update ECO of f385583
     - detailed routing, stopped in its third attempt after two DRT-1231 stops
     - +10.1 estimated on changed nets (updated kit)
     - 0
     - +10.0 (estimated)
     - not run
     - 2,619 by the router after pass 1 of attempt 2
     - not changed
     - 7,695 banned instances replaced, 481 of them split; 88 buffers added, 94 resized
   * - `kit18 <kit18.rst>`_
     - kit17's global routes, kit update ECO of ace867f, routed swaps of d8e29a9
     - GDS and a whole sign-off run on the updated kit, SIGNOFF FAIL on 194 open link nets of split cells (lvs, routing, parasitics), every other check passed; two tries at routing those nets on the routed database stopped in their first and second passes
     - +10.5 at sign-off (updated kit; −12.1 routed before 18 threshold voltage swaps)
     - 0
     - +8.7 (fast corner, sign-off)
     - not printed
     - 0 by the router; none in sign-off's check
     - 15,621 (9,667 cells, 5,954 macros)
     - 66,581 (check-cells); 681 frozen cells changed beyond the 7,695 banned ones (1.03%)
   * - `kit19 <kit19.rst>`_
     - kit17's global routes, kit update ECO of ace867f, route session and routed swaps of 5d870b6
     - GDS and a whole sign-off run on the updated kit, SIGNOFF PASS tpe_eco, every own check passed
     - +10.2 at sign-off (updated kit; −11.0 routed before 10 threshold voltage swaps)
     - 0
     - +8.9 (fast corner, sign-off)
     - not printed
     - 0 by the router; none in sign-off's check
     - 15,621 (9,667 cells, 5,954 macros)
     - 66,581 (check-cells); 673 frozen cells changed beyond the 7,695 banned ones (1.02%)
   * - `clean20 <clean20.rst>`_
     - 2bc94b9, clean19's checkout brought to 9889eb8; kit update ECO of the clean build
     - GDS, sign-off and own checks of the ECO in ``make signoff`` (SIGNOFF PASS tpe_eco), both hand-off sets, and sign-off's release bars on both levels (SIGNOFF PASS tpe and tpe_eco); release 1.0
     - +10.2 at sign-off (updated kit; databases equal to kit19's)
     - 0
     - +8.9 (fast corner, sign-off)
     - not printed
     - 0 by the router; none in sign-off's check
     - as kit19
     - 66,581 (check-cells); 673 frozen cells changed beyond the 7,695 banned ones (1.02%)
   * - `handoff21 <handoff21.rst>`_
     - kit19's database of the clean build; hand-off scripts of b5e6b25
     - release 1.1's hand-off form on the kit update's database, all 56 checks of the job passed
     - shift +4,779.4 (equal to sign-off's)
     - not run
     - shift +8.9 (fast corner, equal to sign-off's)
     - not run
     - not run
     - as kit19
     - as kit19
   * - `clean26 <clean26.rst>`_
     - 9905b2f with 2bc94b9, INFLIGHT_ENTRIES 16; flow of da6cb38 (corrected mode shift check)
     - frozen level from an empty build folder to GDS; every database equal to clean19's
     - −24.2 routed, +25.3 after the 26 swaps (flow's extraction)
     - 0 after the swaps
     - +5.7 routed; +5.8 in both modes after the swaps, every register clocked
     - 0
     - 0 after the router's passes
     - as close17
     - 66,012, as close17
   * - `fix29 <fix29.rst>`_
     - release 1.1 patch of 1afe012 (the enable mend alone); frozen RTL and flow rebuilt from an empty build folder
     - patched RTL's function checks and synthesis; frozen level rebuilt to GDS, equal to clean26; kit update ECO rebuilt; the enable mend's ECO not yet run
     - not measured for release 1.1
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
   * - `fix28 <fix28.rst>`_
     - release 1.1 patch of 523097c; ECO scripts of 3f4d9ed (placed before the repair), trial fixt3 of 27dcfa1's global route session, trial fixt4 of the whole stage as committed with the record
     - release 1.1's ECO routed in detail to no violation, timing stage stopped on a refused resize; fixt3 repaired on the global route
     - −1,625.6 routed (−17.7 estimated from the placement); fixt3 −1,320.6 and −503.0 after its repair, fixt4 −1,505.7 and −950.9, estimated from the global route
     - −2,565,000 routed; fixt3 −443,800 after its repair
     - −76.5 routed; fixt3 −7.3 after its repair
     - 8 (fixt3: 9, fixt4: 0)
     - 0 after the router's twelfth pass
     - not measured
     - not measured
   * - `fix27 <fix27.rst>`_
     - release 1.1 patch of 523097c; mend26's placed and globally routed ECO; route scripts of 32e13d3 and 1c34cd6
     - release 1.1's detailed route: the incremental route ran without DRT-1231 once the landing nets were opened but did not converge; the full route that replaced it was stopped in its fourth pass
     - not measured
     - not measured
     - not measured
     - 10,480 in the ECO's global route (mend26's stage, read in this run)
     - 11,852 after the incremental route's seventh pass; 34,528 after the full route's third
     - not measured
     - not measured
   * - `mend26 <mend26.rst>`_
     - release 1.1 patch with the enable fix (tpe_fetch added); ECO scripts of b45728e
     - RTL, bench, mutants and review of the enable fix; its ECO on clean26's kit update database placed and routed globally, detailed route stopped by DRT-1231
     - −3.5 (estimated before routing)
     - −7.2
     - +10.0 (estimated before routing)
     - not read
     - 25,828 after the router's second pass; the later passes stopped three times
     - not measured
     - not measured
   * - `fix22 <fix22.rst>`_
     - fix21's database; ECO scripts of 6ea17ce
     - release 1.1's detailed route of the changed nets: two attempts stopped in the third pass (DRT-1231 on unchanged nets), passes 0 and 1 routed again and saved; tpe_fix's frozen check on the global route
     - not measured
     - not measured
     - not measured
     - 468, as fix21
     - not run; the router left 11,593 violations after its second pass
     - not measured
     - 73,812, as fix21
   * - `fix21 <fix21.rst>`_
     - release 1.1 patch of bc0b9de on 2bc94b9; ECO scripts of b5e6b25
     - functional ECO on kit19's database: patched, placed, global route of the 10,346 changed nets; detailed route not finished in the session
     - −4.5 (estimated before routing)
     - −11.2
     - +10.0 (estimated before routing)
     - 468 (max 2 on one edge)
     - not run
     - not measured
     - 73,812 at global route (check-cells, +2.3% of release 1.1's planned 72,137); SLVT 3.97%
   * - CI flow run
     - d139ac9, INFLIGHT_ENTRIES 16
     - global placement
     - −28.5 (before repair)
     - −417
     - −14.0 (ideal clocks, fast corner)
     - not run
     - not run
     - about 13,590 after synthesis (50.1% of the core)
     - 57,214

The CI flow run is the one that `.ci/run` makes from a clean checkout. Its
worst path runs from u_regs.ctrl_enable through the round-robin grant to
u_ring_sched.g_ring[35].parse_q[2] (1,202 ps against 1,174 ps), before the
flow's repair, which trial16 shows taking such paths to +14.3 ps.

Overflow and DRC columns stay empty until a run reaches global routing. The
DRC column of route16 is the router's own count.
