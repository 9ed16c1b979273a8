=====================================
Hyderabad-TPE interface specification
=====================================

Hyderabad-TPE is the address translation prefetch engine of the SmartNIC's
host DMA. It follows 64 descriptor rings in host memory. When you ring a
ring's doorbell, the block fetches the new descriptors through the DMA read
engine, parses each one, and asks the IOMMU's ATS agent to translate every
page that the descriptors name and that no outstanding request already
covers. You configure and observe it through registers on the chip's
register ring. This document describes everything that can be seen at the
block's ports and registers.

The block has one parameter, INFLIGHT_ENTRIES, which is the number of
translation requests that can be outstanding at once. Its legal range is 16
to 32, and the ID register shows its value.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 8 66

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - Core clock, 800 MHz
   * - ring_clk
     - in
     - 1
     -
     - Register ring clock, 200 MHz, asynchronous to core_clk
   * - core_rst_n
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously
   * - ring_rst_n
     - in
     - 1
     -
     - Register ring reset, active low, asserted asynchronously
   * - db_valid
     - in
     - 1
     - core
     - Doorbell valid
   * - db_ready
     - out
     - 1
     - core
     - Doorbell ready
   * - db_data
     - in
     - 24
     - core
     - Doorbell, see `Doorbells`_
   * - dfq_valid
     - out
     - 1
     - core
     - Descriptor fetch request valid
   * - dfq_ready
     - in
     - 1
     - core
     - Descriptor fetch request ready
   * - dfq_data
     - out
     - 83
     - core
     - Descriptor fetch request, see `Descriptor fetches`_
   * - dsc_valid
     - in
     - 1
     - core
     - Descriptor beat valid
   * - dsc_ready
     - out
     - 1
     - core
     - Descriptor beat ready
   * - dsc_data
     - in
     - 256
     - core
     - Two descriptors
   * - dsc_tag
     - in
     - 17
     - core
     - Ring and pair index of the beat
   * - dsc_keep
     - in
     - 2
     - core
     - Halves of the beat that the fetch asked for
   * - atq_valid
     - out
     - 1
     - core
     - ATS request valid
   * - atq_ready
     - in
     - 1
     - core
     - ATS request ready
   * - atq_data
     - out
     - 96
     - core
     - ATS request, see `ATS requests`_
   * - atc_valid
     - in
     - 1
     - core
     - ATS completion valid
   * - atc_ready
     - out
     - 1
     - core
     - ATS completion ready
   * - atc_data
     - in
     - 16
     - core
     - ATS completion, see `ATS completions`_
   * - rri_valid
     - in
     - 1
     - ring
     - Register ring input byte valid
   * - rri_sof
     - in
     - 1
     - ring
     - Register ring input start of frame
   * - rri_data
     - in
     - 8
     - ring
     - Register ring input byte
   * - rro_valid
     - out
     - 1
     - ring
     - Register ring output byte valid
   * - rro_sof
     - out
     - 1
     - ring
     - Register ring output start of frame
   * - rro_data
     - out
     - 8
     - ring
     - Register ring output byte
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, 0 in function
   * - test_mode
     - in
     - 1
     -
     - Test mode, 0 in function
   * - scan_in
     - in
     - 8
     -
     - Scan chain inputs
   * - scan_out
     - out
     - 8
     -
     - Scan chain outputs

Each interface has an external delay budget in the functional mode. The
budget applies to the interface's inputs and outputs alike, ready signals
included, and counts from the mean clock arrival at the port registers. Each
input is driven by a BUFx4_ASAP7_75t_L and each output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 24 10 14 24

   * - Interface
     - Ports
     - Edge
     - Clock
     - Budget
   * - Doorbell
     - db_*
     - west
     - core_clk
     - 560 ps
   * - Descriptor fetch and beats
     - dfq_*, dsc_*
     - west
     - core_clk
     - 625 ps
   * - ATS request
     - atq_*
     - east
     - core_clk
     - 685 ps
   * - ATS completion
     - atc_*
     - east
     - core_clk
     - 500 ps
   * - Register ring
     - rri_*, rro_*
     - south
     - ring_clk
     - 2.0 ns
   * - Test
     - scan_*, test_mode
     - south
     -
     - 2.0 ns in scan shift
   * - Clocks and resets
     - core_clk, ring_clk, core_rst_n, ring_rst_n
     - south
     -
     - asynchronous


Handshakes
==========

Every core_clk interface uses valid and ready. A transfer takes place at a
rising edge of core_clk at which both are 1. The block keeps these rules on
its outputs, and its partners should keep them on its inputs:

* valid never depends on ready in the same cycle.
* Once valid is 1, valid and data stay unchanged until the transfer.

A reset is the one exception. It drops the block's valid outputs at once and
abandons the transfer.

The ready outputs (db_ready, dsc_ready and atc_ready) come from registers, so
they never depend on a valid input in the same cycle. db_ready and atc_ready
are 1 whenever the core is out of reset. dsc_ready can be 0 in any cycle. The
ready inputs (dfq_ready and atq_ready) may depend on the block's valid in the
same cycle, within the interface's budget.

Every ready and valid output (db_ready, dfq_valid, dsc_ready, atq_valid,
atc_ready and rro_valid) is its register ANDed with its domain's synchronized
reset. The synchronized reset falls with the reset pin, without waiting for a
clock edge, so no port accepts or offers a transfer at the edge at which the
logic behind it enters reset. The gated outputs fall within one period of
their clock after the reset pin, their budgets included. A reset pin that
falls less than the interface's budget before an edge can therefore reach
the partner after that edge. The DMA read engine and the ATS agent are reset
by the same core_rst_n, so both sides drop a transfer at that edge. A
doorbell in that window can be counted by the host and lost by the block.
The core reset disables every ring anyway, so the host sets up its rings and
rings their doorbells again after it. The data
outputs (dfq_data and atq_data) carry meaning only while their valid is 1.


Doorbells
=========

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - db_data
     - Field
     - Description
   * - [23:18]
     - ring
     - Ring number, 0 to 63
   * - [17:0]
     - tail
     - Index of the next descriptor that the host will write

A ring of size N holds descriptors 0 to N − 1. Its posted descriptors are
those from its parse index up to but not including its tail, counted modulo
N. A tail equal to the parse index means that the ring is empty, so you can
post at most N − 1 descriptors. A doorbell must not move the tail back over
descriptors that are already posted.

A doorbell is dropped and counted in ERR_DOORBELL when its ring is not enabled
(disabled, or with its enable still pending) or when its tail is not below the
ring's size. Otherwise the ring's tail takes the doorbell's value. The new
tail takes effect at the end of the cycle after the doorbell's transfer.


Descriptor fetches
==================

A ring of size N occupies 16 N bytes of host memory from its base, which is
page aligned. Descriptor i lies at base + 16 i. The block keeps up to 16
descriptors of each ring ahead of its parser, in the ring's shadow.

For each ring, the block keeps these values:

* the lookahead index, which is the next descriptor to fetch,
* ahead, the descriptors fetched but not yet taken by the parser (0 to 16),
* unfetched, the posted descriptors less ahead,
* space, which is 16 less ahead.

A ring can be fetched when it is enabled, CTRL.ENABLE is 1, no fetch of the
ring is in progress (section `Ring enable and disable`_), unfetched and space
are both above 0, and either space is at least 6 or unfetched is not above
space. The last condition makes a ring with less than 6 slots of space wait
for more space, unless all its unfetched descriptors fit. Rings that can be
fetched are served round-robin, one fetch at a time. The scheduler looks at
each ring once in every 16 cycles that hold no pick of a fetch and no register
access, to decide whether it can be fetched. With dfq_ready at 1 and no other
ring to fetch, a ring's fetch is on dfq at most 24 core_clk cycles after the
doorbell transfer that makes it fetchable.

A ring keeps its rate while the descriptors left in its shadow when a fetch
is triggered (10) last longer than the fetch takes to land. For a ring that
takes one descriptor every c cycles this holds for a DMA read latency of up
to about 10c − 25 cycles, where 25 cycles cover the scan, the fetch pipeline
and the bank write.

A fetch asks for c descriptors from the lookahead index L, where c is the
least of unfetched, space and N − L, so that a fetch never wraps past the end
of the ring. The lookahead index then advances to (L + c) mod N.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - dfq_data
     - Field
     - Description
   * - [82:77]
     - ring
     - Ring number
   * - [76:65]
     - first index
     - L
   * - [64:60]
     - count
     - c, 1 to 16
   * - [59:0]
     - address
     - Host address [63:4] of descriptor L, which is base [63:4] + L

The DMA read engine returns each fetch as 32-byte beats on dsc. The beat of
pair p carries descriptors 2p and 2p + 1. A fetch needs one beat for each pair
from L / 2 to (L + c − 1) / 2, rounded down. dsc_keep marks the descriptors
of the beat that the fetch asked for, so only the first beat of a fetch can
have dsc_keep = 2'b10 and only the last can have 2'b01.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port and bits
     - Field
     - Description
   * - dsc_data[127:0]
     - low descriptor
     - Descriptor 2p
   * - dsc_data[255:128]
     - high descriptor
     - Descriptor 2p + 1
   * - dsc_tag[16:11]
     - ring
     - Ring number
   * - dsc_tag[10:0]
     - pair index
     - p, which is descriptor index [11:1]. The block uses p[2:0], the
       pair's place in the 16-descriptor shadow, and does not check p[10:3]
   * - dsc_keep[0]
     - low valid
     - 1 if the fetch asked for descriptor 2p
   * - dsc_keep[1]
     - high valid
     - 1 if the fetch asked for descriptor 2p + 1

The DMA read engine must return every beat of every fetch request that it has
accepted, exactly once and with dsc_keep as above. Beats may return in any
order, and beats of different fetches may interleave. A half that dsc_keep
does not mark is ignored. The engine is reset with core_rst_n, so no beat of
a fetch from before a core reset arrives after it.


Checking returned beats
-----------------------

The block stores each beat in the ring's shadow after a short queue. It
decides whether to store a beat in the cycle after dsc accepts it. A beat
waits in the queue only while descriptors are read from its memory bank pair,
because the read goes first, and the decision for a beat that waits comes
later by the cycles that it waits. A beat whose ring is not enabled in the
cycle of the decision is dropped and counted in ERR_BEAT. A beat that no fetch
asked for is dropped and counted in the same way if its ring has no beats
outstanding in that cycle. If the ring does have beats outstanding, such a
beat takes the place of a requested one, and the ring's descriptors are
undefined until it is disabled and enabled again. ERR_BEAT includes a dropped
beat from the third core_clk edge after the beat's transfer, later by the
cycles that it waits.


Descriptors
===========

A descriptor is 16 bytes.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Description
   * - [63:0]
     - address
     - Buffer address in bytes
   * - [79:64]
     - length
     - Buffer length in bytes
   * - [91:80]
     - function ID
     - PCIe function that owns the buffer
   * - [99:92]
     - attributes
     - Passed to the ATS request unchanged
   * - [127:100]
     - reserved
     - Must be 0

The first page of a buffer is page A = address[63:12]. The buffer is split
when address[11:0] + length − 1 is above 4095, and then it also needs page B
= page A + 1. Each page is looked up under the key {function ID, page}, and
the increment to page B never carries into the function ID.

A descriptor is malformed when any reserved bit is 1, when its length is 0 or
above 4096, or when it is split and page A is 2^52 − 1, so that the buffer
wraps the 64-bit address space. A malformed descriptor is consumed, counted in
ERR_DESCRIPTOR, and makes no request. DESC_COUNT counts every descriptor that
is parsed, malformed or not.

Descriptors of one ring are parsed in index order, wrapping at the ring's
size. While CTRL.ENABLE is 1, the scheduler grants the enabled rings whose
next descriptor is in the shadow round-robin, one per cycle. The order across
rings is otherwise free.


ATS requests
============

The block keeps a table of INFLIGHT_ENTRIES entries. Each valid entry holds
the key of one outstanding request, its last waiter (the ring and index of
the most recent descriptor that needs the page) and its merge count. The
entry's number is the request's tag.

Each key of a well-formed descriptor is matched against every valid entry:

* On a hit, no request is made. HIT_COUNT grows by one, the entry's last
  waiter becomes this descriptor and its merge count grows by one, saturating
  at 255.
* On a miss, the lowest-numbered free entry is allocated with the key, this
  descriptor as its last waiter and a merge count of 0, and a request with
  that entry's tag is sent. If no entry is free, the parser waits.

An entry is valid from its allocation until its completion is accepted, so no
two outstanding requests ever carry the same tag. The block keeps no
translation after a completion, and a later descriptor for the same page makes
a new request. Requests leave in the order in which their descriptors are
parsed. When both keys of a split descriptor miss, the request for page A
leaves first. Page A is allocated first and page B in a later cycle, each with
the lowest-numbered entry that is free in its own cycle, so with one entry
free, page B waits for the next. REQ_COUNT counts transfers on atq.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - atq_data
     - Field
     - Description
   * - [95:91]
     - tag
     - Entry number, 0 to INFLIGHT_ENTRIES − 1
   * - [90:79]
     - function ID
     - From the descriptor
   * - [78:27]
     - page
     - Page number [51:0] of the key
   * - [26:21]
     - ring
     - Ring of the descriptor
   * - [20:9]
     - index
     - Index of the descriptor
   * - [8]
     - second page
     - 1 when the request is for page B
   * - [7:0]
     - attributes
     - From the descriptor


ATS completions
===============

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - atc_data
     - Field
     - Description
   * - [15:11]
     - tag
     - Tag of the request
   * - [10:8]
     - status
     - 0 for success, 1 to 7 for failure codes of the agent
   * - [7:0]
     - page check
     - Page number [7:0] of the request

The block does not interpret a failure code. It counts the completion and
records the code in the fault log.

A completion whose tag names no outstanding request is counted in
ERR_COMPL_UNEXPECTED and changes nothing else. That is the case for an idle
entry, for a tag not below INFLIGHT_ENTRIES, and for the entry allocated in
the previous cycle, whose request cannot have been answered yet. The agent
must complete only requests that it has accepted, and the block checks this
no further.

Any other completion retires its entry in the cycle in which it is accepted,
and COMPL_COUNT grows by one. A nonzero status is counted in
ERR_COMPL_FAILED. A page check that differs from page number [7:0] of the
entry's key is counted in ERR_COMPL_CHECK. Either one is recorded in the fault
log if the log is empty. The log holds the status, tag, page check, key, last
waiter and merge count of the entry and the descriptor that allocated it (the
waiter word). It keeps the first fault until you write CTRL.CLEAR_FAULT. The
last waiter and merge count are those from before the completion's cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Waiter word
     - Field
     - Description
   * - [45:40]
     - reserved
     - 0
   * - [39:34]
     - ring
     - Ring of the allocating descriptor
   * - [33:22]
     - index
     - Index of the allocating descriptor
   * - [21]
     - second page
     - 1 when the entry was allocated for page B
   * - [20:13]
     - attributes
     - Attributes of the allocating descriptor
   * - [12:0]
     - length
     - Length of the allocating descriptor

Completions may arrive in any order. The ATS agent is reset with core_rst_n,
so no completion of a request from before a core reset arrives after it.


Throughput and latency
======================

With every ring active, the block parses one descriptor and sends one new
request per core_clk cycle while these conditions hold:

* The round trip from a request's transfer on atq to its completion's
  transfer on atc is at most INFLIGHT_ENTRIES − 1 cycles.
* atq_ready and dfq_ready stay 1.
* The DMA read latency is short enough for the shadow to cover it.

The same rate holds for chained buffers that each cross a page, so that every
descriptor makes one hit and one new request.

Without contention, the request for a descriptor that is already in the
shadow is on atq at most 10 core_clk cycles after the scheduler grants its
ring. The grant is internal, so the bound is checked at the ports from the
edge at which dsc accepts the beat that completes the descriptor's slot. The
beat takes at most 3 cycles to land in its bank (input register, write queue,
bank write) before the slot can be granted, so the request must be on atq
within 13 cycles of that edge when nothing else is queued, granted or
requested.


Register ring
=============

The register ring carries frames of 8 bytes on 8 consecutive ring_clk cycles
with rri_valid = 1. rri_sof is 1 on byte 0 only.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Byte
     - Field
   * - 0
     - Hop count
   * - 1
     - [7:6] operation (0 none, 1 read, 2 write, 3 reserved), [5:3] reserved,
       [2:0] status
   * - 2
     - Address [15:8]
   * - 3
     - Address [7:0]
   * - 4 to 7
     - Data [31:24], [23:16], [15:8] and [7:0]

The node forwards every cycle's rri_valid, rri_sof and rri_data to rro_valid,
rro_sof and rro_data 16 ring_clk cycles later, whether or not the cycle holds
a byte. Every byte with rri_sof = 1 leaves as its value less one, modulo 256.
Every other byte leaves unchanged unless it is the status or data of a frame
that this node executes. A controller therefore reaches the node k positions
downstream of it with a hop count of k.

The node executes a frame that arrives with a hop count of 0, a status of 0
and an operation other than 0. The access starts after byte 7 has arrived. As
the frame leaves, byte 1 carries the status in [2:0], with [7:3] unchanged,
and a read that ends with status OK carries its data in bytes 4 to 7. In every
other case bytes 4 to 7 leave unchanged. A frame that a new rri_sof or an idle
cycle breaks before byte 7 is forwarded with its hop count decreased and is
not executed. Bits [5:3] of byte 1 should be sent as 0 and are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Status
     - Name
     - Meaning
   * - 0
     - NOT_EXECUTED
     - No node has executed the frame
   * - 1
     - OK
     - The access has taken effect
   * - 2
     - ADDRESS_ERROR
     - Unmapped or misaligned address, a write to a read-only register, or
       an illegal field value. The access has no effect.
   * - 3
     - CORE_RESET
     - The core was in reset when the access started, or its reset was
       asserted during the access. See `Resets`_.
   * - 4
     - BUSY
     - The handshake of the node's previous access had not finished. The
       access has no effect.
   * - 5
     - BAD_OP
     - Operation 3. The access has no effect.

When more than one status applies, BAD_OP comes first, then CORE_RESET, then
BUSY. ADDRESS_ERROR is found only by the access itself.

Frames that this node executes must start at least 16 ring_clk cycles apart.
A frame that starts sooner is answered BUSY if the previous access's handshake
is still under way, and is executed normally otherwise. A frame answered
BAD_OP or BUSY, or CORE_RESET because the core was in reset when it started,
starts no handshake. Frames for other nodes
may pass at any spacing.


Registers
=========

Registers are 32 bits wide at byte addresses, and address[1:0] must be 0.
Reserved bits read 0 and writes to them are ignored. An access to an unmapped
address and a write to a read-only register are answered ADDRESS_ERROR. The
per-ring registers of ring r (0 to 63) lie at 0x1000 + 16 r. The counters,
CTRL, STATE and the fault log are reset by the core reset. The fault
registers read 0 while the log is empty. The ring bases are held in a memory
that no reset clears.

.. list-table::
   :header-rows: 1
   :widths: 13 20 7 12 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x5450_01nn
     - [31:16] 0x5450, [15:8] version 0x01, [7:0] INFLIGHT_ENTRIES (nn)
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] ENABLE, which allows fetches and grants. [1] CLEAR_COUNTERS,
       write 1 to clear the four event counters and the six error counters,
       reads 0. [2] CLEAR_FAULT, write 1 to empty the fault log, reads 0.
   * - 0x0008
     - STATE
     - RO
     - 0
     - [5:0] valid entries (outstanding requests), [8] fault log valid
   * - 0x0010
     - DESC_COUNT
     - RO
     - 0
     - Descriptors parsed, 32 bits, wrapping
   * - 0x0014
     - REQ_COUNT
     - RO
     - 0
     - Requests transferred on atq, 32 bits, wrapping
   * - 0x0018
     - HIT_COUNT
     - RO
     - 0
     - Keys that hit a valid entry, 32 bits, wrapping
   * - 0x001C
     - COMPL_COUNT
     - RO
     - 0
     - Completions that retired an entry, 32 bits, wrapping
   * - 0x0020
     - ERR_DOORBELL
     - RO
     - 0
     - [15:0] doorbells dropped, saturating
   * - 0x0024
     - ERR_DESCRIPTOR
     - RO
     - 0
     - [15:0] malformed descriptors, saturating
   * - 0x0028
     - ERR_BEAT
     - RO
     - 0
     - [15:0] beats dropped, saturating
   * - 0x002C
     - ERR_COMPL_FAILED
     - RO
     - 0
     - [15:0] completions with a nonzero status, saturating
   * - 0x0030
     - ERR_COMPL_UNEXPECTED
     - RO
     - 0
     - [15:0] completions for no outstanding request, saturating
   * - 0x0034
     - ERR_COMPL_CHECK
     - RO
     - 0
     - [15:0] completions with a wrong page check, saturating
   * - 0x0040
     - FAULT_INFO
     - RO
     - 0
     - [31] valid, [26:24] status, [20:16] tag, [15:8] page check,
       [7:0] merge count
   * - 0x0044
     - FAULT_PAGE_LO
     - RO
     - 0
     - Key page [31:0]
   * - 0x0048
     - FAULT_PAGE_HI
     - RO
     - 0
     - [31:20] function ID, [19:0] key page [51:32]
   * - 0x004C
     - FAULT_LAST
     - RO
     - 0
     - [29:24] last waiter ring, [11:0] last waiter index
   * - 0x0050
     - FAULT_WAITER_LO
     - RO
     - 0
     - Waiter word [31:0]
   * - 0x0054
     - FAULT_WAITER_HI
     - RO
     - 0
     - [13:0] waiter word [45:32]
   * - 0x1000 + 16 r
     - RING_BASE_LO
     - RW
     - undefined
     - [31:12] base [31:12], [11:0] read 0
   * - 0x1004 + 16 r
     - RING_BASE_HI
     - RW
     - undefined
     - Base [63:32]
   * - 0x1008 + 16 r
     - RING_CFG
     - RW
     - 0x0000_0004
     - [3:0] size log2, 4 to 12. [27:16] start index. [31] ENABLE, which
       reads 1 while the ring is enabled or its enable is pending.
   * - 0x100C + 16 r
     - RING_STATUS
     - RO
     - 0
     - [11:0] tail, [27:16] parse index, which keep their last values while
       the ring is disabled or its enable is pending (0 before the first
       enable after a core reset), [28] enable pending, [29] enabled

A read returns the register's value in one core_clk cycle between the arrival
of the frame's byte 7 and the departure of the reply's byte 1. A counter
includes an event at the ports by the second core_clk edge after its transfer,
and ERR_BEAT as given in `Checking returned beats`_.
A write to RING_CFG whose size log2 is outside 4 to 12 is answered
ADDRESS_ERROR and has no effect. This applies to every RING_CFG write,
including one that disables the ring.


Ring enable and disable
=======================

To start ring r, follow these steps:

1. Write RING_BASE_LO and RING_BASE_HI while the ring is disabled.
2. Write RING_CFG with the size, the start index and ENABLE = 1.
3. Read RING_STATUS until bit 29 (enabled) is 1.
4. Ring the doorbell.

A RING_CFG write with ENABLE = 1 to a disabled ring stores the size and the
start index (modulo the size) and makes the enable pending. The enable takes
effect in the first core_clk cycle in which none of the ring's beats is
outstanding and no fetch of the ring is in progress. A fetch is in progress
from its decision until dfq_valid first shows it, and the enable then waits
only for its beats. A beat stops being outstanding at the fourth core_clk edge
after its transfer, later by the cycles that it waits in the input register
and in the queue. Then the tail and the parse index become the start index,
the ring's shadow is emptied, and the lookahead index is set to the start
index before the ring is fetched. An enable stays pending for as long as any
beat of an earlier fetch of the ring has not returned.

A RING_CFG write with ENABLE = 0 disables the ring at once and cancels a
pending enable. The descriptors in the ring's shadow are discarded. A
descriptor that the scheduler has already granted is parsed normally and its
requests are sent. Beats of earlier fetches are dropped as they arrive, and
outstanding requests complete normally. A fetch that was decided before the
disable, or before CTRL.ENABLE = 0, is still offered on dfq, also when it
waits there for dfq_ready. At most two fetches wait for dfq_ready at once.

The disable takes effect at one core_clk edge between the arrival of the
write's last frame byte and the departure of its reply. The ring is disabled
from the cycle after that edge, so a doorbell of the ring that is transferred
at that edge or later is dropped. You can therefore find the edge at the ports
by ringing the ring's doorbell with its current tail at every edge of the
access. A beat of the ring that dsc accepts at that edge or later is dropped
and counted in ERR_BEAT. A beat accepted at one of the four edges before that
edge is stored, but the disable discards it before any of its descriptors can
be granted, so the beat is not counted and none of its descriptors is parsed.
The descriptors of a beat accepted earlier can be granted before the disable
and parsed. For a beat that waits in the queue, these bounds apply to its
transfer edge plus the cycles that it waits.

A write with ENABLE = 1 to an enabled ring has no effect and is answered OK.
The size and the start index, modulo the size, are stored only when the ring
is disabled or its enable is pending at the time of the write.

CTRL.ENABLE = 0 stops new fetches and grants on every ring without changing any
ring's state. Doorbells, beats and completions are still processed.


Resets
======

Each clock domain has its own reset pin. The pin asserts the domain's reset
at once and is released through a synchronizer. The reset ends at the second
rising edge of the domain's clock after the pin rises, or the third if the
pin rises within the setup and hold window of an edge. Each pin must stay
low for at least four ring_clk periods and at least eight core_clk periods,
alone or together with the other pin. At the functional clocks that is 20 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - What returns to its reset state
     - What keeps running
   * - core_rst_n alone
     - Every core_clk register. Rings are disabled, tails and indexes are 0,
       shadows and the in-flight table are empty, and every register except
       the ring bases returns to its reset value. The ring bases and the shadow contents in the
       memories are kept but become unused.
     - The register ring node, which forwards every frame
   * - ring_rst_n alone
     - The register ring node. Every byte inside the node is lost, and
       rro_valid is 0, and rro_sof and rro_data carry nothing, until bytes
       that arrive after the reset leave the node.
       rri_valid is ignored during the reset.
     - The core, with all its traffic
   * - Both
     - Both of the above. They may be released in any order.
     -

After a reset ends, a transfer or frame that arrives in the first cycle is
handled normally.

A register access that starts while the core is in reset is answered
CORE_RESET and has no effect. An access during which the core reset asserts
is answered CORE_RESET and may or may not have taken effect. If the core had
already answered it, it can instead be answered OK. The node sees the core's reset state through a
synchronizer. Therefore an access that starts within three ring_clk cycles
after the core reset ends can still be answered CORE_RESET, and then it has no
effect. No access is ever
executed twice.

A ring reset alone abandons the access in progress. It may or may not take
effect in the core, and no reply is sent for it.

With test_mode = 1 the reset synchronizers are bypassed, and each reset pin
acts directly on its domain.


Test ports
==========

In function, scan_en and test_mode are 0. In scan shift both are 1, the
tester drives core_clk and ring_clk at 100 MHz in phase, and the eight scan
chains shift from scan_in[i] to scan_out[i]. The chains exist only in the
netlist. In the RTL, scan_in is unused and scan_out is 0.


Ordering and hazards
====================

This table gives the outcome wherever two requests can meet on one address or
resource in the same cycle or within a short window. Where it says that the
order is free, a testbench must accept every outcome listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Doorbell and a grant or fetch of the same ring
     - The new tail takes effect at the end of the cycle after the
       doorbell's transfer. A grant or fetch in that cycle uses the old tail.
   * - Doorbell and the enable of its ring
     - The doorbell is dropped and counted if its tail would be updated in a
       cycle in which the ring is disabled or pending, which includes the
       cycle in which the enable takes effect.
   * - Two fetches of one ring
     - They never overlap. A ring is not fetched again until its previous
       fetch is no longer in progress, and that fetch has advanced the
       lookahead index.
   * - Fetch and a write of the ring's base
     - A fetch uses the base from before or after the write, and the order
       is free. A fetch never changes the base. A fetch between writes of
       RING_BASE_LO and RING_BASE_HI uses one old half and one new.
   * - Fetch and the ring's enable
     - The enable waits until no fetch of the ring is in progress. The first
       fetch after the enable starts at the start index.
   * - Enable and outstanding beats
     - The enable waits until every beat of the ring's earlier fetches has
       returned and been dropped.
   * - Beat landing and a disable
     - A beat is dropped if its ring is disabled or pending in the cycle in
       which the block decides whether to store it, even if it was accepted
       while the ring was enabled. `Ring enable and disable`_ gives the
       edges.
   * - Beat and a descriptor read on one memory bank pair
     - The read goes first and the beat waits. A descriptor becomes
       available to the parser only after its beat is stored. Only the
       timing changes.
   * - Key that hits an entry whose completion is accepted in the same cycle
     - The key counts as a hit and makes no request. The entry retires in
       that cycle, and the hit's update of last waiter and merge count is
       lost. At the ports, a descriptor whose page completes at about the
       time it is matched makes a new request or not, and the order is free.
   * - Key that hits the entry allocated in the previous cycle
     - A hit. The entry ends with the hitting descriptor as its last waiter
       and a merge count of 1.
   * - Consecutive hits on one entry
     - Each hit updates the last waiter and adds one to the merge count.
   * - Both keys of a split descriptor hit
     - HIT_COUNT grows by two.
   * - Completion and allocation in one cycle
     - The retiring entry is free for that cycle's allocation, so it can be
       allocated again at once if it is the lowest-numbered free entry.
   * - Completion for an idle entry, the previous cycle's allocation, or a tag
       not below INFLIGHT_ENTRIES
     - Counted in ERR_COMPL_UNEXPECTED. Nothing else changes.
   * - Completion whose page check is wrong
     - The entry retires and the completion is counted in ERR_COMPL_CHECK
       and recorded in the fault log if it is empty.
   * - Fault and CTRL.CLEAR_FAULT in one cycle
     - The new fault is captured. At the ports the cycle cannot be seen, so
       the log is left empty or holds a fault that arrives during the write,
       and the order is free. The error counter counts the fault either way.
   * - Counter event and CTRL.CLEAR_COUNTERS in one cycle
     - The event is lost. At the ports, events before the write's frame
       starts are cleared, events after its reply leaves are counted, and
       for events in between the order is free.
   * - Register read and a change of the same value
     - The read returns the value from one cycle during the access, and the
       order is free.
   * - Two frames for this node closer than the minimum spacing
     - The second is answered BUSY or executed, as described in
       `Register ring`_.
   * - Access in the first cycle after a reset
     - Handled normally, as described in `Resets`_.
