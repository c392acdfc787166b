Verification
============

The design is verified at the top level by one self-checking testbench, ``tb/pfu_top_tb.sv``, written from the interface manual. It drives the four root ports, an AXI4 memory model (``tb/pfu_walk_memory.sv``), the register port and the invalidation port, and it never looks inside the design. The partition is tested where it stands, through the four instances. Every SRAM is simulated by the behavioural model of its own name in ``tb/macros/``.

Checks
------

Every outbound header is compared bit for bit with the result that the interface manual gives for it. A 32-bit serial number in header bits 131:100 ties each outbound header to its inbound one, so a lost, duplicated or altered header fails at once. The bench also checks the ordering rules, the completion rule of invalidations (after completion only the current table entry is accepted for every covered key), the AXI4 fields and read counts where the rules fix them, every register read, and that no port accepts a transfer during either reset. The root ports and the invalidation port are checked at every rising edge of ``core_clk`` from the fall of ``core_rst_n`` to the fifth edge after its rise, when the core domain leaves reset, and only the headers taken before the fall may be lost. Every run has a watchdog.

The second-level cache's compare stage reads its set's four valid bits from a register that the issue stage loads with the value that the set's valid flops take at the same edge. An RTL assertion checks, in every cycle after reset in which the compare stage holds an operation, that the register equals the flops of the compare stage's set, and every run of the bench evaluates it. With the drop of a replaced or cleared way left out of the register's load, ``signoff run signoff/pfu_top.toml --only bench`` failed on this assertion in the ``fills`` run, so the bench reaches the case. A first form without the condition on an operation failed the four-state simulation's netlist run (``make xcheck``), where the compare stage's set, which has no reset, is unknown after reset.

Runs
----

The runs are selected by ``+test=NAME``. All twelve together took about 14 s of simulation before the context-set phase of ``fills`` was added, and take about 10% more with it.

============ ===============================================================================
run          contents
============ ===============================================================================
workload     warm contexts, then back-to-back hits on all four ports with the north ports
             ready; prints ``headers_per_kcycle`` and ``hit_latency_cycles``; many keys
             filled and hit at the hit latency
misses       R1 on every port, slotless heads while every slot is busy (S3), a read parked
             for order that misses again on its replay with every slot busy (S3), a freed
             slot reserved for the waiting head before a new miss, for each slot (S3)
order        R4 with an invalidation and with an eviction between the replays, a freed slot
             going to a head that misses again (S3), a read parked behind a held write
             that must not replay while hits pass, posted writes on every function
queue        a full queue of parked posted writes (S2), one cold key at full rate until
             ``in_ready`` falls, busy slots with north backpressure
fills        R2, R3, R5, a function invalidation while a walk holds the old entry (S1),
             misses during a second-level sweep (S1), invalidations while a read is parked
             waiting for its fill (S4), invalidation kinds none and global, every way of 16
             second-level sets evicted with a lookup of the evicted key one cycle behind,
             the south-port count of each port with fills inside a window of 1,000 cycles
             (R3), which prints ``headers_per_kcycle`` and fills for each port, and five
             keys in each context set of port 0 invalidated and looked up again
faults       every walk fault and AXI error response, functions above 31, reserved kinds,
             permissions, blocked policy and the eight peer windows
registers    every core register, the directory-pointer table, unmapped addresses, the
             partition registers and the windows through the top
resets       R6, stray read data, each single-domain reset during a register access (S5),
             a management reset during a pointer read that 32 walks hold up, core reset
             pulses of 0.2 to 12 cycles at four phases of ``core_clk`` while every root port
             streams headers and while a global invalidation completes
random       mixed traffic with invalidations, memory changes, faults and mid-run resets of
             each domain, with seeds 1 to 4
============ ===============================================================================

R1 to R9 are the findings of the first review and S1 to S5 those of the second, as ``doc/design_review.rst`` lists them. Each bench phase prints its name, and every name starts with the run and the finding that it covers.

The six counterexamples that the Murphi models gave for wrong readings of the rules (``doc/models.rst``) are phases of ``misses``, ``order``, ``queue`` and ``fills``.

Throughput with fills
---------------------

The ``workload`` window holds no fill, because its keys are all filled before it opens. Two phases at the end of ``fills`` count the headers that each root port accepts in a window of 1,000 cycles while fills arrive. Every port streams hits of function 18 back to back with the north ports ready, and reads and atomics of functions 19 to 21 miss among them, each on a new key. In the first phase the table reads of eight misses of one port are held until all eight wait and are then released together, so that the fill queue passes their fills on at its limit of one every three cycles. The ports take turns. In the second phase each port misses about once in 32 cycles, with memory latencies of 4 to 20 cycles. At most eight misses wait on a port at a time, so none parks without a slot.

A fill takes two P1 slots and the replay of the header that waits for it takes one, and every other slot goes to the south port (the specification, sections Pipeline and Fills). A port with F misses in the window must therefore accept 1,000 - 3F headers, give or take the one that P0 may hold across either end of the window, and the phase fails otherwise. The partition's fill handshake cannot be seen at the top's ports, so F is the number of misses sent. Each of them must be walked exactly once and must leave the north port before the window closes, so that its fill and replay lie inside it. Each miss is taken to cause one replay, as the replay rules give for a read that waits only for its own slot's fill. The hit keys stand alone in context sets that no missed key uses, by the set hash that the bench copies from the RTL, so no fill evicts a hit key.

On the bench of this landing (``+test=fills``), every port accepted exactly 1,000 - 3F headers. The longest stall is the longest run of cycles in which a port offered a header and accepted none. Eight fills of one port with their replays take 24 slots, and stalls of 16 to 20 cycles in the first phase show fills arriving close to the fill queue's limit.

=======  ====  ==================  =====  =============  ==========  =============
phase    port  headers per kcycle  fills  replays taken  1,000 - 3F  longest stall
=======  ====  ==================  =====  =============  ==========  =============
bunched  0     880                 40     40             880         16
bunched  1     880                 40     40             880         17
bunched  2     880                 40     40             880         17
bunched  3     904                 32     32             904         20
lighter  0     925                 25     25             925         4
lighter  1     916                 28     28             916         5
lighter  2     928                 24     24             928         4
lighter  3     937                 21     21             937         2
=======  ====  ==================  =====  =============  ==========  =============

With the empty slot behind a fill widened to two slots in a copy of the RTL, the first phase failed on port 0::

  BENCH FAIL fills: R3 bunched fills: port 0 accepted 840 headers in 1000 cycles with 40 fills and 40 replays, fewer than the 879 that two slots a fill and one a replay leave (cycle 101645)

With the bench's count set to four slots a miss instead of three, the phase failed on the upper bound (port 0 accepted 880 headers, more than the 841 allowed). With no empty slot behind a fill, the RTL's assertion on the policy macro port fails, and with assertions off the first phase fails the content check while its hit keys are warmed.

Mutants
-------

signoff draws mutants of the RTL and counts a mutant as caught when some run fails or hangs. The bars are 26 of 30 over all modules and 14 of 20 in control logic. The last run, ``signoff run signoff/pfu_top.toml -j 4 --only bench,coverage,mutants`` on the bench of this landing, caught 29 of 30 and 17 of 20, with the same survivors as the run before it, and its mutants took 683 s on 4 cores. An earlier run caught 27 of 30 and 16 of 20. The sign-off of run top-23 within the release's ``make signoff`` caught 29 of 30 and 17 of 20 with the same four survivors. The sign-offs of run top-30 within release 1.0.1's ``make signoff`` caught the same 29 of 30 and 17 of 20, with survivors 12, 93, 94 and 98, the four below.

Two mutants of an earlier draw of the top, then numbered 0 and 99, left the valid flop of way 2 in second-level set 0x60 or 0xce set while an install replaced that way. The draw of signoff 1.6d holds neither, and no mutant of it touches those flops. A lookup taken in the cycle after the install's reads the old tag row, finds the flop still set, and fills its slot with the entry that the install writes. The ``fills`` run now aims at this cycle. The bench copies the second-level and context-cache set hashes from the RTL and, after a core reset, fills one second-level set with four keys of port 1, which two more keys of their context set push out of the partition's context cache. Four new keys of port 2 then evict ways 0 to 3 in turn, each while a header of the evicted key is timed against the release of the installing walk's table read. The evicted key's walk is made to fault, so a lookup that missed leaves with the fault and installs nothing, and one that hit on the new entry fails the content check. The offset is found first. The first offset at which the evicted key is walked is the one whose lookup is taken in the cycle after the install, because a lookup offered in the install's own cycle waits one cycle. Sets 0x60 and 0xce and 14 sets drawn from the seed are then tested in every way at that offset, and each evicted key must be walked. The phase fails when no offset makes the evicted key walk, so a change to either hash in the RTL cannot let it pass without aiming. The six keys of a set are drawn without a repeat. Before that rule, 8 of seeds 1 to 40 of ``fills`` failed with "the evicted key hit", because a key drawn twice left a way of the set free or kept a key in the context cache. With it, seeds 1 to 40 pass, and a copy of the RTL whose install leaves way 2 of set 0x60 valid (in the valid bits that feed both the flops and the compare stage's copy) fails in that set with a wrong header.

Mutant 16 lets the core side's ``busy`` fall while it waits for the pointer table, so the management side, after a short reset, starts a new request that takes the old read's acknowledge and data. At 1.0 GHz the management side needs about 21 core cycles from its reset to the next request, so the pointer read must be held up that long. Walks start ahead of register reads at the table's port, and eight new keys on each port whose pointer is not present take every slot at once, so 32 walks start on consecutive cycles. The ``resets`` run places a pointer read and a management reset at 16 points of such a run.

The mutants below survive. None of them changes a port of ``pfu_top`` in a simulation without delays, as the reasons show, and the bench reaches no state inside the design.

====== ================================================ ==========================================================
mutant change                                           why no test at the ports can catch it
====== ================================================ ==========================================================
12     clock of the key clock gate of partition 3,      The slot's key registers load the same value at the
       slot 7, inverted                                 falling edge of the allocation cycle instead of the next
                                                        rising edge. Until that edge every reader of the key
                                                        qualifies it with the slot's busy state, which is free
                                                        while the slot is allocated. Only timing can see it.
93     a tag read of the context cache for a replay     The tag outputs are used only by a lookup's hit, a PASID
       that holds a slot, partition 1                   invalidation's clear and a fill's duplicate clear. Each
                                                        of these reads the tags itself at p1, and p1 carries one
                                                        operation a cycle, so the extra read's data is never used.
98     a read of the policy macro in every cycle        The macro's output is used at p3 only for a header that
       without a write, partition 3                     hit and by the merge of a fill, and both had their own
                                                        read at p2.
94     bit 5 of slot 7's waiter count stuck at 0 in     ``in_ready`` needs free queue entries for every header
       its decrement, partition 1                       from p0 to p3, the one being accepted and two more, so
                                                        one entry always stays free and a slot has at most 31
                                                        waiters (``queue`` reaches 31). Bit 5 is never set. Even
                                                        at 32 the count would differ only in bit 5, and only
                                                        until the next departure, which never frees the slot.
====== ================================================ ==========================================================

The RTL's own assertion that each slot's count equals the entries that wait on it would catch mutant 94 if it could occur, but signoff simulates mutants without assertions.

The partition has a draw of its own (``signoff/pfu_port.toml``), made on the partition's RTL and judged by the same runs. Its bench names ``u_port0``, but the mutated netlist replaces the partition's module, so each mutant of this draw is simulated in all four instances. A copy of the bench with the phase for mutant 0 below moved to root port 1, built with signoff's mutated netlist, failed on mutant 0 in the same set and cycle as on port 0. ``signoff --only mutants`` on pfu_port caught 27 of 30 and 20 of 20 before the north port's ``out_ready`` logic was restructured, and 26 of 30 and 20 of 20 after it (the new expressions moved the draw, which is exactly at the bar of 26). Before the phases for mutants 7 and 29 below it caught 25 of 30 and passed the control draw, and the phase for mutant 23 raised it from 26 to 27 of 30. At the top, the draw with the east-edge registers caught 29 of 30 and 17 of 20, the same four survivors as before under new numbers.

Mutant 7 never sets the reservation flag of slot 3, so a slot freed while a head waits for one stays open, and a new miss that reaches the park decision before the head's replay takes it. A ``misses`` phase fills the eight slots of port 0 with keys whose walks are held, parks a ninth key's read as a waiting head, releases one walk and offers a new key's read 0 to 22 cycles later, for each slot. The new key must not be walked before the head. A trial is aimed when the new read is accepted in the four cycles before the read that frees the slot leaves the north port, because it then reaches the park decision while the slot is free and reserved, and the phase fails when no offset of a slot is aimed.

Mutant 29 drops a head from the queue of waiting heads when its replay misses again and finds no slot, so it is never replayed. Another ``misses`` phase parks a read for order behind a posted write, invalidates the read's key and parks a slotless head of another function while every slot is busy. The write's slot is then reserved for that head, so the read misses on its replay, finds no slot and waits for the next one. The phase checks that the head is walked first and that every header leaves.

Mutant 23 flips bit 2 of the next entry's index where the replay queue compares it with entry 0 (``pfu_port_replay.sv``, line 246). When an entry is picked for replay, the next entry of its function is marked so that its replay can follow at once. Under the mutant a pick whose next entry is entry 4 also marks entry 0, and a pick whose next entry is entry 0 marks nothing. A read in entry 0 that does not head its function then replays, parks again because only a head may leave, and replays again for as long as its head waits. Each of these replays takes P1 from the south port. Every header still leaves with its own content and in the order that the rules fix, so only the port's rate shows the change. An ``order`` phase on port 0 parks a cold read, then a posted write of function 16 whose walk is held. Once the cold read has left, a read of function 16 parks behind that write, and a posted write of function 17 with a held walk and two reads of it follow. The queue takes the lowest free entry and starts empty, so function 16's read holds entry 0 and function 17 holds entries 2 to 4. The walk of function 17 is then released and its three headers leave. The pick of entry 3 has entry 4 next, which is where the mutant aims. Function 16's read does not head its function and its write's slot holds no fill, so no entry is eligible and P1 must take the port in every cycle. The phase then offers 64 hits of function 18 back to back and requires that none waits at the south port and that each takes the hit latency measured before. The mutant stalled the hits for 15 cycles and gave latencies of up to 7 cycles. The phase fails unless the partition status shows an empty queue, then one parked entry with one busy slot, then five with two, before the hits. Which entry a header takes is not seen at the ports, so these counts confirm the layout only together with the lowest-free rule of the queue.

Mutant 0 inverts the fill's install enable where it sets the valid flop of way 0 (``pfu_port_context.sv``, line 106). Yosys makes a copy of that loop body for each of the 64 context sets, and signoff's mutated netlist inverts only the copy for set 63. The set of the last fill stays in the ingress stage's fill register until the next fill is captured. Under the mutant the flop is set in every cycle without an installing fill in which that register holds set 63 and way 0 of the set is free, and an installing fill of that way sets it one cycle late, or not at all when the next fill is captured in the same cycle. Once the last fill has gone to set 63, a key in its way 0 is valid again at once after every invalidation that covers it, and a header of that key hits with the old policy entry after the invalidation's transfer. A fill to set 63 with ``fill_install`` low would likewise make the old tag in way 0 valid again. The phases that look a key up again after its invalidation use keys in sets drawn at random, and in none of them did the key sit in way 0 of set 63 while that set held the last fill, so all twelve runs passed on the mutant.

A ``fills`` phase on port 0 fills each of the 64 context sets in turn with five new keys of function 9, one at a time, with upstream entries that grant every permission. It then renews the five table entries and invalidates the keys, with one PASID invalidation a key in even sets and one global invalidation in odd sets. Each key is then read again. Every read must leave with its new domain, and every key must have been walked exactly twice. Five keys cannot all stay in a set of at most four ways, so one of five reads sent one at a time after the fills must take longer than the hit latency. The phase fails otherwise, because the bench's copy of the context-set hash would then no longer match the RTL. On a copy of the RTL with mutant 0 in ``u_port0`` alone, and on signoff's mutated netlist, the phase failed in set 63::

  BENCH FAIL fills: port 0: wrong header
    expected dest 0000 kind 0 function 9 pasid_valid 1 pasid 0836a priv 0 exec 0 address 8cb15a2e3e8aff10 serial 16766
    got      dest 0000 kind 0 function 9 pasid_valid 1 pasid d8236 priv 0 exec 0 address 8cb15a2e3e8aff10 serial 16766
    key port 0 function 9 pasid 3588c, 1 allowed results, first 0000000001e106d43 (cycle 136983)

The twelve runs of the bench before this phase all passed on that copy. The phase runs last in ``fills`` and adds about 34,000 cycles to it.

The mutants below survive the partition's draw. The last run, ``signoff run signoff/pfu_port.toml -j 4 --only bench,coverage,mutants`` on the bench of this landing, caught 27 of 30 and 20 of 20, and its mutants took 416 s on 4 cores. The sign-off of run port-19 within the release's ``make signoff`` caught the same 27 of 30 and 20 of 20. So did the sign-offs of run port-23 within release 1.0.1's, with survivors 2, 20 and 24. The same command on the bench before the phase for mutant 0 caught 26 of 30 and 20 of 20, with mutant 0 surviving beside these three. Mutant 20 changes nothing that any run reaches, and mutants 2 and 24 change the ports only where the interface fixes nothing. Before the north port changed they were mutants 2, 19 and 23 of that draw.

====== ================================================ ==========================================================
mutant change                                           why no test at the ports can catch it
====== ================================================ ==========================================================
2      bit 0 of the kind stuck at 0 in the atomic       Headers of the reserved kind 11 then need the write
       compare of the permission check                  permission. Every such header reaches the policy stage
                                                        marked unsupported, which overrides the permission
                                                        result, and none parks or replays. Only ``out_hdr``
                                                        changes while ``out_valid`` is low, when the output
                                                        register takes a pipeline bubble that still holds the
                                                        last reserved-kind header without the mark. The
                                                        interface leaves ``out_hdr`` undefined then.
20     the compare with queue entry 31 inverted where   The queue takes the lowest free entry, so it takes
       a head that parks again drops its reservation    entry 31 only with the other 31 in use, which
                                                        ``in_ready`` never allows: it keeps one entry free.
                                                        Entry 31 is never used or reserved, and the flag that
                                                        the mutant clears is always 0. No run used it.
24     the shortcut that makes an entry eligible at     Without it the entry becomes eligible when that replay
       once when it is appended behind an entry of its  passes P3, a few cycles later. Every header keeps
       function whose replay is under way, lost         its content and the order that the rules fix; only the
                                                        cycle in which a parked header leaves moves. The
                                                        interface gives no latency for a parked header.
====== ================================================ ==========================================================

Register port with a slow core clock
------------------------------------

A thirteenth run, ``slow_core``, runs the core clock at 125 MHz, half the management clock's rate, through a management reset during a pointer read. It lies outside the specified clocks, so it is not one of the sign-off bench's runs, and ``make bench-slow-core`` runs it alone. It fails on the design as it stands::

  BENCH FAIL slow_core: identification after a management reset during a pointer read at 125 MHz: register 0000 read 00064027, expected 50465501 under mask ffffffff (cycle 56256)

A management reset that drops a request before the core side has seen it lets the management side read the core side as idle, because the core side reports busy only once it has seen the request. The core side then captures the old request, and the new request takes its acknowledge and data. Run at other rates, the same phase passed at 500, 333, 250, 200 and 167 MHz and failed at 125, 100 and 50 MHz. At the specified 1.0 GHz the core side sees a request within three core cycles, long before the management side leaves its reset and samples ``busy``. The interface manual states the rule for a core clock at least as fast as the management clock. The run stays as a listed miss until the management side waits for the core side to see a dropped request before it starts another.

Coverage
--------

signoff measures line and branch coverage over all twelve runs together, and CI runs it at both levels (``make ci``). With the bench of this landing it read 99.83% of lines (1,186 of 1,188) and 99.80% of branches (501 of 502) at the top, against the bar of 90% (``signoff run signoff/pfu_top.toml -j 4 --only bench,coverage,mutants``), and 100% of both at the partition (611 lines and 262 branches). One point is not reached: the walk-fault count saturating at 0xffff (``pfu_reg_core.sv``), which needs 65,535 faulted walks. A head that missed and is parked again after its replay (``pfu_port_replay.sv``) is now reached by the ``misses`` run.

Four-state simulation
---------------------

``make xcheck`` (in CI) simulates the top in Icarus with every input idle and known, through both resets together and then each alone, and fails if any control output is X or Z in a checked cycle after reset: every valid and ready, ``reg_ack``, the AXI4 control fields, ``scan_out``, each partition's outputs, about 30 control nets between the top's units, and payloads while their valid is high. Registers without a reset start at X. It runs twice, once on the RTL as Icarus reads it and once on Yosys's elaboration of it, where a select at X gives X instead of taking one branch. Neither found an unknown control output. It covers idle inputs only, and Icarus skips the RTL's concurrent assertions in the first form. ``tests/cases/xcheck_inv_ready_unknown.sv`` forces ``inv_ready`` to X after reset and is seen to fail it.

Scan shift simulation
---------------------

``make scan-sim-port`` and ``make scan-sim-top`` read a level's final netlist (the top's with the partition's netlist in its four places), trace every chain from its ``scan_out`` back through scan flops, buffers and inverters, and shift a random pattern through all chains at once in Icarus with ``scan_en`` held as ``shift.sdc`` holds it and every other input at X. Each chain must give back its own ``scan_in`` pattern after exactly its traced length and polarity (SDFH flops have only QN, so a chain of odd length inverts), with no wrong or unknown bit. The cell models are written at run time from the kit's Liberty, with a clock-gate model of the project's own. The simulation has no delays, so it says nothing about hold on the shift paths, which sign-off times in the shift mode, and it cannot see two flops swapped within one chain. On the final netlist of run port-10 it passed with 8 chains of 795 and 796 flops, 6,363 in all, and 2,053 bits compared. On runs port-11 and top-13 it passed with the same 8 chains and with 36 chains, 29,456 flops and 26,776 bits compared at the top. Three cases in ``tests/cases/`` (two chain links crossed, a scan input left open, two of a partition's chains crossed at the top) are seen to fail it.

Scan inputs in the functional mode
----------------------------------

The functional mode holds ``scan_en`` at 0, but the partition's timing views keep their arcs from ``scan_in`` to the scan flops' SI pins, so the top's functional timing reports paths from its ``scan_in`` ports into each partition. Both levels' functional constraints leave the setup of those paths out, and ``make scan-reach`` is the proof. It reads a level's final netlist in OpenSTA (the top with the partition's Liberty view in its four places) and walks forward from every ``scan_in`` port through buffers, inverters and lockup latches. A walk may end only at the SI pin of a scan flop, or at the top at a partition's ``scan_in`` pin, which the partition's own run covers. The SE pin of each such flop, and the ``scan_en`` pin of each such partition, must follow the ``scan_en`` port through buffers and an even number of inverters, and must read 0 with the level's ``func.sdc`` applied as sign-off applies it. A cell counts as a scan flop only if its Liberty next-state function ignores SI while SE is low and D while SE is high. A missing netlist, a cell without Liberty, a design without ``scan_in`` ports or scan flops, and a next-state function that cannot be read all fail the check.

========  =======  =====  =========  ===================================================  ======
level     run      ports  endpoints  endpoints reached                                    result
========  =======  =====  =========  ===================================================  ======
pfu_port  port-10  8      8          SI of each chain's first flop, after 2 to 4 cells    pass
pfu_top   top-10   36     36         32 partition ``scan_in`` pins and 4 SI pins of top   pass
                                     flops, after 0 to 7 cells
========  =======  =====  =========  ===================================================  ======

``make scan-reach-case`` ties the D pin of chain 3's first flop to ``scan_in[3]`` in run port-10's database (``tests/cases/scan_reach_data_pin.tcl``), and the check is seen to fail with one miss at that pin. The check reads connections only and says nothing about timing in the shift mode, which sign-off still times at 200 MHz. Neither netlist contains a latch, so the walk's lockup-latch branch is not exercised by either level.

Weaknesses
----------

- The set hashes are not part of the interface. The second-level victim phase copies both from the RTL and fails if its aim misses, while "same set" in R3 and the eviction in R4 still rest on many keys rather than on chosen ones.
- The second-level victim phase covers 16 of the 256 sets.
- The context-set phase of ``fills`` reaches way 0 of every set only because the partition fills a free way first and otherwise takes the ways in turn. The interface fixes neither, and the phase checks only that its five keys share a set. A mutant in a set's copy of the logic shows in that phase as the general content check, not as a message of its own.
- The R3 limit on walks is loose: it accepts up to 30 where the design made 15 on the bench of this landing.
- The throughput count with fills sees neither the fills nor the replays. It takes one of each for every miss that it sends, which holds only while every miss has a slot and no hit key misses. A hit key evicted by a fill, as a wrong copy of the context-set hash would allow, shows as a shortfall of headers and fails the phase.
- The throughput count with fills measures one seed, with four or five rounds of eight fills a port in the bunched phase. Misses are sent only from the opening of the window to 150 cycles before its end (300 in the lighter phase), so no fill lies across either end.
- The reset window of the root ports and the invalidation port is the bench's fixed count of five edges after the rise of ``core_rst_n``, not a signal of the RTL. It is sampled at rising edges only and is not checked before the first reset. The reset pulses meet the root ports with hits only, so no miss is parked in the replay queue at the fall, and the invalidations that meet them are global ones on an idle port.
- The bench is built with about 120 ``unroll_disable`` pragmas, without which Verilator's C++ does not compile in reasonable time.
