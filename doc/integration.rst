===============================
Hyderabad-TPE integration guide
===============================

Hyderabad-TPE is delivered as one hard macro, ``tpe``, which you place twice,
one engine for each PCIe host port. The two engines are the same layout with
the same views. Each one takes doorbells and descriptor beats on its west
edge, sends ATS requests and takes their completions on its east edge, and
has the register ring, clocks, resets and test ports on its south edge. This
guide gives what you need to place, supply, connect, time and test the
engines. What the block does at its ports and registers is given in the
Hyderabad-TPE interface specification, and how it is built in the
Hyderabad-TPE implementation specification.

.. note::

   This guide describes release 1.0 (9889eb8). The sign-off figures and the
   IR drop are those of run close17 (RTL 2bc94b9, the frozen RTL with one
   proven change, and the outline of e0643d4), which gave SIGNOFF PASS, and
   the release run (clean18 to clean20) rebuilt its database byte for byte
   and gave the same figures. Pin spans, chain contents and mean clock
   arrivals are still those of run gap16, which has the same outline and pin
   scripts. The kit update ECO signed off on the updated kit in run kit19 and
   again in the release run, and its set of views is described in
   `Kit-update ECO`_.

The block is built with INFLIGHT_ENTRIES = 16, so its ID register reads
0x5450_0110.


Outline and orientation
=======================

The die is 139.590 um wide and 209.385 um tall (29,228 um2) on ASAP7, and
the block is timed at 800 MHz at SS (0.63 V, 100 C). The outline is fixed.
Signals use M1 to M7 inside the block, and M8 and M9 carry only VDD and VSS.

The reserved M7 tracks and the bump array of the IR analysis are both laid out
from the block's lower left corner in R0. A mirror about the y axis (MY or
R180) moves the reserved channels off the kit's M7 track grid, so place the
engines in R0 or MX. The IR drop was analysed in R0 only. The orientation of
the two engines on the chip is not decided in this repository.


Pins and budgets
================

.. list-table::
   :header-rows: 1
   :widths: 14 30 7 12 9 10 18

   * - Interface
     - Ports
     - Edge
     - Layers (pins in gap16)
     - Clock
     - Budget
     - Pin span in gap16 (um)
   * - Doorbell
     - db_valid, db_data[23:0] in, db_ready out
     - west
     - M4 8, M6 18
     - core_clk
     - 560 ps
     - y 88.6 to 139.6
   * - Descriptor fetch
     - dfq_valid, dfq_data[82:0] out, dfq_ready in
     - west
     - M4 44, M6 41
     - core_clk
     - 625 ps
     - y 148.5 to 207.7
   * - Descriptor beats
     - dsc_valid, dsc_data[255:0], dsc_tag[16:0], dsc_keep[1:0] in,
       dsc_ready out
     - west
     - M4 168, M6 109
     - core_clk
     - 625 ps
     - y 115.5 to 208.5
   * - ATS request
     - atq_valid, atq_data[95:0] out, atq_ready in
     - east
     - M4 67, M6 31
     - core_clk
     - 685 ps
     - y 94.6 to 163.1
   * - ATS completion
     - atc_valid, atc_data[15:0] in, atc_ready out
     - east
     - M4 14, M6 4
     - core_clk
     - 500 ps
     - y 43.6 to 183.3
   * - Register ring
     - rri_valid, rri_sof, rri_data[7:0] in, rro_valid, rro_sof,
       rro_data[7:0] out
     - south
     - M5 20
     - ring_clk
     - 2.0 ns
     - x 60.6 to 102.9
   * - Clocks and resets
     - core_clk, ring_clk, core_rst_n, ring_rst_n in
     - south
     - M5 4
     -
     - see `Clocks and resets`_
     - x 60.5 to 103.5
   * - Test
     - scan_en, test_mode, scan_in[7:0] in, scan_out[7:0] out
     - south
     - M5 18
     - core_clk
     - see `Scan and test mode`_
     - x 2.4 to 122.2

The block has 546 signal pins and the two supply pins. A budget is the delay
that the block leaves to the outside, given by the SDC's set_input_delay
and set_output_delay -max. It applies to an interface's inputs and outputs
alike, ready signals included, and the -min delays are 0. The budgets hold in
mode func, and the functional ports keep them in mode shift.

A budget counts from the mean clock arrival at the block's port registers,
not from the clock pin. The timing models were written with both clocks
propagated, so their arcs include the block's clock insertion delay. The
mean arrivals of run gap16 are in the clock table under
`Clocks and resets`_.

The budgets were closed with each input driven by a BUFx4_ASAP7_75t_L and
with 5 fF on each port. A weaker driver or a larger load takes from the
budget.

The flow places the pins on their edge after a first global placement, near
the registers that they feed, so their positions can change from one run to
the next. Only core_clk is fixed, on the M5 track nearest the middle of the
south edge (x 69.804 um). Take the exact positions from the abstract,
``tpe.lef``, of the hand-off set that you integrate. The spans in the table
are those of gap16's abstract.


What the block needs from its partners
======================================

Every core_clk interface uses valid and ready, and a transfer takes place at
a rising edge at which both are 1. Once valid is 1, valid and data stay
unchanged until the transfer, and valid never depends on ready in the same
cycle. The block keeps these rules on its outputs, and its partners must keep
them on its inputs. The full rules are in the interface specification,
sections Handshakes, Descriptor fetches, ATS completions and Resets.

The DMA read engine (dfq and dsc) must:

* return every beat of every fetch that it has accepted, once, with dsc_keep
  marking the halves that the fetch asked for. Beats may return in any order,
  and beats of different fetches may interleave.
* return only the pairs that a fetch asked for. The block places a beat by
  its ring (dsc_tag[16:11]) and by the pair's place in the ring's shadow
  (dsc_tag[2:0]), and does not check dsc_tag[10:3]. A beat that no fetch
  asked for, for a ring with beats outstanding, takes the place of a
  requested one, and that ring's descriptors are undefined until it is
  disabled and enabled again. The sign-off configurations list
  dsc_tag[10:3] as unread inputs for this reason. This holds in releases 1.0
  and 1.1 alike.
* be reset by the same core_rst_n as the block, so that no beat of a fetch
  from before a core reset arrives after it.

dfq_ready may depend on dfq_valid in the same cycle, within the 625 ps
budget. For the full rate of one descriptor per cycle, hold dfq_ready at 1
and keep the DMA read latency within about 10c − 25 cycles for a ring that
takes one descriptor every c cycles.

The ATS agent (atq and atc) must:

* complete only requests that it has accepted, each once, with the page check
  set to page [7:0] of the request. Completions may arrive in any order.
* be reset by the same core_rst_n as the block, so that no completion of a
  request from before a core reset arrives after it.

atq_ready may depend on atq_valid in the same cycle, within the 685 ps
budget. atc_ready is 1 whenever the core is out of reset. For the full rate
of one request per cycle, hold atq_ready at 1 and keep the round trip from a
request's transfer on atq to its completion's transfer on atc at most
INFLIGHT_ENTRIES − 1 cycles, which is 15 core_clk cycles in this build.

The host's doorbell source sees db_ready at 1 whenever the core is out of
reset. Each engine is one node of the chip's register ring. It forwards each
byte 16 ring_clk cycles later and executes the frames that reach it with a
hop count of 0, so the controller reaches the node k places downstream with a
hop count of k. Both engines return the same ID value, so the controller
tells them apart only by their places on the ring. The order of the two
engines on the ring is not decided in this repository.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 12 11 11 11 11 44

   * - Clock
     - Period (func)
     - Period (shift)
     - Setup uncertainty
     - Hold uncertainty
     - Mean arrival at the port registers, SS, TT and FF (gap16)
   * - core_clk
     - 1.25 ns
     - 10 ns
     - 40 ps
     - 10 ps
     - 352.7, 262.9 and 212.4 ps
   * - ring_clk
     - 5.0 ns
     - 10 ns
     - 150 ps
     - 10 ps
     - 204.1, 156.5 and 130.1 ps

core_clk and ring_clk are asynchronous in mode func. The paths between them
end inside the block and are bounded by set_max_delay of one core_clk period
(1.25 ns), so you need no relation between the two clocks. In mode shift,
drive both at 100 MHz and in phase at the block's pins, because the paths
between them, the lockup latch included, are then timed as synchronous.

Each domain has a separate active-low reset pin. The pin asserts the domain's
reset at once, and its release passes through a synchronizer in the block,
so it may come at any phase of the clock. The reset ends at the second rising
edge of the domain's clock after the pin rises, or the third if the pin rises
inside that edge's setup and hold window. Each pin must stay low for at least
four ring_clk periods and at least eight core_clk periods, alone or together
with the other pin. At the functional clocks that is 20 ns. With
test_mode = 1 the synchronizers are bypassed, and each pin acts directly on
its domain.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Reset
     - At the ports
     - Keeps running
   * - core_rst_n alone
     - db_ready, dfq_valid, dsc_ready, atq_valid and atc_ready fall with the
       pin, within one core_clk period of it, their budgets included. A
       transfer under way is abandoned. Every ring is disabled, so the host
       sets up its rings and rings their doorbells again. A register access
       that starts during the reset is answered CORE_RESET, and so can one
       that starts within three ring_clk cycles after it ends.
     - The register ring node, which forwards all frames
   * - ring_rst_n alone
     - rro_valid falls within one ring_clk period of the pin and stays 0
       until bytes that arrive after the reset leave the node. rri_valid is
       ignored during the reset. The access in progress is abandoned without
       a reply and may or may not take effect.
     - The core, with all its traffic
   * - Both
     - Both of the above. They may be released in any order.
     -

A transfer or frame in the first cycle after a reset ends is handled
normally. A reset pin that falls less than the interface's budget before an
edge can reach the partner after that edge. That is why the DMA read engine
and the ATS agent must take the block's core_rst_n, so that both sides drop
the transfer at that edge. A doorbell in the same window can be counted by
the host and lost by the block.


Supplies and IR drop
====================

VDD and VSS are pins on M9. Each is 13 vertical straps, 1.6 um wide, from
y 2.151 to 207.369 um, on the block's M8 and M9 mesh with a pair every 10.8 um.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Pin
     - Strap centres, x (um)
   * - VSS
     - 4.16, 14.96, 25.76, 36.56, 47.36, 58.16, 68.96, 79.76, 90.56, 101.36,
       112.16, 122.96, 133.76
   * - VDD
     - 7.36, 18.16, 28.96, 39.76, 50.56, 61.36, 72.16, 82.96, 93.76, 104.56,
       115.36, 126.16, 136.96

The static IR analysis assumes that the top level feeds the block from a bump
array with 16 um pads at the positions below, given from the block's lower
left corner. Each rail's bumps stand 43.2 um apart across and 51.7 um up, on
every fourth M9 strap of that rail. The VSS array is offset from the VDD
array by half a pitch up and by about half a pitch across, onto the nearest
VSS strap. A pad feeds its strap at five points 3.5 um apart, and each point
is taken as an ideal supply, so the drop counts from the pads through the
block's own M9 down. A VSS pad that overlaps the south or north
edge feeds only the strap ends that it covers.

.. list-table::
   :header-rows: 1
   :widths: 10 28 34 12 16

   * - Rail
     - Bump x (um)
     - Bump y (um)
     - Bumps
     - Points fed
   * - VDD
     - 28.96, 72.16, 115.36
     - 26.0, 77.7, 129.4, 181.1
     - 12
     - 60
   * - VSS
     - 4.16, 47.36, 90.56, 133.76
     - 0.15, 51.85, 103.55, 155.25, 206.95
     - 20
     - 80

``make update-power-sources`` writes these points into the sign-off
configuration from the floorplan, and ``make check-power-sources`` compares
them with the final layout. If your bump array differs, the block's analysis
does not hold and must be run again with your positions.

The analysis runs at the typical corner (0.70 V) on the power of the sustained
workload, with the memories at the powers that the specification gives them
(2.5 mW for each bank and 1.2 mW for each register file, 12.4 mW in all). The
requirements share the 3% IR-drop limit between the levels, because the drops
of the levels add. That split is not decided in this repository. The block's
sign-off limit is the whole 3% of each rail (21 mV), counted from the pads.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 36

   * - Rail
     - Limit
     - Block, run close17
     - Left for the top level
   * - VDD
     - 3% (21 mV)
     - 1.86% (13.0 mV) at the waiter memory
     - 1.14 points (8.0 mV)
   * - VSS
     - 3% (21 mV)
     - 1.76% (12.3 mV) at the waiter memory
     - 1.24 points (8.7 mV)

Both peaks are at the waiter memory's supply pins near the north edge
(92.6, 199.1 um). The figures on the left count from the pads, so the drop of
the package and the bumps themselves comes out of what is left. The drop is
an estimate (see `Estimates`_).


Reserved M7 tracks
==================

M7 is vertical, with the kit's tracks at x 0.016 + 0.064 n um from the
block's west edge. Every third track counted from the west edge (index 0
modulo 3) is kept for your host-to-fabric bus. The reserved tracks lie at
x 0.016 + 0.192 k um, the first at x 0.016 um, and gap16's die has 727 of
them (k = 0 to 726) among 2,181 M7 tracks.

No block shape lies on a reserved track, supply included. The flow obstructs
each one over the full height of the die, one wire wide, before routing, and
the power grid's narrow M7 straps sit on the tracks between. The abstract
obstructs M7 only in strips between the tracks, and leaves a channel 0.096 um
wide (the track's centre line plus and minus half a wire width and one
spacing) open over the full height at each of them. The hand-off job checks
that no M7 shape of the block reaches into a channel (616 shapes in gap16, none
within 0.048 um of a reserved centre line), and ``make check-floorplan``
checks the obstructions on the final database (727 of 727 in gap16).

Place each engine at an x where its channels fall on your bus tracks, which
means that the block's origin plus 0.016 um lies on one of them. The block's
extraction and timing had no wire on the reserved tracks, so the coupling
between your bus and the block's M6 and M7 wires is not in the block's
figures.


Scan and test mode
==================

In mode func, scan_en and test_mode are 0. In mode shift both are 1, the
tester drives core_clk and ring_clk at 100 MHz in phase, and eight chains
shift from scan_in[i] to scan_out[i]. The scan data budget is 2.0 ns each way
in shift. In func the chains carry nothing, and scan_in and scan_out keep
625 ps each way. scan_en and test_mode are held by case analysis in each
mode and are timed from the core_clk edge with no external delay.

test_mode bypasses both reset synchronizers, so that each reset pin acts
directly on its domain. scan_en drives the test enable of the clock gates,
so the gated flops shift too. The four flops of the two reset synchronizers stay
out of the chains.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Chain
     - Flops (gap16)
     - Contents and polarity (gap16)
   * - 0 to 4
     - 1,334 each
     - core_clk flops, scan_out equal to scan_in shifted
   * - 5
     - 1,334
     - 266 ring_clk flops first, then a DLLx1 lockup latch on ring_clk, then
       core_clk flops, scan_out equal to scan_in shifted
   * - 6 and 7
     - 1,333 each
     - core_clk flops, scan_out inverted

The scan flop (SDFH) has only an inverting output, so a chain with an odd
count of flops inverts. The chains are stitched by location after global
placement, so their membership, order and polarity can change from one run
to the next. Take them from the netlist of the hand-off set that you
integrate. The chains exist only in that netlist. In the RTL, scan_in is
unused and scan_out is 0. In gap16, ``make scan-shift`` traced all eight
chains on the final database and shifted each one in simulation with no
mismatch.

Only modes func and shift are constrained. There is no mode for scan capture
(scan_en 0 with test_mode 1), and none is decided in this repository.


Hand-off views
==============

``make handoff`` writes the views of one routed database into
``$(FLOW_WORK)/handoff`` (``build/flow/handoff`` by default). It builds the
flow through ``make final`` first, unless HANDOFF_DB names another database.
HANDOFF_GDS then names that database's GDS. Each corner's timing model and
parasitics are written in a separate OpenROAD session. The job ends with a
check that each view exists, that the pins of the abstract and of each timing
model match the netlist's ports by name and direction, that VDD and VSS are
supply pins, and that each clocked output is faster at the fast corner than at
the slow one. With HANDOFF_RELEASE=1.1 it writes the set of release 1.1
instead, which is described in `Release 1.1 set`_.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - View
     - File
     - Written by
     - Content
   * - Layout
     - tpe.gds
     - copied by make handoff
     - The final GDS. The kit has no layout for the three memory types, so
       the six memories are empty cells named fakeram_256x128,
       fakeregfile_64x64 and fakeregfile_32x46, and their layout must be
       merged at the top level from another source.
   * - Abstract
     - tpe.lef
     - scripts/handoff_abstract.tcl
     - Signal pins on M4, M5 and M6, VDD and VSS on M9, all layers
       obstructed over the block except the reserved M7 channels. In gap16's
       abstract the obstructions of the other layers end at y 208.643 um,
       0.742 um below the north edge.
   * - Netlist
     - tpe.v
     - scripts/handoff_netlist.tcl
     - The final netlist with its scan chains, without taps, fill and decap
       cells and without supply pins
   * - Timing models
     - tpe_slow.lib, tpe_typical.lib, tpe_fast.lib
     - scripts/handoff_views.tcl
     - Mode func at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), with the macros at their typical view, written from the
       functional SDC without port driving cells. Mode shift has no model.
   * - Parasitics
     - tpe_slow.spef, tpe_typical.spef, tpe_fast.spef
     - scripts/handoff_views.tcl
     - OpenRCX on the routed block. The kit has one set of extraction rules,
       so the three files hold the same extraction (in gap16 they differ only
       in the date line).
   * - Constraints
     - tpe_func.sdc, tpe_shift.sdc
     - scripts/handoff_sdc.tcl
     - The SDC of each mode with the project's files inlined. It keeps one
       line, ``source /opt/signoff/sdc.tcl``, which defines at_mean_arrival,
       so it reads only where that script is installed.
   * - Register map
     - tpe_interface.rst
     - copied by make handoff
     - The interface specification, whose section Registers is the ring
       register map

The constraints and the register map are taken from the checkout in which
``make handoff`` runs, not from the database, so run it at the commit that
built the database. The constraints have not changed since e0643d4. The
interface specification gained the ERR_BEAT bound after a disable in
4dc5772.

Frozen design
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release set (run clean20)
   * - Database
     - ``build/flow/results/asap7/tpe/base/6_final.odb`` and
       ``6_final.gds`` of the release build, RTL 2bc94b9, outline of
       e0643d4, with the timing ECO stage's 26 threshold voltage swaps,
       equal byte for byte to run close17's
   * - Command and folder
     - ``make handoff NUM_CORES=4``, views in ``build/flow/handoff``
   * - Hand-off check
     - 18 checks of the job passed, none failed
   * - Against close17's set
     - Netlist, abstract, constraints and register map equal byte for byte.
       The SPEF files differ only in their date line. The Liberty models
       hold the same lines, with the two setup groups of ``core_rst_n`` in
       the other order. The GDS differs only in its date records.

.. note::

   close17 and the release run gave SIGNOFF PASS at level tpe. This is the
   frozen set that the kit update ECO starts from.

Kit-update ECO
--------------

After sign-off the kit bans the smallest-drive SLVT cells and the 4-input AOI
and OAI families, and raises wire capacitance by 10% on M1 to M3 and by 6% on
M4 to M7. ``make eco`` applies this to the frozen routed database and writes
``results/asap7/tpe/eco/6_final.odb`` and its GDS, and ``make handoff-eco``
writes the ECO's set of views into ``$(FLOW_WORK)/eco/handoff``, with
parasitics extracted by the derived rules in
``$(FLOW_WORK)/eco/kit/rcx_patterns.rules``. The Liberty models of this set
therefore carry the new capacitance. The ports, pins, pin order, outline,
clock tree and supply layers (V7 to M9) are those of the frozen set, which
the ECO's sign-off compares with the frozen database, so the abstract
differs from the frozen one only inside the block.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Release set (run clean20)
   * - Database
     - ``build/flow/results/asap7/tpe/eco/6_final.odb`` and
       ``6_final.gds`` of the release build: the frozen database with 7,695
       banned instances replaced (481 of them by two cells each), 88
       buffers added and 104 cells resized, routed again in full, equal
       byte for byte to run kit19's
   * - Command and folder
     - ``make handoff-eco NUM_CORES=4``, views in
       ``build/flow/eco/handoff``
   * - Hand-off check
     - 18 checks of the job passed, none failed
   * - Against kit19's set
     - Every file equal byte for byte, except the SPEF files' date line and
       the GDS's date records
   * - Sign-off on the updated kit
     - SIGNOFF PASS tpe_eco: setup +10.2 ps at SS, hold +8.9 ps at FF, IR
       drop 1.86% on VDD and 1.76% on VSS

Release 1.1 database
--------------------

Release 1.1 changes how a ring's enable reaches the fetch unit, so that an
enable costs no ring a round-robin turn and a newly enabled ring is fetched
within the scan and the fetch pipeline, also when it was enabled while
CTRL.ENABLE was 0 (interface specification, section Descriptor fetches).
``make fix-eco`` applies it as a functional ECO to the kit update's database
and writes ``results/asap7/tpe/fix/6_final.odb`` and its GDS, and
``make handoff-fix`` writes its views in release 1.1's form into
``$(FLOW_WORK)/fix/handoff``, extracted with the updated kit's rules. The
ports, their names, widths, pins, order and budgets are those of release
1.0, and the sign-off configuration keeps them, the outline, the clock tree
and every unchanged cell's place. What changes at the ports is only the time
and order of fetches after an enable. Returned beats are placed and checked
as in release 1.0.

The release 1.1 database is not yet signed off, and its views are still to
come.

Release 1.1 set
---------------

``make handoff HANDOFF_RELEASE=1.1`` and ``make handoff-eco
HANDOFF_RELEASE=1.1`` write the set of release 1.1 into the same folders.
Without HANDOFF_RELEASE, or with HANDOFF_RELEASE=1.0, both write release
1.0's set as described above. The layout, abstract, netlist, parasitics and
register map are written in the same way in both releases. The timing models
and the constraints differ.

.. list-table::
   :header-rows: 1
   :widths: 14 30 22 34

   * - View
     - Files
     - Written by
     - Content
   * - Timing models
     - tpe_func_slow.lib, tpe_func_typical.lib, tpe_func_fast.lib,
       tpe_shift_slow.lib, tpe_shift_typical.lib, tpe_shift_fast.lib
     - scripts/handoff_views.tcl
     - Modes func and shift at SS, TT and FF. Each model is written in an
       OpenROAD session of its own, from its mode's constraints without port
       driving cells. The shift models hold for test_mode at 1 and for the
       SE pin of every scan flop at 1.
   * - Constraints
     - tpe_func_slow.sdc, tpe_func_typical.sdc, tpe_func_fast.sdc,
       tpe_shift_slow.sdc, tpe_shift_typical.sdc, tpe_shift_fast.sdc
     - scripts/handoff_budgets.tcl
     - Plain SDC of each mode and corner, with every port delay a number.
       It sources nothing and names no file.

A budget counts from the mean clock arrival at the block's registers, and
that arrival differs by corner. The job therefore reads each mode's
constraints in OpenROAD on the handed-off database with the corner's
parasitics, where the sign-off tool's SDC procedure picks the register
nearest the mean arrival. It then writes the constraints back with that register's clock
arrival in each port delay, as OpenSTA takes a reference pin. A -max delay
takes the late arrival and a -min delay the early one. An input delay is the
budget plus the arrival, and an output delay is the budget less the arrival.
The two path delays from the reset pins to the reset-gated outputs ignore
clock latency, so they are shortened by the same late arrival. Use each file
with the Liberty and SPEF of its corner.

In mode shift the hand-off SDC and models hold the SE pin of each of the
10,670 scan flops at 1, where the block's own shift constraints hold the
scan_en port. OpenSTA turns off the only arc with a rising output edge of a
kit clock gate whose SE input is held at 1. With scan_en held at the port,
6,862 of the 10,681 register clock pins therefore had no clock in mode shift
(first trial of run handoff21), while sign-off times those registers. The SDC holds each pin
on a line of its own, so each shift SDC is about 1 MB. Because scan_en is
left free, the shift models have setup and hold arcs at scan_en to both
clocks, which end at the SE pins of the 189 clock gates. Hold scan_en at 1 at
the top level to leave them out. If you time the block flat from tpe.v, hold
the scan flops' SE pins at 1 in the same way, not scan_en.

.. list-table:: Clock arrival at the reference registers in mode func, run handoff21
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - core_clk, early and late (ps)
     - ring_clk, early and late (ps)
   * - SS
     - 335.0 and 385.8
     - 190.2 and 216.9
   * - TT
     - 251.0 and 285.3
     - 145.3 and 165.5
   * - FF
     - 201.6 and 230.8
     - 119.9 and 136.4

You read the set in OpenSTA with the kit's Liberty of one corner, every
threshold flavour, and the three memory views:

.. code-block:: tcl

   read_liberty ...
   read_verilog tpe.v
   link_design tpe
   read_spef tpe_slow.spef
   read_sdc tpe_func_slow.sdc

The SDC sets the Tcl variable sta_preset_clear_arcs_enabled, with which
OpenSTA times the reset pins through the synchronizers' asynchronous clear.
Other tools ignore that variable and need their own setting to time through a
clear pin.

The job checks the set as it checks release 1.0, with each mode's models
compared by corner, and it also checks that:

* the set holds these 19 views and no other file.
* each SDC holds only SDC commands with numbers and its mode's core_clk
  period. The func SDC holds scan_en at 0. The shift SDC holds the SE pins
  of exactly the scan flops of tpe.v at 1 and leaves scan_en free.
* a rising clock edge reaches every register clock pin, in OpenROAD before
  each model is written and in OpenSTA on each SDC.
* each SDC is the file that OpenSTA read alone with the netlist and the
  corner's Liberty and SPEF, and that there the worst setup and hold slack
  through each of the 546 ports, and of the block, equal those under the
  block's own constraints in OpenROAD within 0.01 ps.
* each shift model has setup and hold arcs at every scan_in bit and a
  clock-to-output arc at every scan_out bit.

``make handoff-check-rejects``, with the HANDOFF_DIR and HANDOFF_WORK of a
release 1.1 set, runs the check on three copies of the set: one with a shift
model that lacks two scan arcs, one with an SDC that has a source line, and
one with a shift SDC that holds scan_en at the port instead of the SE pins.
It requires the check to fail on each for that reason.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Run handoff21
   * - Database
     - The ECO database of the release build (run clean18), with the
       updated kit's extraction rules
   * - Command
     - ``make handoff HANDOFF_RELEASE=1.1 NUM_CORES=4`` with HANDOFF_DB,
       HANDOFF_GDS and HANDOFF_RCX_RULES naming those files, 53 minutes
   * - Clocks in mode shift
     - A rising clock edge at all 10,681 register clock pins at SS, TT and
       FF, in OpenROAD and in OpenSTA alone
   * - Constraints in OpenSTA
     - All six files read without warnings, and the slacks through the
       ports equal within 0.002 ps
   * - Hand-off check
     - All 32 checks passed, and all 56 checks of the job
   * - make handoff-check-rejects
     - All three copies rejected for their reason
   * - Release 1.0 form on the same database
     - ``make handoff`` without HANDOFF_RELEASE, 15 minutes, all 18 checks
       of the job passed. The set equals the ECO set of run clean20 byte for
       byte, except the SPEF files' date line and the register map (the
       interface specification has changed since). The frozen database was
       compared in the same way in the first trial of run handoff21 and not again.

Under the hand-off SDC, the worst slack of mode shift equals the sign-off
figure of the ECO database in run clean20 within 0.001 ps at each corner.

.. list-table:: Worst slack of mode shift (ps), runs handoff21 and clean20
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Setup, hand-off
     - Setup, sign-off
     - Hold, hand-off
     - Hold, sign-off
   * - SS
     - 4779.375
     - 4779.375
     - 27.222
     - 27.222
   * - TT
     - 4796.235
     - 4796.235
     - 17.053
     - 17.053
   * - FF
     - 4807.482
     - 4807.482
     - 8.856
     - 8.856

Estimates
=========

The three memory types have typical-only views in the kit, so the figures
that rest on them are estimates:

* Static IR drop, 1.86% on VDD and 1.76% on VSS (run close17). The memories
  enter at the powers that the specification gives them.
* Power, 41.35 mW per engine at TT in mode func on the sustained workload
  (run close17). The memories' part is only what their Liberty and the
  specification's powers state, and the activity comes from a simulation
  without cell delays, so glitch power is left out.
* Timing through the memories. The flow and sign-off derate the memories'
  delays by 10% early and late, twice the 5% on cells and nets, and the
  timing models at SS and FF read the memories' typical view.


Open items
==========

The frozen block passes sign-off (runs close17 and clean19), and so does the
kit update ECO on the updated kit (runs kit19 and clean20). These items stay
open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Setup margin for the kit update
     - +24.2 ps at SS at sign-off, 0.8 ps under the 25 ps that the plan
       keeps
   * - Hold margin for flat timing
     - +5.8 ps at FF inside the frozen block and +8.9 ps inside the ECO
       database, both under the flow's 10 ps, which leaves less room for the
       top level's flat timing
   * - Setup margin after the kit update
     - +10.2 ps at SS on the ECO database, so a further change of the kit
       has little room
   * - Release run
     - ``make signoff`` ran in three parts in one clean checkout (runs
       clean18 to clean20), because it takes longer than one working
       session, and not as one uninterrupted command
   * - Release 1.1
     - Specified, reviewed, patched and tested (runs fix21 and mend26). The
       ECO of the current patch is placed but not routed in detail (run
       fix27), and not signed off or handed off

Every check of both whole sign-off runs passes, among them setup, hold,
slew, clock-pin slew, crossings, routing, DRC, LVS, port register skew and
IR drop. The instance count is held to the planned 65,655
within 10% (Hyderabad-TPE implementation specification, section Planned
size), against the specification's estimate of about 50,000.
