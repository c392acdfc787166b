Specification
=============

Jindabyne-PFU is the PASID redirect and filtering unit for the four PCIe Gen5 x16 root ports of a server processor, which carries two of these blocks for its 128 lanes. Every request header from a root port is looked up by its function number and PASID. It is then sent upstream with the PASID replaced by a domain, redirected to a peer root port, or sent to the error path. Payload stays in the root port, keyed by tag, and only headers pass through the unit. The design is built in ASAP7 at 1.0 GHz and passes one header a cycle on each port.

The header, policy-entry and invalidation formats, the register maps, the lookup outcome and the ordering rules seen at the ports are defined in the interface manual and are not repeated here.

Levels and names
----------------

The design is built as two levels. The partition is hardened once and placed four times in the top.

================  ==================================================================================
item              name
================  ==================================================================================
partition         ``pfu_port``, one per root port, instances ``u_port0`` to ``u_port3``
top               ``pfu_top``, the four partitions, the second-level cache common to them, the
                  table walker, the miss arbiter, the invalidation path and the register port
sizing parameter  ``CONTEXT_WAYS`` of ``pfu_port``, 2 to 4 accepted, set to 2 by trial synthesis
sign-off files    ``signoff/pfu_port.toml`` and ``signoff/pfu_top.toml``, each with its
                  ``signoff/NAME.limits.toml``
================  ==================================================================================

Clocks and modes
----------------

========  =========  ==================================================================
clock     frequency  use
========  =========  ==================================================================
core_clk  1.0 GHz    every port except the register port, every partition
mgmt_clk  250 MHz    the management side of the register port, asynchronous to core_clk
========  =========  ==================================================================

There are two modes. In ``func`` both clocks run at their own frequency. In ``shift`` the scan chains shift at 200 MHz on every clock. Setup is checked at SS, 0.63 V and 100 C, and hold at SS and FF, with 5% OCV. The clock uncertainty is 30 ps for setup and 10 ps for hold.

The clock rate follows the root ports. Back-to-back 64-byte writes on a Gen5 x16 link arrive about every 1.4 ns, so a 1.0 ns cycle leaves headroom for reads and for parked traffic.

Partition pfu_port
------------------

Units
~~~~~

====================  ==================================================================================
unit                  function
====================  ==================================================================================
ingress               south port register, the P1 selector between the port, replays, fills and
                      invalidations, and the hash of function and PASID into a 6-bit set index
context cache         ``CONTEXT_WAYS`` ways of 64 sets. The tags (key of function 8 and PASID 20 bits)
                      sit in one 64x28 macro a way, the policy entries in one 64x256 macro (64 bits a
                      way). Valid bits and function numbers sit in flops.
policy stage          walk-fault and permission checks, the eight peer windows of the partition
                      (base and limit on address bits 63:12), the destination and the PASID redirect
replay queue          32 entries of 184 bits in four 32x46 two-port macros, the per-function order of
                      the parked entries, and eight miss slots, each holding a key, its fill and a count
                      of the entries waiting on it
posted-order tracker  a count of parked posted writes for each of the 32 served functions
====================  ==================================================================================

Keeping the valid bits and function numbers in flops lets a function-wide invalidation clear every matching entry in one cycle without using a macro port, as the selective clear of valid bits does in "A 9-ns HIT-Delay 32-kbyte Cache Macro for High-Speed RISC", Section VI-C.

Pipeline
~~~~~~~~

The lookup is one fixed pipeline of six stages. As in "A 9-ns HIT-Delay 32-kbyte Cache Macro for High-Speed RISC", Section IV, the set index is decoded a cycle ahead of the read, the hit resolves from the tag macros, and the policy way select follows a cycle later. The tag macros sample their address at the edge that starts P2, and the policy macro samples its address at the edge that starts P3.

=====  ====================================================================================
stage  work
=====  ====================================================================================
P0     south port register
P1     select one operation (invalidation or fill, else an eligible replay, else the port),
       function check, hash to the set index, which drives the tag macro address pins,
       peer-window compares start
P2     tag macros and valid and function flops read, compare gives hit and way,
       invalidations act, window compares end
P3     policy macro read at the registered index and way select, park decision and tracker
       update, miss slot allocation or join, replay queue write
P4     fault and permission checks, window select, destination, PASID redirect
P5     north port register
=====  ====================================================================================

A header accepted on the south port in cycle 0 is offered on the north port in cycle 6 when it hits and nothing is ahead of it. The hit latency is therefore 6 cycles against the specification's bound of 8, and the other 2 cycles are kept for stages that placement may need. In the selector, fills and invalidations go before replays, and replays before the port, so that slots are released and parked entries drain under full traffic. While P1 takes another operation, the header in P0 holds and the south port accepts nothing new.

Parking and order
~~~~~~~~~~~~~~~~~

The park decision is made at P3. A header parks when it misses, or when the tracker's count of parked posted writes for its function is non-zero. Reads, posted writes and atomics therefore never pass an earlier posted write of their function. Headers of other functions, and of the same function while no posted write of it is parked, pass a parked header. Headers that the interface manual's row 1 sends to the error path are never looked up and never park.

Parked entries of one function leave in the order in which they parked. An entry is eligible for replay when it heads its function's order and one of the following holds:

- its slot holds a fill,
- it parked only for order (it hit, or it was never looked up),
- it missed and parked without a slot, and a slot is free and reserved for it.

A replay of an entry with a slot takes its policy from the slot's fill and never from a second lookup, so an eviction cannot starve it. An entry parked only for order goes through the lookup again.

Miss slots
~~~~~~~~~~

A miss whose key already has a slot joins that slot and sends no new request. A miss takes a free slot, or joins one, only when every earlier parked entry of its function holds a slot. Otherwise, or when every slot is busy, it parks without a slot. A slot that becomes free is reserved for the oldest entry that missed without a slot and now heads its function's order, and no new miss may take it while that reservation stands. The reserved entry replays, misses again and takes the slot. This keeps later requests with other PASIDs flowing at full rate, because a slotless entry does not replay until a slot waits for it.

Each slot allocation sends one request on the miss channel (``miss_slot``, ``miss_function``, ``miss_pasid``). A slot frees when its count of waiting entries reaches zero, that is, when the last waiting entry's replay has passed P3 without parking again.

Count test and replays
~~~~~~~~~~~~~~~~~~~~~~

The tracker's count for a function is selected, tested and updated in the one P3 cycle. It rises when a posted write parks from the south port and falls when a parked posted write's replay passes P3 without parking again. A replay that heads its function's order skips the count test, because its own count would otherwise hold it back. An entry keeps its place in the queue until its replay passes P3. A replay that parks again keeps the head of its function, and every younger replay of the same function already in P1 to P3 parks again behind it in order.

South-port ready
~~~~~~~~~~~~~~~~

Every header accepted on the south port must find a queue entry if it parks. ``in_ready`` is a registered signal. It is asserted for the next cycle only when the free queue entries cover:

- every header in P0 to P3 that holds no queue entry (a replay keeps its own),
- the header that may be accepted in the current cycle, because the ready seen in this cycle was decided a cycle earlier,
- one more for each cycle by which ready is registered, which is one.

With the pipeline full of new headers the port therefore needs 4 + 1 + 1 = 6 free entries, so it stays ready until 27 entries are in use. ``in_ready`` is also low while P0 holds a header that P1 did not take. An assertion in the RTL checks that no header parks without a free entry.

Fills
~~~~~

A fill enters at P1 and takes two pipeline slots, its own and an empty slot behind it. It picks its way at P1 from the valid flops and the set's replacement state, and at P1 it presents a write to that way's tag macro, which takes effect at the edge that starts P2. The other ways' tags are read at the same edge, so that a duplicate of its key loses its valid bit at P2. The policy macro has no write mask. The fill therefore presents a read of its set's row at P2 and the row with its way merged as a write at P3, which occupies the policy macro at the edges that start P3 and P4. The empty slot behind the fill keeps the next operation's policy read off the second of these edges. Because the tag write lands before the operation behind reads the tags, an invalidation of the same key offered right after the fill finds it.

The slot then holds the fill for its waiting entries. A fill with ``fill_fault`` high is not installed, and the slot's entries leave with destination 1000. A fill with ``fill_install`` low, or one that arrives at a slot that an invalidation has marked, is neither installed nor used. The slot sends its miss again, and its entries wait for the new fill. ``fill_install`` low takes precedence over ``fill_fault``.

Invalidations
~~~~~~~~~~~~~

Invalidations and fills are applied in the order the partition accepts them. An invalidation enters at P1, takes one pipeline slot and acts at P2. A PASID invalidation clears the valid bit of the matching way of its set. A function invalidation clears every valid bit whose function flop matches, and a global one every valid bit, in the one P2 cycle. At the same time every slot whose key matches is marked, so that it discards its fill, held or still to come, and sends its miss again once the old walk's fill has returned. The entries of a marked slot leave with the new fill.

The partition asserts ``inv_ready`` once the invalidation has acted at P2 and every header ahead of it in the pipeline that does not park has left the north port. Parked headers are covered by their slot discarding its fill, or by their new lookup on replay, so the partition never waits for a parked header. Waiting for one would deadlock, because a parked read can wait for a fill that the top queues behind the invalidation, and the top never offers a fill and an invalidation in the same cycle.

North port
~~~~~~~~~~

P5 is the north port's output register with a six-entry buffer behind it. The output register takes the oldest header, from the buffer first, else the one from P4, and it loads whenever it is empty or ``out_ready`` is high. A header from P4 that finds it holding goes into the buffer, and the credits at P1 keep the buffer from overflowing. ``out_ready`` comes from the mesh stop late in the cycle, after the north budget below. The next output valid bit, buffer head, tail and count and the six buffer write enables are therefore computed from registers for both values of ``out_ready``, and ``out_ready`` only selects between them at the flops and at the buffer's clock-gate enables. The two next states are kept as separate nets through synthesis, so that resource sharing cannot move the select back in front of the count's adders and the pointer increments. The output register's own enable is ``out_ready`` or an empty output register.

Configuration channel
~~~~~~~~~~~~~~~~~~~~~

The top reaches the partition's registers (the eight peer windows and the status word) through the configuration channel on the east edge. The register map is given in the interface manual. A write to a window takes effect for headers selected at P1 after ``cfg_ack``.

Top pfu_top
-----------

Units
~~~~~

=====================  ==================================================================================
unit                   function
=====================  ==================================================================================
miss arbiter           round robin over the four partitions' miss channels, one request a cycle into
                       the second-level cache
second-level cache     1,024 entries, 4 ways by 256 sets. Tags in one 256x128 macro (32 bits a way:
                       port 2, function 8 and PASID 20 bits, valid and one spare), entries in four
                       256x64 macros (one a way, only the hit way's macro enabled, a cycle after the
                       tag read). Valid flops beside the tag macro let a global invalidation clear
                       every entry in one cycle. The compare stage reads its set's four valid bits
                       from a register loaded at the issue stage with the value that the set's flops
                       take at the same edge, so the 256-way select lies off the compare path.
walker                 eight walks outstanding. The directory pointer for {port, function 4:0} comes
                       from the 128x64 two-port table. A walk reads the PASID directory entry and then
                       the PASID table entry over AXI4, one 8-byte beat each, with the walk number as ID.
fill and invalidation  one queue for each partition, which keeps the fills and invalidations for that
queues                 partition in order and never offers both in one cycle
invalidation           takes one invalidation at a time in three steps (below)
register port          four-phase request and acknowledge on ``mgmt_clk``, crossing to ``core_clk``
=====================  ==================================================================================

A miss that hits the second-level cache is filled from it. A miss whose key has a walk under way waits for that walk, and otherwise a walk starts when one of the eight is free. Second-level installs and clears are a read and a write of the tag macro, which has no write mask. A faulted walk is installed in neither cache. The walker drops any R beat whose ID has no walk waiting for it.

East edge
~~~~~~~~~

The east-edge outputs of ``u_port3`` reach the centre column over about 220 um of wire. In the flat timing of runs port-10 and top-10 (``runs/flat_timing.rst``) that wire took about 210 ps with its repeaters at SS, after about 300 ps from the partition's clock to its pin, and the fill queue's own gates after it made ``fill_ready`` miss. The top therefore puts no logic of its own between these outputs and a register:

- ``fill_ready`` and ``inv_ready`` go straight into a register of the fill queue.
- ``miss_valid`` reaches only the two flops of its partition's entry in the miss arbiter, through one multiplexer. The entry's slot and key load whenever ``miss_ready`` is high, because the entry is always empty then, and ``miss_ready`` keeps its function and timing.

The fill queue offers a fill only in a cycle after one in which ``fill_ready`` was high and no fill was offered. The partition's ``fill_ready`` is then high. Its next value is low only after a transfer or while its capture register holds a fill, and a high ``fill_ready`` shows that neither took place in the cycle before it. Every offered fill is therefore transferred, and the fill queue's pointers, counts and output register are updated from registers alone. The output register loads only when it is empty, so no fill is offered in the cycle after another. A partition then receives at most one fill every three cycles, and its P1 selector gives fills at most two of every three cycles, a fill's own slot and the empty slot behind it. Misses are rare in traffic, and neither the throughput of one header a cycle nor the hit latency of 6 cycles involves a fill, so neither figure depends on the fill rate.

The fill queue lowers ``inv_valid`` in the cycle after the partition's ``inv_ready``, as the registered copy shows it, so the partition sees the handshake that the interface manual gives. The invalidation completes in the fill queue one cycle after it completes in the partition.

Invalidation
~~~~~~~~~~~~

The top takes one invalidation at a time. It completes each step before it starts the next:

1. It marks every walk whose key the invalidation covers. A marked walk's fill is delivered with ``fill_install`` low and is installed in neither cache. The partition's slot treats it as a discarded fill and sends its miss again.
2. It clears the covered keys from the second-level cache while the miss arbiter grants no new miss into it. A PASID invalidation takes a read and a write of the tag macro, a function invalidation a sweep of the 256 sets at two tag cycles a set (512 cycles), and a global one a single cycle in the valid flops.
3. It sends the invalidation to the partition, or to all four for a global one, queued behind every earlier fill for that partition, and waits for each ``inv_ready``.

The top asserts ``inv_ready`` only when every part has completed, two cycles after the ``inv_ready`` of the last partition to complete. A walk that started before step 1 cannot install a stale entry after the sweep, and a miss granted after step 2 finds the second-level cache already cleared.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake on ``mgmt_clk``. The request level crosses into ``core_clk`` through a ``pfu_sync`` synchroniser. The core side captures every request's fields in ``core_clk`` registers before acting on it, since the requester holds them stable from the rise of ``reg_req`` to the rise of ``reg_ack``. It then performs the access on the captured copy (a top register, a directory-pointer entry, or a partition register over the configuration channel) and returns an acknowledge level, with the read data held in a ``core_clk`` register, through a second synchroniser. The core side completes every access it has captured, even if the management side is reset meanwhile. The request level that crosses is held in a management-side register, which the management reset clears. The core side then finishes any captured access, drops its acknowledge and reports idle through a third synchroniser, whose management-side flops reset to "busy".

Resets
------

``core_rst_n`` and ``mgmt_rst_n`` are asserted asynchronously and released through a ``pfu_reset_sync`` in their own clock. The synchronised core reset reaches every partition's ``rst_n`` through a pipelined reset tree of equal depth to every endpoint, so every part of the core domain leaves reset in the same cycle. Logic uses synchronous reset, so that every flop has a scan equivalent, and the reset synchronisers are the only flops outside the scan chains. No port accepts a transfer while the logic behind it is in reset. The AXI4 interface has the one reset ``core_rst_n`` at both its ends, as AXI4 requires, so the memory side drops reads outstanding at a core reset.

Either domain can be reset alone:

======================  ================================================================================
reset                   behaviour
======================  ================================================================================
core reset alone        every header, miss, fill, walk and invalidation in the core domain is dropped,
                        both caches are emptied and the peer windows return to their reset values. The
                        directory-pointer table keeps its contents. An access that the core side had not
                        completed is performed again once the core side leaves reset, because the
                        request is still raised, and it is acknowledged once.
management reset alone  the management side drops ``reg_ack`` and forgets the request. An access already
                        captured is completed in the core domain and its acknowledge is discarded. After
                        its reset the management side takes no new request until the core side reports
                        idle, so a new request cannot take the acknowledge or data of the old one.
partition reset         only from the top's reset tree, together with the core reset
======================  ================================================================================

Memories
--------

Every macro is instantiated through a project wrapper in ``rtl/common``, with a behavioural model of its own, since the platform ships none that fits. Sizes are those of the platform's LEF views.

==================  ============  =====  ============  =========  =======================
macro               words x bits  ports  size (um)     count      use
==================  ============  =====  ============  =========  =======================
fakeram7_64x28      64 x 28       1      14.63 x 6.0   2 a part.  context-cache tags
fakeram7_64x256     64 x 256      1      33.25 x 46.8  1 a part.  context-cache policy
fakeregfile_32x46   32 x 46       2      6.08 x 16.8   4 a part.  replay-queue headers
fakeram_256x128     256 x 128     1      16.72 x 84.0  1          second-level tags
fakeram_256x64      256 x 64      1      16.72 x 42.0  4          second-level entries
fakeregfile_128x64  128 x 64      2      8.36 x 33.6   1          directory-pointer table
==================  ============  =====  ============  =========  =======================

With ``CONTEXT_WAYS`` at 2 that is 28 macros in the partitions and 6 in the top, 34 in all, where four ways would give 42. Only the low 128 bits of each policy row are used at two ways, since the platform has no 64x128 macro. The macro views are typical only. Their timing carries a 10% derate, and every figure below that rests on them is an estimate.

Floorplan
---------

Partition outline
~~~~~~~~~~~~~~~~~

The partition is a column about 2.5 times taller than it is wide, sized for 52% utilization (standard cells and macros over the core area). The outline is fixed from trial synthesis with the scan flops in and 15% growth from placement to routing, because the die is four partition widths wide and every top-level wire moves with it. The starting point is derived from the estimate:

===============================  ============  ===============  ==========
item                             count         area each (um2)  area (um2)
===============================  ============  ===============  ==========
64x28 tag macros                 4             87.8             351
64x256 policy macro              1             1,556.1          1,556
32x46 queue macros               4             102.1            409
scan flops                       about 5,200   about 0.37       1,900
other cells                      about 18,800  about 0.088      1,650
growth to routing, 15% of cells                                 530
total                                                           6,400
core area at 52%                                                12,300
===============================  ============  ===============  ==========

At 2.5 to 1 this gives 70.1 x 175.4 um, so the partition starts at 70 x 176 um (12,320 um2). The macro areas come from the LEF abstracts and the cell areas from the estimate, so every figure here is an estimate.

Trial synthesis replaced the estimate (``runs/pfu_port_trial.rst``). Four ways gave 31,569 logic cells and 7,132 flops, three 29,451, and two 27,537 with 6,363 flops, so ``CONTEXT_WAYS`` is 2, the value nearest the 24,000 cells of the estimate. The remaining excess lies mainly in the replay queue's per-entry order and search logic, the peer windows and the north skid buffer of 1,080 flops that keeps ``out_ready`` registered. Nothing was added to or taken from the function to meet the estimate. The outline was then fixed from that synthesis:

==================================================  ==========
item                                                value
==================================================  ==========
standard cells after the scan swap                  4,432 um2
with 15% growth to routing                          5,097 um2
with the seven macros                               7,237 um2
core at 52%                                         13,918 um2
core on the site and row grid                       74.628 x 189.27 um
die, with a 1.08 um margin                          76.788 x 191.43 um
==================================================  ==========

Inside the partition the header flows south to north through P0 to P5, about 27 um a stage. The replay-queue macros stand in one column up from the south-east corner, the lowest two beside the east-edge pins, with the miss slots and the pin buffers in an 8 um strip between them and the east edge. The tag macros sit above them and the policy macro above those, against the east edge, with their pins facing the central header spine. The east stack of queue, tag and policy macros with their 2 um halos is about 154 um of the 186.6 um core height at two ways. The header input pins lie west of the queue column, so that none of them runs under a macro. Two columns of two queue macros, the first arrangement, left one column's pins facing the other's back across a 4 um channel, and global routing overflowed there (``runs/pfu_port_route.rst``). The peer windows and the policy stage sit at the north end next to the output register.

Row and centre column
~~~~~~~~~~~~~~~~~~~~~

The four partitions stand in a row in the same orientation, from west to east ``u_port0``, ``u_port1``, the top's centre column, ``u_port2`` and ``u_port3``. Channels between partitions are 10 um wide at most, and ``u_port1`` abuts the column. The centre column is about 70 um wide. The second-level macros stand in two stacks of 16.72 um along its edges with their pins facing inward. One stack holds the 256x128 tag macro and one 256x64 (126 um), the other three 256x64 (126 um). The 36 um between the stacks and the column's south and north ends hold the logic. The miss arbiter and the fill and invalidation queues sit at the south end, where the band arrives. The walker, the directory-pointer table, the AXI4 port, the invalidation input and the register port sit at the north end. The top's macros take 4,494 um2 of the column's 12,320 um2 (an estimate from the LEF sizes).

South band
~~~~~~~~~~

The partitions route M1 to M6 and the top M1 to M7, so the top cannot cross a partition from east to west. The east-edge buses of ``u_port0``, ``u_port2`` and ``u_port3`` therefore drop down the channel east of each partition into a band along the south edge of the row, run on M4 and M6 and reach the centre column from below. ``u_port1`` abuts the column and needs no band. Each partition's east edge has 211 signals (miss 33, fill 71, invalidation 32, configuration 75). Under ``u_port2`` the band carries the buses of ``u_port2`` and ``u_port3``, 422 wires, and the clock trunk with its shields, about 428 tracks in all.

The band is sized for 75% of the M4 and M6 tracks left between the power straps. The strap share is taken as in the 15 um check below:

=================================  =========  =========
quantity                           15 um      22 um
=================================  =========  =========
M4 tracks (48 nm pitch)            312        458
M6 tracks (64 nm pitch)            234        343
M4 and M6 tracks                   546        801
left between straps (about 94.5%)  516        757
routable at 75%                    387        568
demand under ``u_port2``           about 428  about 428
=================================  =========  =========

A 15 um band would overflow by about 11%. At about 22 um the demand takes 75% of the routable tracks, which leaves the rest for detours at the channel drops and for repeaters when the ports are rebudgeted. The wire from ``u_port3`` to the column is about 220 um (the drop, two partition widths with their channels, and the entry into the column), against about 20 um from ``u_port1``, and the one partition constraint set must cover both.

Clocking and timing budgets
---------------------------

``core_clk`` enters at the south centre. A balanced trunk in the band reaches each partition's clock pin at the centre of its south edge and the centre column. ``mgmt_clk`` enters at the north centre and serves only the management side of the register port. The register-port crossings and the asynchronous reset inputs are constrained by a maximum delay of one core period (1.0 ns) instead of a false path. The held request fields then always settle before the synchronised request is seen, and each reset input reaches its synchroniser within a cycle.

The logic of a stage has about 850 ps:

============================================  =========
item                                          ps
============================================  =========
core_clk period                               1,000
setup uncertainty                             -30
5% OCV derate on the path                     about -50
flop clock-to-output at SS (LVT, light load)  about -60
flop setup                                    about -15
logic and wire                                about 850
============================================  =========

A macro read takes 218 ps in the typical view, 240 ps with the 10% derate, which leaves about 600 ps at P2 for the tag compare, the hit and the way (an estimate).

Port budgets are input and output delays from the mean clock arrival at the registers. The top's ports carry the specification's budgets:

=================================  ======================  ===============================
interface                          side                    budget
=================================  ======================  ===============================
root port i in (``rp{i}_in_*``)    south, under u_port{i}  400 ps, both directions
root port i out (``rp{i}_out_*``)  north, over u_port{i}   500 ps, both directions
walks (``axi_*``)                  north centre            550 ps
invalidations (``inv_*``)          north centre            450 ps
registers (``reg_*``, mgmt_clk)    north centre            1.8 ns
scan (``scan_*``)                  west and east           1.5 ns in shift, 500 ps in func
=================================  ======================  ===============================

Every port is driven by BUFx4_ASAP7_75t_R and loaded with 10 fF.

The partition's first budgets are derived from the band:

=================  ==============================  ============================================
partition ports    budget at the partition pin     derivation
=================  ==============================  ============================================
south (``in_*``)   420 ps                          the top's 400 ps and about 20 ps of
                                                   wire across the band to the pin
north (``out_*``)  520 ps                          the top's 500 ps and about 20 ps from
                                                   the pin to the top's port
east, maximum      550 ps outside, each direction  the ``u_port3`` band wire of about 220 um
east, minimum      0 ps                            the ``u_port1`` wire, which abuts the column
=================  ==============================  ============================================

With 550 ps outside, an east-edge path has about 420 ps inside the partition, so every east-edge input is captured in a port register and every east-edge output is driven from one. In the top, the east-edge outputs of a partition meet at most one gate before a register (see East edge). The partition budgets are rebudgeted once from the first flat run with extracted parasitics of both levels.

Scan
----

Scan is full. Each partition has 8 chains and the top 4 (chains 32 to 34 on ``core_clk`` and chain 35 on ``mgmt_clk``), 36 in all. Each chain is on one clock, so no lockup latch is needed, and no chain ends on a synchroniser's first stage. Clock gates are ``pfu_clock_gate`` cells (ICGx1_ASAP7_75t_R) whose test enable is ``scan_en``. Clock gates, synchronisers and SRAMs are instantiated only through the project's wrappers. A partition's 5,200 scan flops give chains of about 650 flops, which shift in about 3.3 us at 200 MHz.

Power grid
----------

The partition grid uses M1 rails and M5 and M6 straps, with the partition's power pins on M6. Over each macro the M5 straps are five times denser (1.08 um pitch), because a single pair across a 6.08 um queue macro dropped 3% (``runs/pfu_port_final.rst``). The top adds M7 straps over the whole die and an M8 and M9 mesh fed from bumps on a pitch of 50 um or less for each rail. The static drop of each rail is at most 3%, divided as 1.0% inside a partition and 2.0% in the top's grid, because the drops of the two levels add. The drop analysis takes each 64x256, 256x64 and 256x128 macro at 4 mW and each smaller macro at 1.5 mW, which is 16 mW of macro power in a partition and 21.5 mW in the top.

Sizes
-----

========  =================  ======  =====================
level     cells (estimate)   macros  ceiling in the limits
========  =================  ======  =====================
pfu_port  24,000             9       48,000
pfu_top   15,000 of its own  6       30,000
========  =================  ======  =====================

The largest parts of a partition are the 2,304 valid and function flops with their read multiplexers and invalidation compares, the header pipeline registers (about 1,100 flops), the peer windows (832 flops and 16 comparators) and the replay queue with its slots. ``CONTEXT_WAYS`` moves about 2,000 cells a way and leaves the throughput unchanged. At most 25% of the cells may be SLVT, and LVT is unrestricted.

Reference model
---------------

``model/pfu_ref.py`` is a transaction-level model of the whole block, written from this document and the interface manual. It takes register writes, memory contents, invalidations, core resets and the headers of each port, and gives the set of outbound headers each header may leave with and the outcome of its walks. Where the cycle timing decides between an old and a new policy entry or peer window, it gives both. It also checks an observed north-port order against the ordering rules. Because it knows nothing of cache contents at a given cycle, it rejects only orders that no cache state allows. It does not predict the status registers or the faulted-walk count. ``python3 model/pfu_ref.py --self-test`` runs its cases in ``tests/cases``.

Status
------

The RTL is frozen at the state of commit e9b1f63, which the first full pass at both levels took to GDS (``runs/pfu_port_final.rst``, ``runs/pfu_top_route.rst``). A later change to it needs a reason from a sign-off report, a review or a failing test, named in its commit. The runs of that pass measured the partition's and the top's cells, areas and slack; the sizes and budgets above are the estimates from which the outlines were fixed, and the records give the measured figures beside them.
