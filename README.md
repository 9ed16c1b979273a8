# Hyderabad-TPE

Hyderabad-TPE is the address translation prefetch engine of a SmartNIC's host DMA. It follows 64 descriptor rings, fetches their descriptors ahead of the data mover into a shadow of four SRAM banks, parses each one, and sends the IOMMU's ATS agent one request for every page that no outstanding request already covers. It is one flat hard macro, `tpe`, on ASAP7 at 800 MHz at SS, with six SRAM macros, configured over the chip's register ring.

<img src="runs/close17_place.png" width="220" alt="Placement of run close17 with each unit's named cells in a colour of its own: ring scheduler green, shadow yellow with the four bank macros in two columns and the shadow channel between them, in-flight table cyan with the waiter memory at the north, parser magenta, fetch red with the ring memory at the north-west, registers, ring node and crossing dark green">

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst), and what the top level needs in [doc/integration.rst](doc/integration.rst). The picture is run close17's placement, with each unit's named cells in a colour of its own ([routed layout](runs/close17_final.png)).

## Targets and results

**Release 1.0** is the design and flow at 9889eb8, and both of its levels are **signed off**. Its release run is one `make signoff` from a clean clone whose build folder began empty, made in three parts over three working sessions ([clean18](runs/clean18.rst), [clean19](runs/clean19.rst), [clean20](runs/clean20.rst)), which took 8 h 2 min together, each part beside other runs of the project. It rebuilt the frozen level and the kit update ECO to GDS, gave SIGNOFF PASS at level tpe and at tpe_eco in whole `signoff run`s in both modes at SS, TT and FF, and every own check of both levels passed. Every database that it wrote equals those of runs [close17](runs/close17.rst) and [kit19](runs/kit19.rst) byte for byte, where the figures below were first measured. `signoff run --release` then passed on both configurations from a checkout of 9889eb8, with the locked limits compared and every recorded figure equal to the one in runs/signoff.csv, and both sets of hand-off views were written from the clean build and passed their checks.

The RTL is frozen at 9905b2f with INFLIGHT_ENTRIES 16 and the outline of e0643d4 (die 139.590 x 209.385 um), with one change since, 2bc94b9, which rewrites the window clock gates' enables and is proven equal to the frozen RTL (`make freeze-equiv`). close17 took that RTL with flow fixes for close16's four misses (hold on input paths, one slew net, clock-pin slew at the ring reset synchronizer, and a scan chain that passed a synchronizer's first stage to the lockup latch) to GDS. The kit update ECO (kit19) replaces the banned cells of close17's layout, repairs timing under the new capacitance and routes it again in full, with guides for the link nets of split cells.

**Release 1.1**, in progress, mends the one defect still open in release 1.0: there an enable wrote the start index by a pass of its own through the fetch pipeline, which took the ring's round-robin turn, and rings enabled while CTRL.ENABLE was 0 delayed the first fetch after it by up to about 200 cycles. Release 1.1 forms each fetch's lookahead index from the ring's parse index and count ahead, so that an enable costs no ring a round-robin turn or a wait beyond the scan and the fetch pipeline (doc/plan.rst, section Ring enable (release 1.1); review rows R27 and R28). It is a functional ECO on the kit update's database: the RTL and bench changes are patches in eco/fix/ applied to a copy (`make fix-src`), so that release 1.0 still builds unchanged. Release 1.1 does not check returned beats by their whole pair index: it places them by ring and dsc_tag[2:0] as release 1.0 does (interface specification, section Checking returned beats). That beat check was specified, reviewed (rows R19 to R26) and written as part of release 1.1 up to dfa5a51, but no layout of it by this ECO met timing (row R29); its patches stay in eco/beat/, outside the build and CI, and `make fix-src` applies them at dfa5a51, where they lie in eco/fix/. Release 1.1's status is in the table after release 1.0's.

The Run column names the run that first measured a figure, and "and release" means that the release run gave the same figure.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS tpe, 27 checks passed; 29 passed with the release bars (lock and record compared) | [close17](runs/close17.rst) and release ([clean19](runs/clean19.rst), [clean20](runs/clean20.rst)) | close17: flow of 39d3dba, signed off at c1c16c8; release: built at 3d470ec, release bars at 9889eb8 |
| Setup at SS, core_clk 1.25 ns | slack ≥ 0 after routing, 25 ps kept for the kit update | +24.2 ps at sign-off, 0.8 ps under the 25 ps kept for the kit update (+25.3 ps on the flow's extraction); +181.1 ps at TT, +258.2 ps at FF, +4.78 ns in shift | [close17](runs/close17.rst) and release | as above |
| Hold | slack ≥ 0 | +5.8 ps at FF, +15.7 ps at TT, +26.1 ps at SS, in both modes | [close17](runs/close17.rst) and release | as above |
| Global routing overflow | none | none, 781 mm of wire | [close17](runs/close17.rst) and release | as above |
| Detailed routing | no violation | 0 after the router's eighth pass (2 h 4 min and 25 h 12 min of CPU time on 14 threads in close17, beside a one-thread check for 9 minutes), 0 in sign-off's check | [close17](runs/close17.rst) and release | as above |
| DRC | no class beyond a stock block's | none beyond a stock block's classes | [close17](runs/close17.rst) and release | as above |
| LVS | clean | pass, 7 of 7 items | [close17](runs/close17.rst) and release | as above |
| Static IR drop | ≤ 3% per rail | 1.86% on VDD, 1.76% on VSS, at the waiter memory (estimate: typical-only macro views), fed at 16 um bump pads | [close17](runs/close17.rst) and release | as above |
| Power on the workload | | 41.35 mW at TT, mode func | [close17](runs/close17.rst) and release | as above |
| Slew | kit limits | none over, worst 0.2678 ns at SS (limit 0.32) | [close17](runs/close17.rst) and release | as above |
| Clocks | clock pins within 60 ps at TT; port registers within 5% of the period of the mean | clock pins up to 54.8 ps at TT; core_clk port registers within 31.3 ps at SS, ring_clk within 72.5 ps (limit 250) | [close17](runs/close17.rst) and release | as above |
| Crossings | pass | pass, 7 of 7 items | [close17](runs/close17.rst) and release | as above |
| Descriptors per 1,000 cycles | ≥ 1,000 | 1,000 | [close17](runs/close17.rst) and release sign-off runs | 4dc5772 bench |
| Requests per 1,000 cycles | ≥ 1,000 | 1,000 | as above | 4dc5772 bench |
| Chained split descriptors per 1,000 cycles | ≥ 1,000 | 1,000 | as above | 4dc5772 bench |
| Grant to request | ≤ 10 cycles | 6 cycles from the grant; 11 from the beat's acceptance, bound 13 (3 to land, 10 from the grant) | bench test=latency | f355ab5 |
| Instances | about 50,000 in the specification's estimate; planned 65,655 within 10% (doc/plan.rst, section Planned size) | 66,012 after routing (`make check-cells`), 0.5% over the planned size and 32.0% over the estimate | [close17](runs/close17.rst) and release | 2bc94b9 |
| INFLIGHT_ENTRIES | 16 to 32, nearest to 50,000 instances | 16 | [trial32](runs/trial32.rst), [trial16](runs/trial16.rst) | 4f183d0 |
| Outline | ratio 1.5, 50% at the start; die area 29,227 to 29,229 um2 | die 139.590 x 209.385 um (1.50), 29,228 um2; 50.4% at the start | [close17](runs/close17.rst) | e0643d4 outline |
| SLVT share | ≤ 35% of instances | 13.3% after routing (`make check-cells`) | [close17](runs/close17.rst) and release | 2bc94b9 |
| Scan | 8 chains within 10%, each shifting | 8 chains of 1,333 and 1,334 flops, one lockup latch; all 8 shift in simulation on the final netlist (`make scan-shift`) | [close17](runs/close17.rst) and release | 2bc94b9 |
| Line and branch coverage | ≥ 90% | 99.75% and 99.0% | [close17](runs/close17.rst) and release sign-off runs | 4dc5772 bench |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | [close17](runs/close17.rst) and release sign-off runs | 4dc5772 bench |
| Gate-level bench | every run on the synthesized and final netlists | 24 of 24 runs, each from four start states | [close17](runs/close17.rst) and release sign-off runs | 2bc94b9 netlist, 4dc5772 bench |
| Equivalence, structure, macros, power grid, goals | pass | pass on the final netlist and layout | [close17](runs/close17.rst) and release sign-off runs | 2bc94b9 |
| Kit update ECO: sign-off verdict | SIGNOFF PASS on the updated kit | SIGNOFF PASS tpe_eco, 28 checks passed; 30 passed with the release bars (lock and record compared) | [kit19](runs/kit19.rst) and release ([clean20](runs/clean20.rst)) | kit19: ECO scripts of 5d870b6, run at 3d470ec; release: 9889eb8 |
| Kit update ECO: changed instances beyond the banned ones | ≤ 10% | 673 of 66,012 (1.02%) beyond 7,695 banned instances replaced: 569 added, 104 resized, 0 moved (`make check-eco` on the ECO database) | [kit19](runs/kit19.rst) and release | as above |
| Kit update ECO: setup and hold on the updated kit | slack ≥ 0 | setup +10.2 ps at SS (−11.0 ps routed before 10 threshold voltage swaps), hold +8.9 ps at FF, at sign-off | [kit19](runs/kit19.rst) and release | as above |
| Kit update ECO: IR drop, slew, instances, SLVT | as for the frozen level | 1.86% on VDD and 1.76% on VSS; worst slew 0.2917 ns at SS; 66,581 instances (+1.4% of the planned size); SLVT 2.7% | [kit19](runs/kit19.rst) and release | as above |
| Hand-off views | GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC by mode and the register map, for the frozen and the ECO database | both sets written from the release build, 18 of 18 checks of the job passing on each (`make handoff`, `make handoff-eco`) | [close17](runs/close17.rst), [kit19](runs/kit19.rst) and release ([clean20](runs/clean20.rst)) | release: 9889eb8 |

Release 1.1, functional ECO on the kit update's database. Rows of run [fix29](runs/fix29.rst) are of the enable mend alone (eco/fix/ at 1afe012); rows of runs [fix21](runs/fix21.rst) to [fix28](runs/fix28.rst) are of the earlier patch set with the beat check (now eco/beat/):

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Bench on the patched RTL | every run passes | 12 of 12 runs pass; the two enable cases give the fetch 20 and 22 cycles after the doorbell (bound 24) and round-robin order, and fail on release 1.0's RTL (205 cycles; order 2 4 6 9 5) | [fix29](runs/fix29.rst) | 1afe012 |
| Sign-off's lock, design, bench, coverage and mutants on level tpe_fix | pass | pass: lines 99.74%, branches 98.96%, mutants 29 of 30 and 20 of 20; the one survivor is release 1.0's `u_cdc.release_wait` | [fix29](runs/fix29.rst) | 1afe012 |
| Mutants of the new logic | every one caught | 5 of 5 caught by the bench (`make fix-mutants`); a mutant that changes nothing makes the check fail | [fix29](runs/fix29.rst) | 1afe012 |
| Modules that the patch leaves alone | equal to the freeze | 12 of 15 byte for byte equal (`make freeze-equiv-fix`) | [fix29](runs/fix29.rst) | 1afe012 |
| Frozen check of tpe_fix: ports, pins, pin order, outline, clock tree, placement, V7 to M9 | unchanged but for the new flops and removed cells, each listed | not run on the enable mend's ECO; signoff/tpe_fix.except.toml is still the list of the beat check's first form (run fix22) and must be written again from the ECO database | | |
| Sign-off of the ECO database on the updated kit | SIGNOFF PASS tpe_fix | not run: the enable mend's ECO has not been laid out yet. Run fix29 rebuilt the frozen level and the kit update ECO from an empty build folder (every frozen database equal to the record) before `make fix-eco` could start | [fix29](runs/fix29.rst) | |
| Layouts of the patch set with the beat check | | no layout met timing: routed, run fix28 missed setup by 1,625.6 ps and hold by 76.5 ps; on trial fixt4's global route without overflow, after its repair, setup missed by 950.9 ps | [fix28](runs/fix28.rst) | 3f4d9ed; fixt4: dfa5a51 |
| DRT-1231 stops of the incremental route | none | none in the 7 passes and part of an eighth that ran: the nets with a wire end cut on a routing cell line over a pin away from its preferred access point were opened first (8 nets, among them every pin seen to stop a route; eco/fix_open_landings.tcl). The flow no longer routes incrementally, so it no longer runs the check | [fix27](runs/fix27.rst) | 32e13d3 |
| ECO stages' hold checks in mode shift (timing ECO, kit update ECO) | every register timed, as sign-off does | 10,681 of 10,681 register clock pins clocked in both modes (6,862 had no clock in mode shift before); the frozen level and the kit update ECO rebuilt with the corrected check equal the recorded databases byte for byte (`make check-mode-rejects` fails with the clock gates' SE pins held) | [clean26](runs/clean26.rst) | da6cb38 |

## What is closed and what is open

Closed: release 1.0, whose release run from a clean checkout signed off both levels and passed the release bars on both (runs clean18 to clean20); the frozen RTL at INFLIGHT_ENTRIES 16 and its one proven change, the reference model and the bench (every run passes on the RTL and on the synthesized and final netlists, with coverage and mutants above their bars and the ERR_BEAT bound after a ring's disable checked, review row R18), equivalence of the final netlist, constraints for modes func and shift, and the whole frozen level to GDS with SIGNOFF PASS (run close17, and the release run). The hand-off views are built on the release build's final database (`make handoff`, all 18 of its checks pass). The project's own checks pass on that database: the four-state reset run (`make xcheck`), the freeze proof (`make freeze-equiv`), the floorplan and scan targets with the reserved M7 tracks (`make check-floorplan`), the instance count against the planned size and the SLVT share (`make check-cells`), the scan shift through every chain (`make scan-shift`) and the IR sources (`make check-power-sources`). The kit update ECO gives SIGNOFF PASS on the updated kit (run kit19, and the release run), with its own checks (`make check-eco` and the floorplan, cell, scan shift and IR source checks) passing on its database and its hand-off views built and checked (`make handoff-eco`). The timing ECO and the kit update ECO count hold in mode shift with every register clocked (`make check-mode-rejects`), and the frozen level and the kit update ECO rebuilt with that check equal the recorded databases byte for byte ([clean26](runs/clean26.rst)). Each own check is seen to fail on a bad input by its `-rejects` target.

Open:
- Release 1.1 is not signed off. Since 1afe012 it carries the enable mend alone, whose RTL, bench, mutants, X check and freeze proof pass ([fix29](runs/fix29.rst)); the beat check is out of it (review row R29). Its functional ECO on the kit update's database (`make fix-eco`, then `make update-fix-except`, `make signoff-fix` and `make handoff-fix`) has not yet run to a result: this machine's build folder began empty, and rebuilding the frozen level and the kit update ECO took the session. So tpe_fix's sign-off, `make check-fix` and `make check-fix-except` on its database, the regenerated [frozen] exceptions (signoff/tpe_fix.except.toml is still the beat check's first form's), the hand-off set, sign-off's equivalence check of the ECO netlist and the release run of 1.1 are still to come. The ECO method is the one that routed the larger patch set to no violation ([fix28](runs/fix28.rst)): new cells placed around the held start cells, repaired on the placement and again on a global route of every signal net, then a detailed route of every signal net.
- `make fix-route` now routes every signal net again in detail, as the kit update ECO does, where the functional ECO was meant to route only the changed nets. The incremental route stopped with DRT-1231 in runs kit17, fix22 and mend26 because the router had cut a wire at a window edge over a scan flop's long M2 pin, away from the pin's access points. With those nets opened it ran without a stop but did not converge on this placement ([fix27](runs/fix27.rst)). Whether it converges once the global route has no overflow has not been tried. The check that found those nets reads only each pin's preferred access point.
- Release 1.1 leaves the beat check out, so a returned beat is still placed by its ring and dsc_tag[2:0] only, and one wrong beat from the DMA read engine can take the place of a requested one, as in release 1.0 (interface specification, section Checking returned beats; integration guide, the DMA read engine's duties). The beat check's patches (eco/beat/, run at dfa5a51) pass their bench, but no layout of them by the functional ECO met timing (review row R29): a layout of them needs another placement of its new logic or a check made in each ring.
- The release run of 1.1 has not been made. On this session's machine the frozen flow from an empty build folder to GDS took about 1 h 55 min and the kit update ECO 1 h 15 min, half the records' time or less, with the router using less than half their CPU time for the same passes ([clean26](runs/clean26.rst)). With release 1.1's ECO and the three sign-off runs still to be timed, one `make signoff` would take at least 4 hours at that speed.
- Release 1.0 keeps the enable's start index pass (review rows R27 and R28), so its rings enabled while CTRL.ENABLE is 0 delay the first fetch after it, by about 3 to 4 cycles each.
- The fetch order test of the enable fix requires round-robin order from the second fetch, because which two fetches wait for dfq_ready depends on the scan's phase; with the bench's doorbells in consecutive cycles it saw 4 6 9 2 5, not the order 2 4 5 6 9 that spaced doorbells give ([mend26](runs/mend26.rst)).
- The plan's eight top-level tie cells that drive nothing are gap16's; the release build's scan stitching already removes them, so release 1.1's ECO removes none (doc/plan.rst, section Planned size).
- Setup at SS is 24.2 ps at sign-off, 0.8 ps under the 25 ps that the plan keeps for the kit update. On close17 the updated capacitance alone took setup from +25.3 to +4.9 ps on the flow's extraction.
- Hold at FF is 5.8 ps, under the flow's 10 ps margin, on a scan input inside the ring scheduler. The flow met the margin on the global routes' estimates only. On the ECO database hold at FF is 8.9 ps, also under 10 ps, and setup at SS is 10.2 ps against the 10 ps that the ECO's setup repair keeps.
- `make signoff` has not run as one uninterrupted command. The release run was made in three parts over three working sessions in one clean checkout and build folder ([clean18](runs/clean18.rst), [clean19](runs/clean19.rst), [clean20](runs/clean20.rst)), which took 8 h 2 min together, each beside other runs of the project. Its two detailed routes took 4 h 19 min of that, with 23 h 23 min and 22 h 35 min of CPU time, and the runs beside them added only minutes ([clean20](runs/clean20.rst)). The release run of 1.1 is to be made alone as one command and recorded. The parts were `make global-route` (clean18), `make signoff` (clean19, which finished the frozen half and stopped in the ECO's route) and `make eco-route` followed by `make signoff-eco` (clean20). Each part found the stages before it up to date by content, and every database equals those of close17 and kit19 byte for byte.
- One mutant survives, `u_cdc.release_wait` stuck at 0, which no legal sequence at the ports shows (doc/plan.rst, section Verification).

## Using it

You need the machine's installation of OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog and the `signoff` command, which is the project's sign-off tool. Make `build/` a link to a cache folder if you want to keep builds out of the checkout.

The test command, which CI runs through `.ci/run`:

    make ci

It runs these parts side by side, each with its own log in build/ci: `signoff run signoff/tpe.toml --only lock,design,bench,mutants,coverage` on 6 cores, the four-state reset check (`make xcheck xcheck-rejects`), and the flow through global placement. The IR source comparison (`make check-power-sources check-power-sources-rejects`) runs on the floorplan while global placement runs, and so does release 1.1's part, which derives the updated kit from the synthesized netlist and runs `make test-fix` (the same sign-off checks on level tpe_fix, on 4 cores) and `make xcheck-fix xcheck-fix-rejects`. After placement, the flow and floorplan checks (`make check-flow check-floorplan check-floorplan-rejects`) and `signoff run --early` on the placed database run together. At the end the logs are printed in a fixed order, followed by each part's result and time. `make test` runs the sign-off part alone, on `SIGNOFF_JOBS` cores if you set it. CI passes `SKIP_REPORT_METRICS=1` to the flow's parts in the environment, which skips the flow's timing reports and leaves results and stamps as they are, and the flow runs the floorplan's macro, tap cell and grid steps in one session and the first placement with pin placement in another. On a clean clone of 43cec8f with an empty HOME and four mutant builds beside it for its first 13 minutes, CI passed in 16 min 41 s (floorplan 6 min 0 s, global placement 8 min 11 s, placed checks 2 min 5 s in sequence; the sign-off part, 5 min 24 s, and release 1.1's part, 10 min 40 s, run beside them), within the aim of 20 minutes.

`make signoff-frozen` builds the level to GDS and runs `signoff run --record` and the project's own checks on the final database. `make signoff` does that and then `make signoff-eco`, which builds the kit update ECO on the final database (`make eco`), runs `signoff run signoff/tpe_eco.toml --record` on it and then the own checks on the ECO database (`make check-eco` and the floorplan, cell, scan shift and IR source checks). `make eco` is redone only when the content of its inputs changes (the frozen database, the derived kit, the ECO scripts, the flow's settings and constraints, and the margins). `make eco-route` restarts the ECO from its written global route and `make eco-timing` from its routed database, for a run that was stopped there. `make handoff` writes the views of the final database for the top level, and `make handoff-eco` those of the ECO database, extracted with the updated kit's rules. Flow stages are targets of their own (`make synth`, `make place`, `make cts`, `make global-route`, `make route`, `make timing-eco`, `make final`), each redone only when the content of its inputs changes, and `FLOW_WORK` names the build folder. Make runs each flow stage on the thread count of the release run, 8 threads up to global routing and 14 from detailed routing on, with every session of the kit update ECO on 14, whatever NUM_CORES says, because the router's result can change with its thread count. `FLOW_THREADS=N` runs every stage on N threads instead, for a run that need not repeat the recorded databases, and a stage built that way is not built again when the count changes back. NUM_CORES sets the threads of the hand-off views only. Earlier runs used other counts: gap16 and close16 routed on 10 threads, kit17's ECO ran on 8 and kit18's setup repair on 4. `make signoff-frozen` and `make signoff-eco` run sign-off on 8 jobs unless SIGNOFF_JOBS is set. Pass SIGNOFF_JOBS in the environment, not on make's command line, where it would count as a flow setting. Other targets: `make lint`, `make check-mode-rejects` (the ECO stages' mode check on the placed design, and on a copy with the clock gates' SE pins held at 1, which it must reject), `make check-cells`, `make scan-shift`, `make update-power-sources` (writes the IR sources for a new floorplan into the sign-off configuration), and `make help`.

Release 1.1 has targets of its own. `make fix-src` applies the patches in eco/fix/ to a copy of the frozen sources in build/fix/src, which level tpe_fix reads (eco/fix/design.json). `make fix-eco` synthesizes that copy with the frozen settings and patches the changed cones into the kit update's database, redone only when the content of its inputs changes, and `make fix-route` restarts it from its global route, where it destroys every signal wire and routes the whole design again in one session before the threshold voltage swaps, the report and the GDS. eco/fix_open_nets.tcl with eco/fix/route_pins.txt (run by `make fix-route` up to 3fec95b) and eco/fix_open_landings.tcl (at 32e13d3) opened chosen nets before the earlier incremental routes; the flow no longer runs them. eco/beat/ holds the beat check's RTL, bench and X check patches and its mutant list, which `make fix-src`, `make xcheck-fix` and `make fix-mutants` used at dfa5a51 (from eco/fix/ and tests/cases/fix_mutants.txt there); nothing runs them now. `make update-fix-except` writes the new flops and removed cells into signoff/tpe_fix.except.toml, which the configuration includes as its [frozen] exceptions. `make signoff-fix` runs `signoff run signoff/tpe_fix.toml --record` on the result with the own checks (`make check-fix`, `make check-fix-except`, the X check and freeze proof of the patched RTL, and the floorplan, cell, scan shift and IR source checks), and `make handoff-fix` writes its views in release 1.1's form. `make test-fix`, `make fix-mutants` and their `-rejects` targets test the patched RTL and bench.

| Folder | Contents |
| --- | --- |
| rtl/ | one module per file, top `tpe` |
| sim/ | simulation models of the three macro types and the clock gate cell |
| model/, tb/ | reference model and the self-checking bench |
| constraints/ | SDC by clock and interface, entry points func.sdc, shift.sdc and flow.sdc |
| flow/ | ORFS settings by stage and the project's hooks |
| scripts/ | flow, floorplan, cell, freeze and scan shift checks, IR drop by layer, hand-off views, layout picture |
| eco/ | the kit update: derived kit, ECO stage, its check; release 1.1's patches (eco/fix/), functional ECO stage and its check; the beat check's patches, not built (eco/beat/) |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| tests/ | inputs that the project's own checks must reject, and the four-state bench |
| runs/ | run table, run records and pictures |
