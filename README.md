# Hyderabad-TPE

Hyderabad-TPE is the address translation prefetch engine of a SmartNIC's host DMA. It follows 64 descriptor rings, fetches their descriptors ahead of the data mover into a shadow of four SRAM banks, parses each one, and sends the IOMMU's ATS agent one request for every page that no outstanding request already covers. It is one flat hard macro, `tpe`, on ASAP7 at 800 MHz at SS, with six SRAM macros, configured over the chip's register ring.

<img src="runs/route16_final.png" width="220" alt="Routed layout of run route16: ingress region and ring memory on the west, bank columns W and E with the shadow channel, parser and in-flight table with the waiter memory on the east, register strip along the south edge">

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), and the review table in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The design is **not signed off**. It has been taken to GDS once, after two passes of detailed routing that leave 6,623 router violations, and one whole `signoff run` has judged that layout in both modes at SS, TT and FF (run [route16](runs/route16.rst), 24 minutes on 14 cores). Every miss is listed in signoff/pending with its figure. Since then the round-robin grant has been pipelined, which removes route16's setup miss from the global routes (run [grant16](runs/grant16.rst)), and the cells have been spread for the detailed router (run [spread16](runs/spread16.rst)). The figures below name the run that measured them.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Setup at SS, core_clk 1.25 ns | slack ≥ 0 after routing, 25 ps kept for the kit update | −103.6 ps at sign-off, 624 of 21,724 endpoints; +181.1 ps at TT, +4.79 ns in shift | [route16](runs/route16.rst) | d139ac9 with the hooks of 638beb7 |
| Hold | slack ≥ 0 | −1.5 ps at FF on 2 scan inputs, +14.9 ps at SS | [route16](runs/route16.rst) | as above |
| Global routing overflow | none | none, 794 mm of wire | [route16](runs/route16.rst) | as above |
| Routing and DRC | no router violation; no DRC class beyond a stock block's | 5,940 in sign-off's router check; 169 deck markers in 8 such rules, in 59 of 294 windows | [route16](runs/route16.rst) | as above |
| Detailed routing | no violation | 2 by the router after its fifth pass (21,219 after the first), M4 spacing at two bank pins | [grant16](runs/grant16.rst) | 9905b2f with the settings of 868b77d |
| LVS | clean | 358 shorts, from the unfinished routing | [route16](runs/route16.rst) | as above |
| Static IR drop | ≤ 3% per rail | 5.73% on VDD, 7.27% on VSS (estimate: typical-only macro views), fed at 12 bump points a rail | [route16](runs/route16.rst) | as above |
| Power on the workload | | 40.9 mW, 30.4 mW of it the macros' stated power | [route16](runs/route16.rst) | as above |
| Slew | kit limits; clock pins within 60 ps | 82 pins over 0.32 ns at SS; clock pins up to 151.6 ps at TT | [route16](runs/route16.rst) | as above |
| Setup on the global routes | | +0.1 ps after repair, −6.6 ps before it on the new outline (grant16: −9.6 ps; route16: −265.5 ps) | [gap16](runs/gap16.rst), [grant16](runs/grant16.rst) | e0643d4; 9905b2f with the settings of 868b77d |
| Descriptors per 1,000 cycles | ≥ 1,000 | 1,000 | bench test=workload | f355ab5 |
| Requests per 1,000 cycles | ≥ 1,000 | 1,000 | bench test=workload | f355ab5 |
| Chained split descriptors per 1,000 cycles | ≥ 1,000 | 1,000 | bench test=split | f355ab5 |
| Grant to request | ≤ 10 cycles | 6 cycles from the grant; 11 from the beat's acceptance, bound 13 (3 to land, 10 from the grant) | bench test=latency | f355ab5 |
| Placed instances | about 50,000 | 58,640 placed, 66,450 after global routing | [grant16](runs/grant16.rst) | 9905b2f with the settings of 868b77d |
| INFLIGHT_ENTRIES | 16 to 32, nearest to 50,000 instances | 16 | [trial32](runs/trial32.rst), [trial16](runs/trial16.rst) | 4f183d0 |
| Outline | ratio 1.5, 50% at the start | die 139.590 x 209.385 um (1.50), 50.0%, derived for the pipelined grant; grant16 ran on the earlier 137.916 x 206.874 um die at 51.1% | `make check-floorplan` on gap16's global placement | e0643d4 |
| SLVT share | ≤ 35% of instances | 14.2% after routing | [route16](runs/route16.rst) | d139ac9 with the hooks of 638beb7 |
| Scan | 8 chains within 10%, each shifting | 8 chains of 1,299 to 1,300 flops, one lockup latch; all 8 shift in simulation on the final netlist (route16); 8 chains of 1,333 to 1,334 flops stitched in grant16 | `make check-floorplan scan-shift` on route16's final database; grant16's stitch report | d139ac9 with the hooks of 638beb7; 9905b2f |
| Line and branch coverage | ≥ 90% | 99.75% and 99.0% | signoff --only coverage | f355ab5 |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | signoff --only mutants | f355ab5 |
| Gate-level bench | every run on the synthesized and final netlists | 24 of 24 runs | [route16](runs/route16.rst) sign-off run | d139ac9 netlist, 638beb7 bench |
| Equivalence, crossings, structure | pass | pass on the final netlist | [route16](runs/route16.rst) sign-off run | 638beb7 |

## What is closed and what is open

Closed: the full RTL at INFLIGHT_ENTRIES 16, the reference model and the twelve-run bench (every run passes on the RTL and on the synthesized and routed netlists, coverage and mutants above their bars), equivalence of the final netlist, the crossings, the specification with every review finding R1 to R14 covered by a run, constraints for modes func and shift, the flow on the planned floorplan with scan chains, the whole flow to GDS, the hand-off views (`make handoff` on route16's final database: GDS, abstract with the reserved M7 tracks open, netlist, constraints by mode, register map, and Liberty and SPEF for the slow, fast and typical corners, 16 minutes, all its checks pass), and the project's own checks: the four-state reset run (`make xcheck`), the floorplan and scan targets with the reserved M7 tracks (`make check-floorplan`), the scan shift simulation (`make scan-shift`), and the SLVT share and instance count (`make check-cells`), each seen to fail on a bad input by its `-rejects` target. The reserved tracks and the scan shift pass on the final routed database of run route16. The SDC sets no limit on clock-path slew, so the clock-pin slew script that such a limit would need is not written; the kit's Liberty limits are judged by sign-off.

Open, each with its figure in signoff/pending:
- Detailed routing. In route16 two passes took 2 hours 16 minutes on 8 threads and left 6,623 violations, mostly end-of-line and spacing rules on M2 and M3, 40% of them in the south strip ([route16](runs/route16.rst)). The shorts that LVS finds and most DRC markers come from this. Spreading the cells and thinning the M5 via stacks cut the first pass's violations by 30% ([spread16](runs/spread16.rst)), and grant16's router reached 2 violations by its fifth pass ([grant16](runs/grant16.rst)). Those two are M4 spacing at the rdata[0] pins where the two banks of a column abut, which the router cannot clear, so the banks now stand 0.48 um apart (951fb8e). grant16's routed database was lost before fill and sign-off when the flow's stage rules removed it (the record says how), so the pipelined grant has not yet been judged by sign-off.
- Setup at SS, −103.6 ps at route16's sign-off, on the round-robin grant to the 64 rings' parse pointers. The grant is now registered and applied a cycle later (9905b2f), and on grant16's global routes setup is +1.0 ps after repair with the grant off the worst paths; no sign-off run has judged it yet.
- Hold, −1.5 ps at FF on 2 scan inputs; slew on 82 pins at SS and clock-pin slew up to 151.6 ps at TT.
- Static IR drop. With the supplies fed at 16 um bump pads (9b02449), route16's layout drops 5.44% on VDD and 5.15% on VSS, at most 1.6% away from the macros; the worst points are the waiter and ring memories' supply connections, which the macro grid of 868b77d strengthens. No routed run has measured that grid yet.
- The instance count: 63,085 after routing in route16 and 66,450 after global routing in grant16 at INFLIGHT_ENTRIES 16, the smallest legal setting, 26% and 33% over 50,000 (`make check-cells`).
- One mutant survives, `u_cdc.release_wait` stuck at 0, which no legal sequence at the ports shows (doc/plan.rst, section Verification).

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
