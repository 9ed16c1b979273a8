==========================================
Hyderabad-TPE implementation specification
==========================================

Hyderabad-TPE is the address translation prefetch engine of the SmartNIC's
host DMA. The chip has two of them, one per PCIe host port, so the block is
delivered as one hard macro. It is one flat level with top module ``tpe``,
closed on ASAP7 at 800 MHz at SS (0.63 V, 100 C), with about 50,000 placed
instances and six SRAM macros. What you see at its ports and registers is
given in the interface specification. This document describes how the block
is built and laid out.

Data moves from west to east. Doorbells and descriptor beats enter on the
west edge. A scheduler keeps the state of 64 rings and fetches each ring's
next descriptors into a shadow of 16 slots per ring, held in four SRAM banks.
It grants one ring per cycle to the parser, which extracts each descriptor's
pages. An in-flight table matches both page keys of a descriptor in one cycle
against every outstanding request, and each miss leaves on the east edge as
an ATS request. Completions return on the east edge and retire their entries.
Configuration arrives on the register ring at the south edge, in its own
clock domain.


Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 15 17 44 24

   * - Unit
     - Module
     - Function
     - Storage
   * - Ring scheduler
     - tpe_ring_sched
     - Takes doorbells, keeps each ring's tail, parse index, slot valid bits,
       ahead count and outstanding beat count, and grants one ring per cycle,
       round-robin among rings whose next descriptor is shadowed
     - Flops
   * - Fetch engine
     - tpe_fetch
     - Picks a ring to fetch, round-robin, reads its base and lookahead
       index, sends the fetch through a two-entry output buffer and writes
       the lookahead index back. Writes the start index when a ring is
       enabled. Release 1.1 forms the lookahead index from the scheduler's
       parse index and count ahead instead (section Ring enable (release
       1.1)).
     - Ring macro
   * - Shadow
     - tpe_shadow
     - Takes descriptor beats into two write queues, one per bank pair,
       drops beats of disabled rings when they land, reads the granted
       descriptor and holds it in a five-entry descriptor buffer
     - Four bank macros
   * - Parser
     - tpe_parser
     - Extracts address, length, function ID and attributes, rejects
       malformed descriptors, forms key A and, for a split buffer, key B
     - Flops
   * - In-flight table
     - tpe_inflight
     - Matches keys, allocates entries, sends requests through a two-entry
       output buffer, retires entries on completion, captures faults
     - Keys and waiter fields in flops, waiter macro
   * - Registers
     - tpe_regs
     - Control, state, counters and fault log in core_clk
     - Flops
   * - Crossing
     - tpe_cdc
     - Four-phase handshake between ring node and registers
     - Flops
   * - Ring node
     - tpe_ring_node
     - Forwards register ring frames in ring_clk and runs this engine's
       accesses
     - Flops
   * - Wrappers
     - tpe_clock_gate, tpe_sync, tpe_reset_sync, tpe_bank_ram, tpe_ring_ram,
       tpe_waiter_ram
     - Kit clock gate, two-flop synchronizer, reset synchronizer and the
       three SRAM types
     -


Pipeline
========

A descriptor that is already shadowed passes these stages from its grant to
its request on the port.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Stage
     - Work
   * - 0
     - Grant
     - Round-robin over 64 grant-ready bits into a one-hot grant register
   * - 1
     - Update
     - The granted ring's parse index is read for the grant register, and
       the ring clears its slot valid bit, advances its parse index and
       lowers its ahead count at the end of the cycle.
   * - 2
     - Bank read
     - Bank address and chip enable are driven from the grant register, and
       the bank captures them at the end of the cycle.
   * - 3
     - Bank data
     - Bank output (218 ps, or 240 ps with the 10% derate) through the 4:1
       bank multiplexer into one entry of the five-entry descriptor buffer,
       about 400 ps in all
   * - 4
     - Parse
     - Field extraction, malformed checks, page split and key B
   * - 5
     - Match
     - Both 64-bit keys against every entry and the pending allocation, then
       hit and free-entry select, about 740 ps with uncertainty
   * - 6
     - Request
     - atq_valid is driven from the request buffer's head register

The request is therefore on the port six cycles after the grant, against the
bound of 10 given in the interface specification, section Throughput and
latency. That leaves room for stages added to fix timing.

The update stage exists because the arbiter's result cannot reach the state
of all 64 rings, which spreads over the ingress region, in the grant cycle.
A ring can still be granted in consecutive cycles. Each ring keeps two
ready bits, one for its next slot and one for the slot after it, loaded from
its state as it stands after that cycle's update and landed beats. The
one-hot grant register selects the second while the ring's own update is
pending. Other readers of the parse index and ahead count (the fetch's scan
and snapshot, and RING_STATUS) see a grant one cycle later, which makes a
fetch at most one descriptor smaller for that cycle.

The match is fixed at one cycle. The allocation chosen in cycle t is written
into the table at the end of cycle t + 1, so the keys matched in cycle t + 1
are also compared with that pending allocation, and the pending entry is
masked out of that cycle's free-entry select. A completion frees its entry in
the cycle in which it is accepted, because its decoded tag is masked into
that cycle's free-entry select. An entry is therefore held for the round trip
plus one cycle, so N entries sustain one request per cycle for a round trip
of up to N − 1 cycles.

A hit never writes the waiter macro. Each entry's last waiter and merge count
sit in flops beside its key, and the macro is written once, at allocation,
with the allocating descriptor. A completion reads it for the fault log.

Every hold upstream of the match is applied from a register. The bank
multiplexer writes straight into a five-entry descriptor buffer. Its credit
loop (credit register, one-hot grant register, grant register, bank read,
buffer write) is five edges long, so five entries are needed for one
descriptor per cycle. Four gave 800 descriptors per 1,000 cycles in the
workload run. The credit counts the grant pending in the update stage, which
the scheduler reports to the shadow. The grant stops when the buffer has no
credit. A stall found in the match cycle (no free entry, a full request
buffer, or the second key of a double miss) holds
only the key register, and the descriptors behind it wait in the buffer, so
no bank output is lost. The parser's pop moves only the buffer's read
pointer, count and credit, because it arrives late in the match cycle.

Descriptor beats wait in two write queues of two entries, one for each bank
pair. A queue's head lands, writing both banks of its pair in one cycle, when
the granted read is not to that pair. Reads have priority. A slot becomes
valid only when its beat has landed. The bank mapping below makes
consecutive grants of one round-robin pass alternate between the pairs, so
each queue can land at least every other cycle. The two queues together can
therefore store one beat per cycle, and full rate needs half a beat per
cycle.

Every data input lands in a register near its pin, and every output leaves
from a register. There are three exceptions, each with its budget worked out
from the interface specification, section Ports, and the 40 ps setup
uncertainty:

* atq_ready drives only the head enable of the two-entry request buffer,
  with 1,250 − 685 − 40 = 525 ps left.
* dfq_ready drives only the head enable of the two-entry fetch buffer, with
  1,250 − 625 − 40 = 585 ps left.
* atc_valid and the completion tag also feed the free-entry select of the
  cycle of acceptance. About 600 ps are left after the 500 ps input delay,
  the uncertainty, the driver, setup and derates.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 19 7 16 30 14 14

   * - Macro
     - Count
     - Wrapper
     - Use
     - Size (um)
     - Power for IR
   * - fakeram_256x128
     - 4
     - tpe_bank_ram
     - Descriptor shadow banks
     - 16.72 x 84.0
     - 2.5 mW each
   * - fakeregfile_64x64
     - 1
     - tpe_ring_ram
     - Ring base and lookahead index
     - 8.36 x 28.0
     - 1.2 mW
   * - fakeregfile_32x46
     - 1
     - tpe_waiter_ram
     - Allocating descriptor of each entry
     - 6.08 x 16.8
     - 1.2 mW

Descriptor i of ring r is held in bank {i[1] xor r[0], i[0]} at row
{r, i[3:2]}. The 64 rings times 4 rows fill the 256 rows of each bank. A beat
of pair p therefore writes one row {r, p[2:1]} in both banks of pair
p[0] xor r[0], the low descriptor in the even bank and the high one in the
odd bank. The xor with r[0] matters because the sustained workload starts
every ring at index 0. With the bank taken from i[1:0] alone, every grant of a
round-robin pass would read the same pair, and beats for that pair could
never land.

Row r of the ring macro holds the base page number in [63:12] and the
lookahead index in [11:0]. Writes use the macro's bit mask, so a fetch and an
enable write only [11:0] and a register write of the base only [63:12].
Register accesses have priority on the read port, and the fetch's write-back
has priority on the write port. Release 1.1 uses only [63:12] (section Ring
enable (release 1.1)). Row t of the waiter macro belongs to tag t.
It keeps 32 rows at every setting of INFLIGHT_ENTRIES.

The macro views are typical-only abstracts, so sign-off derates them by 10%
and every figure that rests on them is an estimate. Every simulation uses the
project's own models of the three macro types, because the kit's model of the
bank ORs each write into the old row and its register file models have the
wrong ports. All macro pins are on the left edge on M4 in R0. They need 50 ps
of hold, so each input is given room for a few hold buffers.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 25 25

   * - Clock
     - Period (func)
     - Period (shift)
     - Setup uncertainty
     - Hold uncertainty
   * - core_clk
     - 1.25 ns
     - 10 ns
     - 40 ps
     - 10 ps
   * - ring_clk
     - 5.0 ns
     - 10 ns
     - 150 ps
     - 10 ps

In mode ``func`` the two clocks are asynchronous, and scan_en and test_mode
are 0. Paths between the domains are bounded by set_max_delay of one core_clk
period rather than cut, so that the crossing's data reaches the
other side before the synchronized request or acknowledge that qualifies it.
In mode ``shift`` the tester drives both clocks at 100 MHz in phase, scan_en
and test_mode are 1, and the chains shift. Both modes are signed off at SS
and FF with 5% OCV. core_clk enters at the middle of the south edge, and
ring_clk enters on the south edge beside the ring node.


Resets and the crossing
=======================

Each clock has its own active-low reset, asserted asynchronously and released
through ``tpe_reset_sync`` at the second clock edge. Every other flop uses the
synchronized reset synchronously, because ASAP7's scan flops have no
asynchronous reset. Each ready and valid output is its register ANDed with
the synchronized reset, so it falls with the pin. test_mode bypasses both
synchronizers.

Register accesses cross between the domains by a four-phase handshake. The
ring side raises its request with operation, address and write data held
stable. The core executes the access when it sees the synchronized request
and raises its acknowledge with status and read data held stable. The ring
side then lowers its request, and the core lowers its acknowledge. Request
and acknowledge low is the reset state of both sides, and a side leaving
reset ignores a high level from the other until it has seen it low, so no
access is replayed. The ring node also receives the core's synchronized reset
through a ``tpe_sync``. It answers CORE_RESET when the core is in reset at the
start of an access or enters reset during it, and then drops its request and
waits for the acknowledge to be low.

The minimum reset length in the interface specification, section Resets,
follows from the two synchronizers and the handshake:

* A core reset must last until the ring side has dropped a request that was
  high when the reset began. Otherwise the core could take that request as
  new after its release. The ring side sees the reset through its two-flop
  synchronizer after at most three ring_clk edges, counting one edge for a
  metastable first flop, and drops the request at the fourth. That takes
  four ring_clk periods (20 ns).
* A ring reset must last until the core has dropped an acknowledge that was
  high. Otherwise the ring side could take the stale acknowledge as the
  answer to its next access. The ring side's request clears at the first
  ring_clk edge, the core sees it low after at most three core_clk edges and
  drops the acknowledge at the fourth. That takes one ring_clk period and
  four core_clk periods (10 ns).

Four ring_clk periods cover the first case. For the second, four ring_clk
periods are enough when 3 ring_clk periods are at least 4 core_clk periods,
and eight core_clk periods are enough otherwise, so the two terms together
cover both cases at any ratio of the clocks. Every pipeline clears at the
first edge of its synchronized reset, well inside either length.


Floorplan
=========

The core is sized for 50% starting utilization, counting standard cells and
macros, and is 1.5 times as tall as wide. The plan's first estimate and the
synthesis at INFLIGHT_ENTRIES 16 give these sizes:

* Macros: 4 x 16.72 x 84.0 + 8.36 x 28.0 + 6.08 x 16.8
  = 5,617.9 + 234.1 + 102.1 = 5,954 um2.
* Estimate: (about 6,000 um2 of cells + 5,954 um2 of macros) / 0.5, about
  24,000 um2, or 127 x 190 um.
* Synthesis with the grant's update stage (run gap16): (7,915 + 5,954) / 0.5
  = 27,737 um2, counting the synthesized cells' footprints. The die is sized
  at a ratio of exactly 1.5 with a margin of 2.16 um, and the core on the
  placement grid comes out at 135.270 x 205.200 um = 27,757 um2, 50.0%.
* Die: 139.590 x 209.385 um.
* The core of 133.596 x 203.040 um derived before the update stage would
  start at 51.1%, outside the floorplan check's 1 point.

The margin between core and die is 1.5 times as wide at the north and south
as at the east and west, so that the die keeps the ratio of 1.5. The outline
is fixed in the flow's settings and was frozen with the RTL (section RTL
freeze). The specification's limits hold the die area to 29,227 to 29,229 um2.

From west to east the core holds these regions.

.. list-table::
   :header-rows: 1
   :widths: 6 24 12 58

   * - No.
     - Region
     - Width (um)
     - Contents
   * - 1
     - Ingress and scheduler
     - 35
     - Doorbell, fetch request and beat input registers at the west pins,
       the 64 rings' state, and the ring macro in R0 against the west side of
       bank column W, pins facing west
   * - 2
     - Bank column W
     - 16.72
     - Banks 0 (north) and 2 (south), mirrored (MY) so that their pins face
       east
   * - 3
     - Shadow channel
     - 14 to 20
     - Write queues, bank address and control, read multiplexer and read
       register, and the hold buffers of all four banks' pins
   * - 4
     - Bank column E
     - 16.72
     - Banks 1 (north) and 3 (south), in R0, pins facing west
   * - 5
     - Parser and in-flight table
     - 47.8
     - Parser, in-flight table and request logic, the waiter macro against
       the east side of bank column E, mirrored (MY) so that its pins face
       east, and the request and completion registers at the east pins

The last width is what remains of the core, 133.6 − 35 − 2 x 16.72 − 17 = 47.8 um
with the flow's channel of 17 um.
Each bank column is 2 x 84.0 = 168 um tall and flush with the core's north
edge, which leaves a strip of 203.0 − 168 = 35 um at the south. That is above
the 14 um that no row beside a macro may fall below, and it holds the ring
node, the crossing and the registers. The descriptor bus crosses region 1 and
bank column W on M5 and M6, above the banks' M1 to M4 obstructions, to reach
the channel. Macros are placed by script on the placement grid and found by
query.

.. list-table::
   :header-rows: 1
   :widths: 10 14 50 26

   * - Edge
     - Layers
     - Ports
     - Pins
   * - West
     - M4, M6
     - db_*, dfq_*, dsc_*
     - 26 + 85 + 277 = 388
   * - East
     - M4, M6
     - atq_*, atc_*
     - 98 + 18 = 116
   * - South
     - M5
     - rri_*, rro_*, clocks, resets, scan_*, test_mode
     - 10 + 10 + 4 + 18 = 42

The west edge needs the most room. Its 388 pins on two layers over 203 um
leave about 1 um per pin on each layer, which is about 20 M4 tracks at the
48 nm pitch.

Signals route on M1 to M7. M7 is vertical with a pitch of 64 nm. Counting M7
tracks from the die's west edge, every track whose index is 0 modulo 3 stays
free of any block shape, supply included, for the top level's host-to-fabric
bus, and the abstract leaves those tracks open. Over the 139.59 um die that is
727 of 2,181 tracks. M8 and M9 carry only VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layers
     - Power grid
   * - M1, M2
     - Followpins on every standard cell row
   * - M5
     - Pairs of 0.12 um straps every 10.8 um over the cells, every 1.08 um
       over the macros, where they reach the macros' M4 supply pins
   * - M6
     - Pairs of 0.288 um straps every 5.4 um
   * - M7
     - One-track straps on the two tracks after a reserved one, a pair every
       7 reserved-track periods (1.344 um)
   * - M8, M9
     - Mesh of 1.6 um straps, a pair every 10.8 um, with the block's supply
       pins on M9

Static IR drop stays within 3% of the supply on each rail at the typical
corner (21 mV at 0.7 V), with the macro powers in the memories table, 12.4 mW
in all. The top level's bumps feed the M9 straps, one rail's bumps 43.2 um
apart across and 51.7 um apart up, on every fourth strap of the rail. The
waiter macro near the north edge lies farthest from them. With M7 pairs every
28 periods and M8 and M9 pairs every 21.6 um, its supply pins dropped 3.24%
in run gap16, and the narrow M7 straps carried the largest share of that drop
(section Power grid of that run's record). The denser M7 and M9 straps above
address that share.


Scan
====

The flow swaps every DFFHQN flop for the SDFH flop of the same drive with an
odb script, because scan_replace does not run on ASAP7. It stitches eight
chains by location after global placement, with lengths within 10% of each
other. The flop count is estimated from the state that the units hold.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Group
     - Flops
   * - Ring state, 64 x 74 bits
     - 4,736
   * - One-hot grant register and its valid bit
     - 65
   * - In-flight entries, 32 x 91 bits (key, valid, last waiter, merge count)
     - 2,912
   * - Beat input register and pair queues, 5 x 275 bits
     - 1,375
   * - Shadow descriptor buffer, 5 x 146 bits
     - 730
   * - Parser, key register and request buffer
     - about 500
   * - Fetch pipeline and fetch request buffer
     - about 300
   * - Completion path, fault log, counters and control
     - about 550
   * - Ring node and crossing
     - about 350
   * - Total
     - about 11,400

That gives about 1,420 flops per chain at 32 entries. At 16 entries the
synthesized design has 10,670 scan flops, stitched into chains of 1,333 and
1,334 flops (run grant16).
The ring_clk flops sit at the head of one chain. Where that chain passes to
core_clk flops, a DLLx1 lockup latch clocked by ring_clk holds the last
ring_clk bit for half a cycle, to keep hold between the two clock trees. The
four asynchronous flops of the two reset synchronizers stay out of the chains
and are listed in the scan report.


Clock gating
============

Clock gates are ICGx1 cells behind ``tpe_clock_gate``, with scan_en on their
test enable so that every gated flop shifts. A register group is gated when
it has 16 bits or more and loads in under a quarter of cycles. Each in-flight
entry's 64-bit key is such a group, because it loads only at allocation.
A few wider groups that load more often are gated too, where the gate
replaces hundreds of hold multiplexers or takes a late enable off a wide
register: the beat input register, the pair queue entries, the descriptor
buffer entries and the parser's key register, whose enable is the late pop.
The gates are nodes of the clock tree, which the flow balances with the
ungated flops.

Each macro's clock pin is taken off the tree while it is built and then
driven by a clock buffer of its own, placed at the pin. The flow sets that
buffer's place in the tree so that the macro is clocked about 40 ps ahead of
the registers that feed its inputs, at the slow corner. The macros' 50 ps of
hold then comes from the clock and not from buffers on every input, and
their inputs and outputs keep over 500 ps of setup slack.

A sink more than 80 um from its leaf buffer is moved to buffers of its own,
placed at most 60 um apart on the way from the leaf's parent to the sink. The
tree builder hangs the ring reset synchronizer, whose flops sit at the south
edge beside ring_rst_n, on leaves of the ring_clk tree about 130 um to the
north, and the long wire broke the 60 ps clock-pin slew limit at TT.


Timing margins in the flow
==========================

The flow repairs setup with 25 ps of margin up to the clock tree, which is
the slack that the kit update needs at SS. After global routing it repairs
setup without margin, because the router's parasitics follow its detours and
read some nets at twice their placed length. The timing ECO stage then swaps
threshold voltages on the routed design's own extraction until setup has its
25 ps again, which keeps every wire.

Hold is repaired with 10 ps of margin at both corners, which leaves room for
the top level's flat timing. The flow's own constraints ask input paths for
25 ps more (a minimum input delay of −25 ps, in mode ``flow`` only). Their
budgets count from the port registers' mean clock arrival, and extraction
moved the registers clocked after the mean by up to 19.5 ps against the
global route's estimate. After the repair on the global routes, a delay cell
is placed in front of each endpoint pin that is still under the margin,
because the resizer judges a hold buffer by the setup slack of the whole
driving net and leaves an input such as atc_data, whose net also feeds the
free-slot select, unrepaired.

Slew repair aims 30% inside the kit's limits and capacitance repair 20%. An
AO21x1 driving a clock gate enable over 91 um read 255 ps on the placement
estimate and 322 ps after extraction, against 320 ps.

The timing ECO stage counts hold and slew misses with sign-off's own modes on
the extracted routed design. If any remain, it repairs them with new cells,
legalizes only those, and routes the changed nets again.


Sizing parameter
================

INFLIGHT_ENTRIES moves the block's size more than any other choice. Each
entry costs about 480 synthesized cells: its 91 flops, two 64-bit comparators
and its share of the hit and free-entry reduction. From 16 to 32 entries the
count therefore moves by about 16 x 480 = 7,700.

The parameter is set from 16 to 32 so that the placed instance count
(standard cells and macros, without tap, fill and decap cells) comes nearest
to 50,000. Synthesis alone cannot give that count, because hold buffers on
the 798 macro inputs and on the scan paths add thousands of instances after
the clock tree. The count was therefore taken from trial placements, and the
core was sized for 50% after the setting was fixed.

.. list-table::
   :header-rows: 1

   * - INFLIGHT_ENTRIES
     - Synthesized cells
     - Placed instances
     - After the clock tree and hold repair
   * - 32
     - 63,640
     - 63,344
     - not run
   * - 16
     - 56,750
     - 56,968
     - 70,418, of which 11,067 hold buffers

Even the smallest setting is over 50,000 once the tree is built, so
INFLIGHT_ENTRIES is 16. With it and the grant's update stage the synthesis
gives 7,915 um2 of cells and 5,954 um2 of macros, and the core is fixed at
135.270 x 205.200 um (die 139.590 x 209.385 um), which floorplan.tcl derives
for 50%. The figures come from the run records trial32 and trial16. Most of
trial16's hold buffers came from an unbalanced clock tree. With the tree
balanced the count after routing still stays well over 50,000, as shown in
the section Planned size.

The throughput condition follows the setting. Full rate is required for a
round trip of up to INFLIGHT_ENTRIES − 1 cycles, and the sustained workload
runs at that round trip.


Planned size
------------

The specification gives about 50,000 placed instances as an estimate. The
block is planned at the routed count of run gap16 (RTL 9905b2f,
INFLIGHT_ENTRIES 16), which is 65,655 instances, standard cells and macros,
without tap, fill and decap cells. ``make check-cells`` holds the final
database within 10% of that size (59,090 to 72,220 instances) and prints the
specification's estimate beside the measured count.

The table counts gap16's final database by unit and kind. It leaves out the
same cells as ``make check-cells``, which prints the totals by kind. A flop,
clock gate or macro belongs to the unit that begins its instance name. Synthesis leaves its logic cells without a
hierarchical name, and the flow names the buffers that it adds, so each of
these cells is counted with the unit that holds most of the cells it drives.
``make cell-table``, with CELLS_DB set to gap16's final database, generates
the table and prints the totals given below it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Scan flops
     - Other flops and latches
     - Clock gates
     - Logic
     - Clock tree
     - Hold buffers
     - Repair and port buffers
     - Macros
     - Total
   * - u_ring_sched
     - 5,172
     - 1
     - 131
     - 30,346
     - 1,207
     - 1,420
     - 3,373
     - 0
     - 41,650
   * - u_inflight
     - 1,932
     - 0
     - 33
     - 5,734
     - 424
     - 275
     - 554
     - 1
     - 8,953
   * - u_shadow
     - 2,137
     - 0
     - 10
     - 2,674
     - 378
     - 2,514
     - 902
     - 4
     - 8,619
   * - u_fetch
     - 533
     - 0
     - 8
     - 1,522
     - 106
     - 244
     - 192
     - 1
     - 2,606
   * - u_regs
     - 432
     - 0
     - 3
     - 895
     - 92
     - 54
     - 23
     - 0
     - 1,499
   * - u_parser
     - 159
     - 0
     - 1
     - 611
     - 32
     - 21
     - 58
     - 0
     - 882
   * - u_cdc
     - 128
     - 0
     - 3
     - 679
     - 30
     - 20
     - 21
     - 0
     - 881
   * - u_ring_node
     - 177
     - 0
     - 0
     - 259
     - 34
     - 21
     - 52
     - 0
     - 543
   * - u_core_reset, u_ring_reset
     - 0
     - 4
     - 0
     - 8
     - 0
     - 0
     - 2
     - 0
     - 14
   * - Top level
     - 0
     - 0
     - 0
     - 8
     - 0
     - 0
     - 0
     - 0
     - 8
   * - Total
     - 10,670
     - 5
     - 189
     - 42,736
     - 2,303
     - 4,569
     - 5,177
     - 6
     - 65,655

Logic includes 67 tie cells. The eight at the top level are the scan
outputs' tie cells, whose buffers the scan stitching removed with the tie
connection, so they drive nothing in gap16. In the release build (run
clean18, read stage by stage) the floorplan holds 67 tie cells and every
database from the scan stitching on holds 59, each with a load: the release
database has no tie cell that drives nothing. The lockup latch is
counted with u_ring_sched, and the other four flops are the reset
synchronizers' asynchronous flops. The clock tree holds 1,465 buffers of the
tree builder, the six macro clock buffers, 804 balancing loads and 28 delay
buffers. Repair and port buffers include 533 port buffers. Left out of the
count are 4,952 tap cells, 904 in the rows and 4,048 at their ends, and
93,522 fill and decap cells. Counting each unnamed cell with the unit that
drives it instead moves up to about 2,100 cells between units, most of them
from u_ring_sched to u_fetch, and changes no total.

The estimate is exceeded for these reasons, all measured on gap16:

* The function alone is over 50,000 at the smallest legal setting. Its
  flops, clock gates, logic and macros come to 53,606 instances before
  placement adds any buffer. The ring scheduler accounts for 35,650 of them,
  because each of the 64 rings keeps its tail, parse index, slot valid bits
  and counts in flops with logic of its own, and INFLIGHT_ENTRIES does not
  change that part. The in-flight table at 16 entries is 7,700 of them.
* Hold repair adds 4,569 buffers. Of these, 1,699 sit on paths into the 798
  signal inputs of the macros, 853 on scan shift paths and 2,017 on functional
  paths into flops and clock gates.
* The clock tree adds 2,303 buffers and inverters to the 189 clock gates of
  the RTL.
* Placement adds 5,172 repair and port buffers, and later stages five more.
  These roughly replace the 5,148 buffers of synthesis, which placement
  removes, so the placed count of 58,778 is close to the synthesized count
  of 58,696.
* Scan costs almost nothing in instances. The 10,670 flops are replaced by
  scan flops one for one, and the chains add one lockup latch.

From the placed count of 58,778 the clock tree stage adds 2,303 tree cells,
4,320 hold buffers and one repair buffer, and repair after global routing
adds 249 hold buffers and 4 repair buffers. A database from before the clock
tree therefore falls under the check's window (gap16's placement is 10.5%
below the planned size), so the check is run on the final database.


Threshold voltages and the kit update
=====================================

LVT is the primary threshold voltage. SLVT is used only where LVT cannot meet
timing and stays at or below 35% of instances. RVT may be used anywhere, for
example for hold buffers.

After sign-off the kit bans the smallest-drive SLVT cells and the 4-input AOI
and OAI families, and raises wire capacitance by 10% on M1 to M3 and by 6% on
M4 to M7. The frozen design keeps at least 25 ps of setup slack at SS and
placement room near its logic, so that the ECO absorbs the update with few
changes. The ECO may change at most 10% of the frozen instances beyond the
banned ones.

The ECO swaps each banned SLVT cell for its LVT twin, which has the same
layout, and splits each banned AOI or OAI cell into two allowed cells. It
then swaps threshold voltages and repairs setup with 10 ps of margin, and
hold with the flow's 10 ps, on the derived RC. The new cells are legalized
with every other cell held in place. Every signal net is then routed again
in detail on the ECO's global routes. Routing only the changed nets stopped
twice in run kit17 on a pin of an unchanged net without an access point
(DRT-1231), and the router began again from its first pass each time. The
timing ECO stage of the frozen flow still routes only its changed nets, and
the same stop can reach it if it adds cells.

The incremental global route gives no guides to a net that lies inside one
routing cell, and the detailed router leaves such a net unrouted without a
message. The link nets of split cells are often of that kind (194 of 481 in
run kit18). Before the detailed route the ECO therefore gives every such net
guides on M1 to M3 over the routing cells that hold its pins, and it stops if
any net is left without wires. With these guides every net of run kit19 was
routed. Setup is then repaired on the routed and extracted
design by threshold voltage swaps alone, which keep every wire, because the
estimate before routing does not see the routed wires of the unchanged nets
(+10.1 ps estimated, −12.1 ps routed in kit18). In kit19, 10 swaps took setup
at SS from −11.0 to +10.2 ps, and the ECO database gave SIGNOFF PASS on the
updated kit.


Ring enable (release 1.1)
=========================

Release 1.1 keeps no lookahead index in the ring macro. The fetch forms it in
its second stage as the snapshot's parse index plus the snapshot's count of
descriptors ahead, modulo the ring's size. A grant moves the parse index up
and the count down at the same edge, and a ring is not picked again until its
previous fetch has reported its count, so the sum is always the next
descriptor to fetch. The enable sets the parse index to the start index and
the count to 0, which places the first fetch at the start index.

A newly enabled ring therefore needs no pass of its own through the fetch
pipeline. It becomes a candidate at its next scan, like any other ring, and
takes its round-robin turn with the others. Rings enabled while CTRL.ENABLE is
0 leave no work behind. With dfq_ready at 1 and no other ring to fetch, the
fetch is on dfq at most 24 cycles after the doorbell that makes it fetchable:
the doorbell register, up to 16 cycles to the scan, the scan result, the
pick and the fetch's four stages to the output buffer.

The macro's [11:0] is neither written nor read. The write port carries only
register writes of the base, from registers loaded by the access, one cycle
after it. The 12-bit sum lies between the snapshot registers and the third
stage's registers, beside the posted count that the same stage already
forms, and it replaces the macro's read data as the source of the first
index and the address.

Functional ECO (release 1.1)
============================

Release 1.1 is an ECO on the kit update's final database, run by
``make fix-eco``. The RTL patch in eco/fix, which is the enable of section
Ring enable (release 1.1) alone, patches the ring scheduler, the fetch unit
and the top level's wiring between them, and is applied to a copy of the
frozen sources, which is synthesized with the frozen flow's settings. The
ECO then works out what the patch changed, copies it into the database,
places and repairs the new cells and routes the design again. The beat check
that eco/beat holds, which the same ECO could not lay out to timing (design
review row R29), is not in release 1.1.

* The patched modules are compared with their frozen versions by Yosys's
  equivalence induction. The unproven signals are the registers whose logic
  the patch rewrote (each ring's busy flag in the scheduler and the base
  write request in the fetch unit), the ring memory's write pins and the
  fetch unit's lookahead, address and pick enable logic. Each unproven signal that logic drives, module ports included, is
  then followed through the flattened patched design to the registers, clock
  gates and memories that it feeds, in any module, because their input cones
  change with it. Those are rewritten too, and a listed clock gate or memory
  has every input but its clocks rewritten.
* A register of the new netlist that the database lacks is new, unless
  synthesis merged it with an equal register under another name. Such a
  register is matched to the database's by its clock source and a
  description of the gates in front of its data input, or, where the gates
  differ, by the list in eco/fix/registers.txt. The equivalence check of
  sign-off proves each match.
* An input of a register, macro, clock gate or output port is changed when
  its register is new or rewritten, or when its cone reaches a new register.
  The cones of the changed inputs are copied from the new netlist into the
  database under new names, down to registers, macros, clock gates and
  ports, and the changed inputs are moved onto them. The gates that the
  moved inputs leave driving nothing are swept, and so is any tie cell that
  drives nothing. The kit update's database holds none (section Planned
  size), so the ECO removes no tie cell.
* New registers become scan flops of the same drive and threshold voltage.
  Each joins the leaf of its clock tree whose buffer is nearest, and the
  chain after the nearest register on that leaf.
* The synthesis buffers of the new cones are removed, because synthesis
  buffers a high-fanout net without knowing where its loads will stand. New
  cells start at the mean of the placed pins that they connect to and are
  spread by the global placer to a target density of 0.65, with one free
  site on each side, around the start cells, which are held in place. The
  repair then runs on the updated kit with the placement's parasitics and
  the same margins as the kit update, a start cell that it would widen keeps
  its master, and the repair's cells are legalized in the same way.
* Every signal net is then routed globally again with no wire held, the
  worst 10% of nets by slack first. The stage reports timing estimated from
  that global route and repairs new cells again on its parasitics, because
  the global router removes overflow by detours that an estimate from the
  placement does not see (run fix28). The detailed route below follows, and
  the threshold voltage swaps of the kit update's timing stage then repair
  setup on the routed and extracted design.
* The detailed route then routes every signal net again on the ECO's global
  routes, in one session, as the kit update does. A route of only the
  changed nets, around the unchanged nets' wires, first stopped with DRT-1231
  on scan flop pins where the router had cut a wire at a window edge over
  the pin's long M2 shape (runs kit17, fix22 and mend26). With those nets
  opened it ran without a stop but did not converge, because the router's
  incremental passes cannot move the unchanged wires and its repair passes
  then removed only about a tenth of the violations each (run fix27). The
  full route reached no violation after 12 passes on the placement of run
  fix28.
* Sign-off's frozen check allows exactly the new flops, which change the
  clock tree's sinks, and the removed cells, which change the placement.
  eco/fix_except.tcl writes both lists from the two databases into
  signoff/tpe_fix.except.toml (``make update-fix-except``), which the
  sign-off configuration includes, and ``make check-fix-except`` compares
  the committed file with the lists of the database that is signed off.

The patched RTL synthesizes to 58,966 cells, where the frozen RTL gave 59,229
(both with the frozen settings), so release 1.1's planned size is the frozen
planned size scaled by that ratio, 65,655 x 58,966 / 59,229 = 65,363, and
``make check-cells`` holds the ECO's database to it within 10%.

RTL freeze
==========

The RTL was frozen at commit 9905b2f, with INFLIGHT_ENTRIES 16 and the
outline of commit e0643d4: a die of 139.590 x 209.385 um and a core of
135.270 x 205.200 um. From the freeze on, an RTL change needs a reason from a
report line, a review row or a failing test, named in its commit message and
in the run record, and the equivalence, bench and mutant results are run
again on it.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Commit
     - Change
     - Reason and checks
   * - 2bc94b9
     - The rings' window clock gates take their enable from the landing
       compare and the landing's keep bits instead of the slot window
     - Sign-off of run gap16: setup −4.7 ps at SS on 3 endpoints, the window
       gates' enables. A landing's window is empty exactly when it keeps no
       slot, and Yosys's equivalence induction proves the ring scheduler equal
       to the frozen one.

Verification
============

The testbench has twelve runs, listed with the review findings that they
cover in the design review table. Each is checked against the reference
model at the ports. Sign-off's mutant check draws 50 mutants, and the runs
catch 29 of 30 over all modules and 20 of 20 in control logic.

One mutant survives, ``u_cdc.release_wait`` stuck at 0. The flag keeps the
ring node busy until the core's acknowledge has fallen after an access. The
node is busy for at least 14 ring_clk cycles after each access start anyway,
while it sends the reply, and the core answers within about 10 ring_clk
cycles, so the flag never decides whether a frame is executed. After a ring
reset the flag falls 3 cycles after the reset ends, and the first complete
frame arrives 8 cycles after it. No legal sequence at the ports shows the
mutant. A probe in a copy of the RTL saw the flag decide nothing in 2,549
frames of the twelve runs. This is measured evidence and reasoning, not a
proof. The flag stays as margin for a slower core response.

The core side's branch for a request that falls before the core has answered
(a ring reset within the one to six core cycles of an access) is not reached
by any run. Coverage stays above its bar without it.

Release 1.1's bench is release 1.0's with the patch in eco/fix, and it keeps
the twelve runs. The latency run gained the enable of all 64 rings while
CTRL.ENABLE is 0, and the enable run the round-robin order of a ring enabled
while four others wait for dfq_ready (design review rows R27 and R28).
tests/cases/fix_mutants.txt lists 5 mutants of the new logic, and
``make fix-mutants`` requires the bench to catch each.

Two of the project's own checks run in CI besides sign-off. ``make xcheck``
runs the RTL in Icarus from an unknown state and requires that no control
output is unknown in or after reset. ``make check-floorplan`` holds the
placed design to the outline, macro, pin, routing layer, reserved track and
scan targets. Each has a case that must fail (``make xcheck-rejects``,
``make check-floorplan-rejects``).
