Design review
=============

The plan was reviewed before any design work, from the requirements and the plan alone. Each finding below was shown with a concrete failing case. The tables give that case, its severity, the fix now in the specification or the reason for none, and the test or run that covers it. Bench runs are named by test and phase, and flow runs by their identifiers in the run table. A check that was never run is named as such.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - One function misses on eight PASIDs, which take all eight miss slots, and a miss on a ninth PASID parks without a slot. Repeats of the first eight PASIDs join their slots behind the slotless entry in the function's order. Once the first eight entries leave, every slot still has a waiter behind the slotless head, so no slot frees, the queue fills and ``in_ready`` stays low.
     - high
     - A miss takes or joins a slot only when every earlier parked entry of its function holds one. Otherwise it parks without a slot and is looked up again when it heads its function's order. A freed slot is reserved for the oldest slotless head.
     - ``test=misses`` phases "R1, one function, nine PASIDs from cold, reads and posted writes, every port", "R1, posted writes only, nine PASIDs from cold, strict order" and "R1, a miss never joins its key's slot behind a slotless entry of its function", each of which must drain. Pipeline model, drain check with more keys than slots.
   * - R2
     - A posted write parks on a slot behind an older miss of its function, and its key's fill arrives and waits in the slot. Software revokes the key and invalidates it. The invalidation completes at once, then the older miss fills and the write leaves with the revoked policy. Holding completion until the slot drains instead deadlocks, because the fills behind the invalidation cannot pass it. A header that hit just before the invalidation can also sit in P3 to P5 behind a low ``out_ready`` and leave after completion.
     - high
     - A matching invalidation marks the slot, which discards its fill, held or still to come, and sends its miss again once the old fill has returned. The partition asserts ``inv_ready`` only when the invalidation has acted at P2 and the headers ahead of it that do not park have left. The top's ``inv_ready`` marks completion of every part.
     - ``test=fills`` phases "R2, invalidation of a key whose fill is held in its slot", "R2, invalidation of a key with its walk in flight", "R2, invalidation of a key with hits held behind out_ready low", "R2, an invalidation waits for a replayed header held at the north port" and "R2, a fill with the old entry and the invalidation of its key back to back, with a read parked on the key". Messages model, no header leaves with a revoked policy.
   * - R3
     - A fill learns its way at P2 and must write that way's tag while the next header's read is sampled on the same one-port macro, so either the write is lost or the header reads a half-written set. The 64x256 policy macro has no write mask, so a fill of one way is a read and a write of the whole row, which meets the next header's read.
     - high
     - A fill takes two pipeline slots. It picks its way at P1 and writes that way's tag in its own access, reads the other ways to clear a duplicate of its key, reads the policy row at P2 and writes it back merged at P3. Second-level installs and clears are likewise two tag cycles, and a function sweep takes 512.
     - ``test=fills`` phases "R3, fills followed back to back by headers of the same set, the fill's key and the victim's", "R3, throughput with fills in the window, eight walks of one port released together, port by port" and "R3, throughput with fills in the window, a lighter mix of misses with random walk times". In the last two, each port must accept 1,000 - 3F headers in a window of 1,000 cycles in which F of its misses are filled, and each missed key must be walked once. Pipeline model, one policy macro access a cycle.
   * - R4
     - Posted write W0 of a function misses, and W1 and W2 hit but park for order, so the count is 3. W0's replay still sees a non-zero count and parks again, and the function never drains. If replays skip the test instead, W1's replay can miss again after an eviction or invalidation while W2's replay hits and overtakes it.
     - high
     - A replay that heads its function's order skips the count test. An entry keeps its place until its replay passes P3, and the count drops only then. A replay that parks again keeps the head, and every younger replay of its function in P1 to P3 parks again in order.
     - ``test=order`` phases "R4, W0 misses, W1 and W2 park for order, W1's key invalidated between the replays", "R4, W1's key evicted by other traffic between the replays", "R4 repeated, parked hits of one function with some of their keys invalidated before the replays", "R4, a replayed posted write of a cold key skips its own count" and "R4, a replay that follows an older entry of its function parks again when that entry misses again". Pipeline model, order check.
   * - R5
     - The top offers a fill of key K and then an invalidation of K in consecutive cycles. With a one-slot fill, the invalidation reads the tags before the fill's write and the valid flops before the fill sets them, finds nothing, and K stays valid after completion.
     - high
     - The two-slot fill of R3, with its tag write presented at P1, so that the next operation reads the tags after the write.
     - ``test=fills`` phases "R5, fill and invalidation of one key back to back, then a header that must miss" and "R5 with a backlog, an invalidation right behind eight queued fills".
   * - R6
     - Walk 2 has read ID 2 outstanding when the core reset alone is asserted. After the reset a new walk reads with ID 2, the old beat arrives first and is taken as the new walk's directory entry, and a wrong policy is installed in both caches.
     - high
     - The AXI4 interface has the one reset ``core_rst_n`` at both ends, so the memory side drops reads outstanding at a core reset. The walker drops an R beat whose ID has no walk. The testbench's memory model resets with ``core_rst_n``.
     - ``test=resets`` phase "R6, core reset alone in mid-traffic with walks outstanding", with an access in the first cycle after the reset whose fill must be right, phase "read data with no walk waiting is taken and dropped", and phase "R6, core reset pulses shorter than the reset tree just after a directory read returns or with a read address waiting on arready, then new walks on every read ID". Phases "R6, core reset pulses at four phases of core_clk and six widths while every root port streams hits" and "R6, core reset pulses at four phases of core_clk and widths of 0.2 to 12 cycles as a global invalidation completes" meet a reset with traffic on every root port and with an invalidation about to complete. Every run checks that ``axi_arvalid``, ``axi_rready`` and every transfer on the root ports and the invalidation port are absent from the fall of ``core_rst_n`` until the core domain has left reset.
   * - R7
     - An outline of 66 x 165 um gives 10,890 um2. The macros take 2,316 um2 and 5,200 scan flops 1,900 um2, which leaves 0.077 um2 a cell for the other 18,800 cells before hold buffers and the growth from scan netlist to routing, so utilization lands at 55 to 59%.
     - high
     - The partition starts at 70 x 176 um, and its outline is fixed from trial synthesis with scan flops in and 15% growth, before the top floorplan is drawn.
     - Trial synthesis at 4, 3 and 2 ways (runs port-syn-4, port-syn-3 and port-6), with cells, area and the outline derivation, in the run record "pfu_port trial synthesis and placement", sections "Trial synthesis" and "Outline". Placed utilization from the floorplan check, which CI runs on the placed partition of every landing (49.7% on runs port-6 and port-9). Sign-off's utilization goal on the routed partition, 51.66% on run port-19.
   * - R8
     - Under ``u_port2`` a 15 um band carries the east-edge buses of ``u_port2`` and ``u_port3`` (422 wires) and the clock trunk. M4 and M6 give 546 tracks, 516 between straps and 387 routable, an overflow of about 11%.
     - high
     - A band of about 22 um, sized for 75% of the M4 and M6 tracks left between straps (568 routable tracks).
     - Global route of the first top floorplan, runs top-1 to top-3, in the run record "pfu_top floorplan, power grid, placement and global route", sections "South band" and "Global route": a 21.888 um band, no overflow on any layer, 126 nets on M4 and 77 on M6 under ``u_port2`` against 456 and 342 tracks, and run top-3's congestion map. Global routing ended without overflow on every later top run that read it, the release run top-23 among them.
   * - R9
     - The size check passes up to 1.5 times the locked cell figure, and that figure is twice the estimate, so a partition of 72,000 cells would pass.
     - medium
     - No change. The locked figure is a ceiling at twice each level's estimate, because synthesis settings alone move the count by half. The size is held by the trial synthesis count, by setting ``CONTEXT_WAYS`` within 2 to 4 to come nearest 24,000 cells a partition, and by the outline added to the limits at RTL freeze. Utilization is measured by the project's floorplan check, since the sign-off figure counts the bounding box.
     - The trial synthesis count (27,537 logic cells at two ways, run record "pfu_port trial synthesis and placement", section "Trial synthesis") and the floorplan check in CI, as for R7. Sign-off's die-area goal, 14,699.5 um2 against 14,700 um2 on run port-19.

Second review
-------------

A second reading of the plan found five more faults. Their fixes are rules of the specification now.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - S1, stale entries after a function-wide invalidation
     - A function invalidation sweeps the second-level cache for 512 cycles. A walk for a key of that function, which read memory before the invalidation, returns during the sweep and installs its entry in a set that the sweep has passed. A miss granted during the sweep can also hit a set not yet swept, and its fill reaches the partition after the partition has cleared the function. Either way a revoked entry is still cached after completion.
     - high
     - The top first marks every matching walk, whose fill is then delivered with ``fill_install`` low and installed in neither cache. It then clears the second-level cache while the miss arbiter grants no new miss into it. Only then does it send the invalidation to the partitions, queued behind every earlier fill for them, and it asserts ``inv_ready`` when every part has completed.
     - ``test=fills`` phase "S1, function invalidation while a walk of that function holds the old entry" and phase "S1, misses of a function while the second-level cache sweeps it".
   * - S2, south-port ready one header short
     - ``in_ready`` is registered but counts only the headers in P0 to P3 against the free queue entries. With exactly four entries free, ready is high, a fifth header is accepted in the cycle that the four are counted, all five miss, and the fifth finds no entry.
     - high
     - ``in_ready`` is registered and asserted only when the free entries cover every header in P0 to P3, the one that may be accepted in the current cycle, and one more for the cycle of registering. An RTL assertion checks that every header that parks finds an entry.
     - ``test=queue`` phases "S2, full queue, every parked header a posted write of a function with a parked write" and "S2, one cold key at full rate until in_ready falls, every accepted header parks". RTL assertion that every header that parks finds a free entry.
   * - S3, slotless misses blocking hits
     - With all eight slots held by slow walks, a miss that parked without a slot heads its function's order and is therefore eligible at once. It replays, misses and parks again, over and over, and each replay takes P1 ahead of the south port, so hits of other PASIDs stall.
     - high
     - An entry parked only for order is eligible when it heads its function's order. An entry that missed and parked without a slot is eligible only when a slot is free and reserved for it, and a freed slot is reserved for the oldest such head before any new miss may take it. Later requests with other PASIDs pass at full rate.
     - ``test=misses`` phase "S3, slotless heads of other functions wait while every slot is busy and other PASIDs hit at full rate", which measures one header a cycle for other PASIDs. ``test=order`` phase "S3, a freed slot goes to a head that misses again, not to a slotless read behind older ones".
   * - S4, invalidation and parked miss waiting for each other
     - A read parks on a slot whose fill the top has queued behind an invalidation. The partition holds ``inv_ready`` until every header looked up before the invalidation has left, the read waits for the fill, and the top cannot offer the fill before the invalidation completes.
     - high
     - The partition asserts ``inv_ready`` once the invalidation has acted at P2 and every header ahead of it that does not park has left the north port. Parked headers are covered by their slot discarding its fill or by their new lookup on replay, so the partition never waits for a parked header.
     - ``test=fills`` phase "S4, invalidations while a read is parked waiting for its fill".
   * - S5, management reset during a register access
     - The core side has taken a write but not yet acknowledged it when the management side is reset. The requester raises a new read straight after the reset, and the acknowledge of the old write, still on its way, is taken as the read's acknowledge with the wrong data.
     - high
     - The core side captures every request in ``core_clk`` registers before acting on it and completes it even if the management side is reset. After its reset the management side takes no new access until the core side reports idle, through a synchroniser that resets to "busy". A core reset alone performs an uncompleted access again once the core side leaves reset, because the request is still raised.
     - ``test=resets`` phases "S5, core reset alone during a register read", "S5, management reset alone during a register write to a peer window", "S5, management reset alone while reg_ack is high, then a read of another register" and "S5, management reset alone during a read, then a read of another register".

Review of the port budgets
--------------------------

The partition's budget sheet (``doc/integration.rst``, "Partition budgets") changes the architecture at the boundary between the levels, so it was reviewed before the runs that use it, from the requirements, the specification and the first flat run's table and worst paths alone. The review found the faults below. Where a fix is to be shown by the next flat run, the covering run is the flat timing of runs port-11 and top-13.

.. list-table::
   :header-rows: 1
   :widths: 5 38 7 30 20

   * - case
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - B1, out_ready budget and the flat reference
     - The flat run times the top's ports from the mean arrival of every register in the flat design, a register of ``u_port1`` at 443.1 ps at SS, while ``u_port0``'s registers sit at 391.9 ps. The outside part of ``out_ready`` then reads 634.7 ps for ``u_port0`` (605.3 for ``u_port1``) against the new 560 ps, which would still miss by 74.7 ps.
     - high
     - The offset comes from the trunk, which was balanced against views without wires. With the trunk balanced against the partition's mean register arrival, the top's registers and each partition's registers arrive together within the residual of the balance, so the flat reference and each partition's own mean coincide. ``out_ready`` reaches the north port's registers only as the select of prepared next states.
     - Flat timing of port-11 and top-13, ``out_*`` input, every instance, at SS. ``make top-clock-report`` for the residual.
   * - B2, registered ready signals and their handshakes
     - A plain register of ``fill_ready`` reads high in the cycle after a fill is taken, so a second fill would be offered and lost, and when ready rises a fill would go twice. A registered ``miss_valid`` pairs with the next miss's fields, and ``inv_ready`` can lose or repeat an invalidation.
     - high
     - The registers come with rules that keep each handshake exact: a fill is offered only while the registered ``fill_ready`` is high and never in the cycle after another, which the partition's own ``fill_ready`` rule makes safe (the proof is in the specification); the miss arbiter's entry loads on its registered ``miss_ready``, when it is always empty; the fill queue completes an invalidation a cycle after the partition's ``inv_ready``. Fills go at most one every three cycles a partition, and the interface manual gives every cycle that moved.
     - Top assertions for each rule, each seen to fail on a broken copy; ``test=fills``, ``test=misses`` and the whole bench (16 of 16 runs).
   * - B3, scan_out in the functional mode
     - ``u_port2``'s ``scan_out[6]`` and ``scan_out[7]`` miss by 23.9 and 20.4 ps at SS in the flat run, and the sheet keeps their budget without a fix.
     - high
     - Both the launching register and the flat reference are partition registers, so the miss is the spread between partitions' clocks plus 192 ps of unbuffered wire along the north margin. The north strip now holds the port buffers for these wires. If the next flat run still shows a miss, the functional mode gets a setup exception on ``scan_out`` with the reason that chain outputs are sampled only in shift.
     - Flat timing of port-11 and top-13, ``scan_*`` output.
   * - B4, room for the out_ready logic
     - With 560 ps outside, 385.5 ps is left inside at SS, and the old structure took 403 to 439 ps in the partition.
     - medium
     - The north port's registers take ``out_ready`` as a select only. Synthesis gives 3 to 5 cells after the pin, against 9 before.
     - Sign-off of port-11, setup at SS; flat timing of port-11 and top-13.
   * - B5, configuration inputs of u_port3
     - ``cfg_wdata[13]`` spends 623.6 ps in the top on its way to ``u_port3`` (a hold buffer and five repeaters over the column's north end, the band and the channel). With the trunk balanced it keeps about 10 to 23 ps.
     - medium
     - No RTL change yet. The top's repair after the tree and after global route sees the path, and the budget stays at 550 ps. If the next flat run leaves it under 10 ps, the configuration channel gets a register at the column's south end, where ``cfg_ack`` absorbs the cycle.
     - Flat timing of port-11 and top-13, east inputs of ``u_port3``.
   * - B6, the -20 ps hold minimum
     - The FF offsets of 55.7 to 78.0 ps in the flat run are between partitions, not between the top and a partition, and the four clock pins spread 33.1 ps from the earliest to the latest arrival at FF. Not every input's margin is shown to cover its instance.
     - medium
     - The -20 ps minimum is what the partition repairs on its own side. The top repairs the rest in its south strip against its own timing with the corrected views. The next flat run gives each group's hold slack per instance at FF.
     - Flat timing of port-11 and top-13, every input group at FF.
   * - B7, output checks in the flat run
     - The flat run times outputs to the top's ports against the reference register's late arrival for setup and its early arrival for hold, which is optimistic by up to 59.6 ps at SS and 35.0 ps at FF while the partitions' clocks stand apart.
     - medium
     - This is how the constraints' reference pin is defined at both levels and in sign-off, so the flat run keeps it. Once the trunk is balanced the reference register's arrival and each partition's registers agree within the balance's residual, which the clock report gives.
     - ``make top-clock-report`` on top-13 at both corners.
   * - B8, slew at the first scan flop
     - ``u_replay.entry_function[50]/SI`` sees 329.6 ps of slew at SS from one unbuffered 30.8 fF net, against Liberty's 320 ps, and its setup time grows to 52.3 ps.
     - medium
     - The repair on the routed database now reads each corner's parasitics as sign-off does, and repairs slew with a 20 ps margin.
     - Sign-off of port-11, electrical.
   * - B9, the top's own ports after the trunk moves
     - The column's clock moves about 100 ps later at SS, and the sheet does not say what that does to the top's own port paths.
     - medium
     - The top's port budgets count from the mean arrival at its own registers, which moves with the column, so the top's port paths keep their budgets. The sign-off of the top times them.
     - Sign-off of top-13, slack.
   * - B10, figures of the sheet
     - The worst east output was given as ``u_port0`` at -194.9 ps (``u_port3`` is -195.3), and the east-input row gave ``u_port1``'s and ``u_port2``'s figures for ``u_port3``.
     - low
     - Corrected in the sheet.
     - None needed.

The covering runs gave the following. B1: ``out_ready`` meets its budget at every instance, +7.0 to +17.6 ps at SS in the flat run. B2: the bench passes all twelve runs with the new assertions. B3: ``scan_out`` meets its budget, +16.3 ps at ``u_port2``, with no exception. B4: the partition's own sign-off misses by 2.5 ps at four ``out_hdr`` registers, which stand on a leaf 35 ps ahead of the mean arrival. B5: the east-edge inputs of ``u_port3`` miss by 87.7 ps and those of ``u_port0`` by 13.6 ps in the flat run; this finding stands open (``runs/flat_timing.rst``). B6: hold holds at every port of every instance at FF, by at least 1.0 ps. B7: the clock report puts the top's facing registers 12.3 ps early to 1.6 ps late against each partition's registers. B8: no pin of the partition exceeds Liberty's slew. B9: in the top's own sign-off its outputs meet their budgets and its setup misses lie on internal and partition-boundary paths, but two invalidation inputs miss hold by 2.4 ps at FF.
