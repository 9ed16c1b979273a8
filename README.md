# Hyderabad-TPE

Hyderabad-TPE is the address translation prefetch engine of a SmartNIC's host DMA. It follows 64 descriptor rings, fetches their descriptors ahead of the data mover into a shadow of four SRAM banks, parses each one, and sends the IOMMU's ATS agent one request for every page that no outstanding request already covers. It is one flat hard macro, `tpe`, on ASAP7 at 800 MHz at SS, with six SRAM macros, configured over the chip's register ring.

<img src="runs/gap16_final.png" width="220" alt="Routed layout of run gap16: ingress region and ring memory on the west, bank columns W and E with the shadow channel, parser and in-flight table with the waiter memory on the east, register strip along the south edge">

The specification is in [doc/plan.rst](doc/plan.rst) and [doc/interface.rst](doc/interface.rst), and the review table in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The design is **not signed off**. Run [gap16](runs/gap16.rst) (RTL 9905b2f, outline and flow of e0643d4) is routed with no router violation, and one whole `signoff run` has judged its GDS in both modes at SS, TT and FF (25 minutes on 10 cores): routing, DRC, LVS, hold, equivalence, the bench on the final netlist and the goals pass. Four sign-off items stay open by small margins, each with its figure in signoff/pending: setup at SS (−4.7 ps on 3 endpoints), static IR drop (3.24% on VDD, 3.07% on VSS, at the waiter memory), one port register's clock skew at SS (69.3 ps against 62.5 ps) and slew on 12 pins at SS (0.3265 ns against 0.32 ns). The project's instance count check fails too. Since that run a timing ECO stage (37bf168) swaps 26 cells to a faster threshold voltage on gap16's routed database, which reads +25.9 ps of setup on the flow's timer ([eco16](runs/eco16.rst)); fill, GDS and sign-off have not yet run on it. The figures below name the run that measured them.

| Target | Specification | Measured | Run | Commit |
| --- | --- | --- | --- | --- |
| Setup at SS, core_clk 1.25 ns | slack ≥ 0 after routing, 25 ps kept for the kit update | −4.7 ps at sign-off, 3 of 22,280 endpoints, at rings' clock gate enables; +217.7 ps at TT, +275.9 ps at FF, +4.77 ns in shift | [gap16](runs/gap16.rst) | 9905b2f with the outline and flow of e0643d4 |
| Hold | slack ≥ 0 | +4.0 ps at FF, +19.5 ps at SS | [gap16](runs/gap16.rst) | as above |
| Global routing overflow | none | none, 766 mm of wire | [gap16](runs/gap16.rst) | as above |
| Detailed routing | no violation | 0 after the router's sixth pass (2 h 25 min on 10 threads), 0 in sign-off's check | [gap16](runs/gap16.rst) | as above |
| DRC | no class beyond a stock block's | none beyond a stock block's classes (258 rules run) | [gap16](runs/gap16.rst) | as above |
| LVS | clean | no short, no open, every port labelled | [gap16](runs/gap16.rst) | as above |
| Static IR drop | ≤ 3% per rail | 3.24% on VDD, 3.07% on VSS at the waiter memory; cells at most 2.4% (estimate: typical-only macro views), fed at 16 um bump pads | [gap16](runs/gap16.rst) | as above, sources of fd229b9 |
| Power on the workload | | 41.27 mW at TT, mode func | [gap16](runs/gap16.rst) | as above |
| Slew | kit limits | 12 pins over 0.32 ns at SS, up to 0.3265 ns; none at TT and FF | [gap16](runs/gap16.rst) | as above |
| Clocks | clock pins within 60 ps at TT; port registers within 5% of the period of the mean | clock pins up to 34.4 ps at TT; one port register 69.3 ps from the mean at SS (at most 62.5) | [gap16](runs/gap16.rst) | as above |
| Descriptors per 1,000 cycles | ≥ 1,000 | 1,000 | bench test=workload | f355ab5 |
| Requests per 1,000 cycles | ≥ 1,000 | 1,000 | bench test=workload | f355ab5 |
| Chained split descriptors per 1,000 cycles | ≥ 1,000 | 1,000 | bench test=split | f355ab5 |
| Grant to request | ≤ 10 cycles | 6 cycles from the grant; 11 from the beat's acceptance, bound 13 (3 to land, 10 from the grant) | bench test=latency | f355ab5 |
| Placed instances | about 50,000 | 58,778 placed, 65,655 after routing | [gap16](runs/gap16.rst) | 9905b2f with the outline and flow of e0643d4 |
| INFLIGHT_ENTRIES | 16 to 32, nearest to 50,000 instances | 16 | [trial32](runs/trial32.rst), [trial16](runs/trial16.rst) | 4f183d0 |
| Outline | ratio 1.5, 50% at the start | die 139.590 x 209.385 um (1.50), 50.0% | `make check-floorplan` on gap16's final database | e0643d4 |
| SLVT share | ≤ 35% of instances | 13.9% after routing | `make check-cells` on gap16's final database | 9905b2f with the outline and flow of e0643d4 |
| Scan | 8 chains within 10%, each shifting | 8 chains of 1,333 to 1,334 flops, one lockup latch; all 8 shift in simulation on the final netlist | `make check-floorplan scan-shift` on gap16's final database | 9905b2f with the outline and flow of e0643d4 |
| Line and branch coverage | ≥ 90% | 99.75% and 99.0% | [gap16](runs/gap16.rst) sign-off run | f355ab5 bench |
| Mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | [gap16](runs/gap16.rst) sign-off run | f355ab5 bench |
| Gate-level bench | every run on the synthesized and final netlists | 24 of 24 runs, each from four start states | [gap16](runs/gap16.rst) sign-off run | 9905b2f netlist, f355ab5 bench |
| Equivalence, crossings, structure | pass | pass on the final netlist | [gap16](runs/gap16.rst) sign-off run | 9905b2f |

## What is closed and what is open

Closed: the full RTL at INFLIGHT_ENTRIES 16, the reference model and the twelve-run bench (every run passes on the RTL and on the synthesized and final netlists, coverage and mutants above their bars), equivalence of the final netlist, the crossings, the specification with every review finding R1 to R17 covered by a run, constraints for modes func and shift, the flow on the planned floorplan with scan chains, and the whole flow to GDS with detailed routing, DRC, LVS, hold and clock-pin slew passing at sign-off (run gap16). The hand-off views are built on gap16's final database (`make handoff`: GDS, abstract with the reserved M7 tracks open, netlist, constraints by mode, register map, and Liberty and SPEF for the slow, fast and typical corners, each corner in a session of its own, 15 minutes, all 18 of its checks pass). The project's own checks pass on gap16's final database: the four-state reset run (`make xcheck`), the floorplan and scan targets with the reserved M7 tracks (`make check-floorplan`), the scan shift simulation (`make scan-shift`), the SLVT share (`make check-cells`) and the IR sources against the M9 straps (`make check-power-sources`), each seen to fail on a bad input by its `-rejects` target. The SDC sets no limit on clock-path slew, so the clock-pin slew script that such a limit would need is not written; sign-off judges clock-pin slew at TT.

Open, each with its figure in signoff/pending:
- Setup at SS, −4.7 ps on 3 endpoints: rings' window clock gate enables, whose clock arrives 125 ps before the launching register's ([gap16](runs/gap16.rst)). A timing ECO stage between route and final (`make timing-eco`, flow/timing_eco.tcl) now swaps 26 cells to another threshold voltage of the same footprint on gap16's routed database, keeping every wire, and the flow's timer reads +25.9 ps on that database's own extraction, which matches sign-off's; no sign-off run has judged it yet. Repair with new cells was tried first and left 1,653 router violations after its first pass ([eco16](runs/eco16.rst)).
- Static IR drop, 3.24% on VDD and 3.07% on VSS, at the waiter memory's supply pins near the north edge; the standard cells drop at most 2.4%.
- One port register, g_ring[51].window_q[9], behind its ring's window clock gate, is clocked 69.3 ps after the port registers' mean at SS (62.5 ps allowed).
- Slew on 12 pins of two nets at SS, up to 0.3265 ns against 0.32 ns.
- The instance count: 65,655 after routing in gap16 at INFLIGHT_ENTRIES 16, the smallest legal setting, 31.3% over 50,000 (`make check-cells`).
- One mutant survives, `u_cdc.release_wait` stuck at 0, which no legal sequence at the ports shows (doc/plan.rst, section Verification).

## Using it

You need the machine's installation of OpenROAD-flow-scripts ($FLOW_HOME), OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog and the `signoff` command, which is the project's sign-off tool. Make `build/` a link to a cache folder if you want to keep builds out of the checkout.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/tpe.toml --only lock,design,bench,mutants`, the four-state reset check (`make xcheck xcheck-rejects`), the flow through global placement, the flow and floorplan checks (`make check-flow check-floorplan check-floorplan-rejects`), the IR source comparison on the floorplan (`make check-power-sources check-power-sources-rejects`) and `signoff run --early` on the placed database.

`make signoff` builds the level to GDS and runs `signoff run` and the project's own checks on the final database; `make handoff` writes the views for the top level. Flow stages are targets of their own (`make synth`, `make place`, `make cts`, `make global-route`, `make route`, `make timing-eco`, `make final`), each redone only when the content of its inputs changes, and `FLOW_WORK` names the build folder. The recorded runs use `NUM_CORES=8`, except gap16's detailed routing, which used `NUM_CORES=10`; use the same count to repeat them. Other targets: `make lint`, `make check-cells`, `make scan-shift`, `make update-power-sources` (writes the IR sources for a new floorplan into the sign-off configuration), and `make help`.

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
