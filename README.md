# Hyderabad-TPE

Hyderabad-TPE is the address translation prefetch engine of a SmartNIC's host DMA. It follows 64 descriptor rings, fetches their descriptors ahead of the data mover into a shadow of four SRAM banks, parses each one, and sends the IOMMU's ATS agent one request for every page that no outstanding request already covers. It is one flat hard macro, `tpe`, on ASAP7 at 800 MHz at SS, with six SRAM macros, configured over the chip's register ring.

<img src="runs/trial16_place.png" width="220" alt="Placed floorplan at INFLIGHT_ENTRIES 16: ring memory, bank columns W and E with the shadow channel, waiter memory, pins on the west, east and south edges">

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), and the review table in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The design is **not signed off**. Its clock tree is built and it is routed globally with no overflow. Detailed routing is slow to converge: a first pass on 8 threads takes about an hour and leaves about 25,000 violations (run [route16](runs/route16.rst)), so no clean GDS exists yet.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Setup at SS, core_clk 1.25 ns | slack ≥ 0 after routing, 25 ps kept for the kit update | −7.2 ps on the global routes' parasitics, after repair without margin | [route16](runs/route16.rst) | d139ac9 with the hooks of 7b0f001 |
| | | +26.2 ps after the tree on the placement's estimate | [scan16](runs/scan16.rst) | d139ac9 with the hooks of e928314 |
| Hold at the fast corner | slack ≥ 0 | +10.0 ps on the global routes (342 more hold buffers); −31.7 ps after the tree | [route16](runs/route16.rst), [scan16](runs/scan16.rst) | as above |
| Global routing overflow | none | none, 794 mm of wire | [route16](runs/route16.rst) | d139ac9 with the hooks of 7b0f001 |
| Detailed routing violations | none | 24,876 after the first pass | [route16](runs/route16.rst) | as above |
| Descriptors per 1,000 cycles | ≥ 1,000 | 1,000 | bench test=workload | 4f183d0 |
| Requests per 1,000 cycles | ≥ 1,000 | 1,000 | bench test=workload | 4f183d0 |
| Chained split descriptors per 1,000 cycles | ≥ 1,000 | 1,000 | bench test=split | 4f183d0 |
| Grant to request | ≤ 10 cycles | 10 cycles from the beat's acceptance, bound 13 (3 to land, 10 from the grant) | bench test=latency | 4f183d0 |
| Placed instances | about 50,000 | 63,085 after global routing, 56,967 placed | [route16](runs/route16.rst), [scan16](runs/scan16.rst) | d139ac9 with the hooks of 7b0f001 |
| INFLIGHT_ENTRIES | 16 to 32, nearest to 50,000 instances | 16 | [trial32](runs/trial32.rst), [trial16](runs/trial16.rst) | 4f183d0 |
| Outline | ratio 1.5, 50% at the start | die 137.916 x 206.874 um (1.50), 50.1% | CI floorplan check | d139ac9 |
| SLVT share | ≤ 35% of instances | 14.2% after global routing | [route16](runs/route16.rst) | d139ac9 with the hooks of 7b0f001 |
| Scan | 8 chains within 10%, each shifting | 8 chains of 1,299 to 1,300 flops, one lockup latch; all 8 shift in simulation on the tree's netlist | CI floorplan check, `make scan-shift` on run scan16 | d139ac9, 7b0f001 |
| Line and branch coverage | ≥ 90% | 99.7% and 99.0% | signoff --only coverage | e689f97 |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff --only mutants | e689f97 |
| Gate-level bench | every run on the synthesized and final netlists | 24 of 24 runs on the synthesized netlist and the globally routed one | signoff run on route16's global routes | d139ac9 netlist, 638beb7 bench |
| Equivalence, crossings, structure | pass | pass on the globally routed netlist (7 of 7, 7 of 7, 7 of 7 items) | signoff run on route16's global routes | 638beb7 |
| Static IR drop | ≤ 3% per rail | not measured: needs the routed design's parasitics | | |
| DRC, LVS | no class of error beyond a stock block's | not run: no GDS | | |

A sign-off run on the global routes (`-D stage=5_1_grt`, every check, 11 minutes on 6 cores) passed lock, design, bench, coverage, mutants, gatesim, goals, equivalence, RTL, structure, crossings, size, placement and macros, and found 1,216 supply pins of cells added by repair after the grid without a supply net; the final stage's `global_connect` ties them. Timing, power, IR drop, routing, DRC and LVS need the detailed routes.

## What is closed and what is open

Closed: the full RTL at INFLIGHT_ENTRIES 16, the reference model and the twelve-run bench (every run passes on the RTL and on the synthesized and routed netlists, coverage and mutants above their bars), equivalence of the netlists, the crossings, the specification with every review finding R1 to R14 covered by a run, constraints for modes func and shift, the flow through global routing on the planned floorplan with scan chains, and the project's own checks: the four-state reset run (`make xcheck`), the floorplan and scan targets with the reserved M7 tracks (`make check-floorplan`), the scan shift simulation (`make scan-shift`), and the SLVT share and instance count (`make check-cells`), each seen to fail on a bad input by its `-rejects` target. The reserved tracks have been checked on placed databases only; `make check-reserved-rejects`, which needs routed wires, has not run yet. The SDC sets no limit on clock-path slew, so the clock-pin slew script that such a limit would need is not written; the kit's Liberty limits are judged by sign-off.

Open:
- Detailed routing. The router's first pass takes an hour on 8 threads and leaves about 25,000 violations, and its second pass is no faster ([route16](runs/route16.rst)). The cause is not yet found.
- Setup on the global routes. The round-robin grant to the 64 rings' parse pointers reads −265.5 ps before repair, because nets in the crowded ingress region are routed at two to three times their placed length; repair brings it to −7.2 ps without the 25 ps margin.
- The whole sign-off run on a routed GDS in both modes, with timing, power, static IR drop, DRC and LVS, and the hand-off views from it (`make handoff` has run only on the unrouted tree).
- One mutant survives, `u_cdc.release_wait` stuck at 0, which no legal sequence at the ports shows (doc/plan.rst, section Verification).
- The instance count: 63,085 after global routing at INFLIGHT_ENTRIES 16, the smallest legal setting, 26% over 50,000 (`make check-cells`).

## Using it

You need the machine's installation of OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog and the `signoff` command, which is the project's sign-off tool. Make `build/` a link to a cache folder if you want to keep builds out of the checkout.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/tpe.toml --only lock,design,bench,mutants`, the four-state reset check (`make xcheck xcheck-rejects`), the flow through global placement, the flow and floorplan checks (`make check-flow check-floorplan check-floorplan-rejects`) and `signoff run --early` on the placed database.

`make signoff` builds the level to GDS and runs `signoff run` and the project's own checks on the final database; `make handoff` writes the views for the top level. Flow stages are targets of their own (`make synth`, `make place`, `make cts`, `make global-route`, `make route`, `make final`), each redone only when the content of its inputs changes, and `FLOW_WORK` names the build folder. The recorded runs use `NUM_CORES=8`; use the same count to repeat them. Other targets: `make lint`, `make check-cells`, `make scan-shift`, and `make help`.

| Folder | Contents |
| --- | --- |
| rtl/ | one module per file, top `tpe` |
| sim/ | simulation models of the three macro types and the clock gate cell |
| model/, tb/ | reference model and the self-checking bench |
| constraints/ | SDC by clock and interface, entry points func.sdc, shift.sdc and flow.sdc |
| flow/ | ORFS settings by stage and the project's hooks |
| scripts/ | flow, floorplan, cell and scan shift checks, hand-off views, layout picture |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| tests/ | inputs that the project's own checks must reject, and the four-state bench |
| runs/ | run table, run records and pictures |
