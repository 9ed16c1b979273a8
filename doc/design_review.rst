============================
Hyderabad-TPE design review
============================

The plan was reviewed against the requirements before design work, and again when the design changed, by working concrete cases through it.
Each row gives a failing case that was found, its severity, the fix that the specification now carries, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One ring posts 4,096-byte buffers at 0x800 + k x 0x1000, so each
       descriptor's key A hits the entry that the previous key B allocated
       and its key B misses. Each descriptor then needs two writes to the
       waiter macro's single write port, which halves the rate.
     - high
     - A hit never writes the waiter macro. Last waiter and merge count are
       flops beside each key, and the macro is written once, at allocation.
     - test=split
   * - R2
     - With INFLIGHT_ENTRIES set to 24, a workload at a fixed 31-cycle round
       trip gives 750 requests per 1,000 cycles, although full rate is owed
       only for a round trip under the entry count.
     - high
     - The workload runs at a round trip of INFLIGHT_ENTRIES − 1.
     - test=workload
   * - R3
     - With toggle signalling, a core reset alone after a completed write of
       RING_CFG clears the core's toggle, and the core then executes the held
       request again, enabling the ring on a stale base.
     - high
     - Four-phase level handshake whose idle state is both sides' reset
       state. A side leaving reset ignores a high level until it has seen it
       low, and the ring node answers CORE_RESET across a core reset.
     - test=reset_core, test=reset_ring, test=reset_min
   * - R4
     - A one-bit fetch epoch aliases when a ring is disabled and enabled
       twice within one DMA latency, so old beats fill the new ring's slots.
     - high
     - Each ring counts its outstanding beats, beats of a disabled ring are
       dropped, and an enable waits until the count is zero.
     - test=enable
   * - R5
     - From an empty table, two back-to-back misses are both given entry 0,
       because the first allocation is written only at the end of the next
       cycle. Two requests leave with tag 0.
     - high
     - The pending allocation is masked out of the free-entry select.
     - test=random (seeds 1 to 3), which checks that no two outstanding
       requests share a tag
   * - R6
     - Nothing set the lookahead index at enable, so the first fetch started
       at whatever the unreset ring macro held and skipped descriptors.
     - high
     - Enabling a ring writes its start index into the lookahead field, and
       the ring is not fetched until that write lands.
     - test=enable, from random macro contents
   * - R7
     - The kit's bank model ORs each write into the old row, so a reused
       slot reads back a mixture of two descriptors and the wrong page is
       requested.
     - high
     - The project's own models of all three macro types are used in every
       simulation.
     - test=workload, which reuses every slot many times
   * - R8
     - A registered atq_ready or dfq_ready either presents a transferred
       request again in the next cycle or halves the rate.
     - high
     - Two-entry output buffers whose head enable alone takes the port's
       ready. The registered occupancy throttles the pipeline.
     - test=random (seeds 1 to 3), test=workload
   * - R9
     - When the key register holds for a double miss, the bank output of the
       descriptor two behind has nowhere to go and is lost.
     - medium
     - Two-entry skid buffer after the bank multiplexer, with the grant
       throttled by its credit, and every hold applied from a register.
     - test=random (seeds 1 to 3)
   * - R10
     - With synchronously reset ready registers, a doorbell is accepted at
       the edge at which core_rst_n clears the doorbell register.
     - medium
     - Each ready and valid output is gated by the synchronized reset, which
       asserts with the pin.
     - test=reset_core, test=reset_ring
   * - R11
     - A buffer at 0xFFFF_FFFF_FFFF_F800 of length 0x1000 gives key B in the
       next function ID.
     - medium
     - The increment covers the page only, and a buffer that wraps the
       64-bit address space is malformed.
     - test=errors
   * - R12
     - Hold buffers on the macro inputs and scan flops add more instances
       than the whole range of INFLIGHT_ENTRIES, so a setting chosen from
       synthesis alone misses 50,000.
     - medium
     - The count is taken from a trial placement with tree and hold buffers,
       and the core is sized after the setting is fixed.
     - the trial placement record
   * - R13
     - With the bank taken from the index alone, every ring in step reads
       the same bank pair for a whole round-robin pass, and beats for that
       pair never land.
     - high
     - Bank {index[1] xor ring[0], index[0]}, so consecutive grants
       alternate between the pairs.
     - test=workload
   * - R14
     - A beat queued for a disabled ring lands after the ring's count has
       reached zero and marks a slot of the re-enabled ring valid.
     - high
     - Beats are counted until landed or dropped, the drop is decided at
       landing, and an enable waits for zero and clears the slot valid bits.
     - test=enable
   * - R15
     - With the grant's update a cycle late, a ring's ready bits loaded from
       its flops instead of its next state let a ring granted slot P in
       cycle 0 be granted again in cycle 2 for slot P + 1, which never
       landed.
     - medium
     - Both ready bits are loaded from the ring's state after that cycle's
       update and landed beats, and the one-hot grant register selects
       between them.
     - test=latency (grant spacing of 1, 2 and 3 cycles with one or two
       slots valid)
   * - R16
     - A disable in the cycle of a grant lets the late update lower the
       ring's ahead count below zero, and the ring, enabled again, is never
       fetched.
     - medium
     - Activation sets the ahead count to zero, ahead of any update.
     - test=enable (disable at offsets from one cycle before to two cycles
       after a grant, then enable and fetch)
   * - R17
     - The scan table and the chain lengths still gave the flop counts from
       before the update stage and the fifth buffer entry.
     - low
     - The table counts the one-hot grant register, the second ready bit
       and five buffer entries.
     - the scan report of run grant16
   * - R18
     - A ring is disabled while its beats arrive. The specification gave no
       bound on which of them ERR_BEAT counts, so a beat accepted a few
       edges before the disable took effect could be stored, never parsed
       and never counted, and no test could tell a late drop decision.
     - low
     - The specification gives the edge at which a disable takes effect and
       the four edges before it whose beats are discarded without a count.
       Every beat accepted from that edge on is counted.
     - test=enable (beats at every offset from five edges before the
       disable to the disable), and ``make err-beat-rejects``
   * - R19
     - Beat check at dfa5a51, first form. A pair that one fetch asks for whole,
       returned as two half beats, counts the ring's outstanding beats down
       twice. A later beat that passes then meets a count of 0 and is not
       written, while its window bits are set, so stale rows are parsed.
     - high
     - The bank write needs only a passed beat and an enabled ring, and the
       window takes only stored beats. The count stays in beats, and the
       specification states that such a split can let a later enable take
       effect early.
     - with the beat check's patches: test=errors (pairs returned in two beats,
       then the next pair)
   * - R20
     - Beat check at dfa5a51, first form. A beat with dsc_keep = 2'b00 passes
       the check, because every marked half is outstanding, so it is neither
       counted in ERR_BEAT nor kept from counting the ring down.
     - high
     - A beat passes only when dsc_keep marks at least one half.
     - with the beat check's patches: test=errors (dsc_keep = 2'b00 before and
       after the real beat)
   * - R21
     - Beat check at dfa5a51. One beat with both halves of a pair that two
       fetches share passes and counts down one beat of the two, so the ring's
       enable after a later disable stays pending until a core reset.
     - medium
     - None in the RTL: counting descriptors would change every ring's
       count logic, which the ECO would copy for all 64 rings. The engine
       must not merge such beats, and the specification states the effect.
     - with the beat check's patches: not tested, listed as open
   * - R22
     - Beat check at dfa5a51, first form. The check cycle ran from the beat's
       ring through the 64-way select of 38 bits and a 12-bit sum to the queue
       entries. A trial synthesis and placement put it as deep as the landing
       window path, which binds the frozen design at +10.2 ps.
     - high
     - The check cycle decides only the slot's place in the window. The
       queue entry saves parse[11:4], the size and a carry for each half,
       and the whole index is compared when the beat reaches the head.
     - with the beat check's patches: the ECO's timing at SS in its run record
   * - R23
     - Beat check at dfa5a51, first form. A beat for a ring that was never
       enabled reads that ring's unreset window and count ahead, and in a four-
       state simulation the ring's count of outstanding beats turns unknown.
     - low
     - A beat for a disabled ring returns a beat only when the ring's count
       is above 0, which the reset sets.
     - with the beat check's patches: ``make xcheck-fix`` (a beat for a ring
       that was never enabled, in the first cycles after reset)
   * - R24
     - Beat check at dfa5a51. The size of the change and whether a bound
       applies were not stated.
     - low
     - The run record of the ECO gives the cells added, removed and
       resized. No bound applies to a functional ECO.
     - with the beat check's patches: check-fix in the ECO's run record
   * - R25
     - Beat check at dfa5a51. The kit update's sign-off configuration compares
       with the frozen synthesis and lists dsc_tag[10:3] as unread, which is
       wrong for the new function.
     - low
     - The beat check's configuration took the patched RTL's synthesis as
       its reference and listed no unread input. Release 1.1, which leaves
       the beat check out, lists dsc_tag[10:3] as release 1.0 does.
     - with the beat check's patches: sign-off of release 1.1
   * - R26
     - Beat check at dfa5a51. The specification left open from which edge a
       fetch's descriptors are outstanding, whether half beats of a whole pair
       and merged beats are legal and how they count, whether the enable waits
       for beats or descriptors, the second-copy row's exception after a ring
       wraps, the outcome of a wrong p[10:3] for a disabled ring, and the waits
       in the queue.
     - low
     - The specification gives the first edge at which dfq_valid is 1 with
       the request, counts beats, states the effect of split and merged
       beats, names the exception, leaves the disabled ring's outcome free,
       and lists every wait.
     - with the beat check's patches: test=errors (beats ahead of their fetch,
       split pairs, copies at the next edge and later), test=enable (beats
       while disabled and pending)
   * - R27
     - Release 1.1, first form, and release 1.0. All 64 rings are enabled
       while CTRL.ENABLE is 0, CTRL.ENABLE is set, and ring 5 is rung with
       tail 3. Each enable wrote its start index by a pass of its own through
       the fetch pipeline, one every fourth cycle and none while CTRL.ENABLE
       was 0, so ring 5's fetch left 204 cycles after its doorbell.
     - medium
     - Release 1.1 forms the lookahead index as the parse index plus the
       count ahead, so an enable makes no pass through the fetch pipeline.
       This replaces R6's start index write. Release 1.0 keeps the delay.
     - test=latency (all rings enabled while CTRL.ENABLE is 0, then half of
       them again in a second such period, each fetch within 24 cycles)
   * - R28
     - Release 1.1, first form, and release 1.0. Rings 2, 4, 6 and 9 wait
       for dfq_ready with work posted, and ring 5 is enabled and rung. The
       start index pass took ring 5's round-robin turn and cleared its
       readiness, so the fetches left in the order 2, 4, 6, 9, 5.
     - medium
     - As R27.
     - test=enable (the round-robin order after the first two fetches)
   * - R29
     - Release 1.1 with the beat check. The ECO's new cells stand in the
       free space between the held start cells. The global route removed
       its overflow in the west column by detours of four to six times the
       nets' length, each net with a pin on a new cell, and setup missed by
       950.9 ps estimated from the global route after repair (trial fixt4)
       and by 1,625.6 ps routed (run fix28). Reasoned from those nets, not
       measured per track: the beat check's selection of 37 bits of each of
       the 64 rings' state gathers wires from the rings' registers there.
     - high
     - Release 1.1 carries the enable mend alone, which the defect of R27
       and R28 needs. The beat check is not in any release; its patches
       stay in eco/beat and run at dfa5a51. Rows R19 to R26 belong to it.
     - the release 1.1 ECO's run record (timing at global route and after
       the detailed route)

