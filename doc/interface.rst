Interface
=========

This manual describes everything that can be seen at the ports and registers of ``pfu_top`` and of its partition ``pfu_port``. A testbench or a reference model can be written from it alone. Rules that the pipeline must keep inside a partition are given in the specification. Timing budgets are given in the integration notes.

Every port of both levels is synchronous to ``core_clk`` except the register port, which is synchronous to ``mgmt_clk``. A transfer takes place on a rising edge of its clock when both valid and ready are high. A sender never drops valid or changes the payload before the transfer, and ready may depend on valid only through registered logic.

Header formats
--------------

The inbound header is 176 bits. Fields that the unit reads:

===========  =======  ====================================================================================
field        bits     meaning
===========  =======  ====================================================================================
kind         1:0      00 read, 01 posted write, 10 atomic, 11 reserved
function     9:2      function number
pasid_valid  10       the header carries a PASID
pasid        30:11    PASID
privileged   31       privileged access
execute      32       execute access
address      96:33    address bits 63:0
attributes   99:97    carried unchanged
other        175:100  tag, length, byte enables, traffic class, requester, steering tag; carried unchanged
===========  =======  ====================================================================================

A header without a PASID (``pasid_valid`` low) is looked up with PASID 0, whatever its PASID field holds.

The outbound header is 180 bits. Bits 175:0 are the inbound header. On an upstream result the PASID field (bits 30:11) holds the domain of the policy entry and ``pasid_valid`` is left as it came, also for a header without a PASID. Every other result, a peer port equal to the header's own port included, leaves bits 175:0 unchanged. Bits 179:176 are the destination.

===========  =======================================================
destination  meaning
===========  =======================================================
0000         upstream
01pp         peer root port pp
1000         error: no entry, or the walk faulted
1001         error: permission or blocked by policy
1010         error: unsupported function (above 31) or reserved kind
===========  =======================================================

Policy entries and table walks
------------------------------

A policy entry is the 64-bit PASID table entry read from memory. Bits 63:32 are reserved and must be zero.

===========  =====  ============================================================
field        bits   meaning
===========  =====  ============================================================
present      0      the entry is valid
action       2:1    00 block, 01 upstream only, 10 upstream or peer, 11 reserved
peer         4:3    peer root port
domain       24:5   domain that replaces the PASID upstream
permissions  28:25  bit 25 read, 26 write, 27 execute, 28 privileged
window       31:29  peer window selected
===========  =====  ============================================================

The directory-pointer table holds one 64-bit entry for each port and served function, at index ``{port[1:0], function[4:0]}``. Bit 0 is present and bits 47:13 are the base of an 8 KiB PASID directory. Its other bits are ignored. The table is written through the register port and is not cleared by either reset, so software writes every entry that traffic will use after power-up.

A walk for key (port, function, PASID) reads two 8-byte words over AXI4:

1. The directory entry at ``{dir_base[47:13], pasid[19:10], 3'b000}``. Bit 0 is present and bits 47:13 are the base of an 8 KiB PASID table. Bits 12:1 and 63:48 are reserved and must be zero.
2. The table entry at ``{table_base[47:13], pasid[9:0], 3'b000}``, which is the policy entry.

The walk faults when the directory-pointer entry is not present, when either word read has a response other than OKAY, when the directory entry or policy entry is not present, when a reserved bit of either is set, or when the action is reserved. A walk whose directory-pointer entry is not present faults without reading memory. A faulted walk is installed in neither cache, and every header waiting for it leaves with destination 1000.

Lookup outcome
--------------

Each header is decided by the first row that applies:

===  =============================================  ====================
row  condition                                      destination
===  =============================================  ====================
1    function above 31, or kind reserved            1010
2    walk fault for the header's key                1000
3    action block                                   1001
4    permission missing (see below)                 1001
5    action upstream or peer, the address falls in  01pp
     the selected peer window
6    otherwise                                      0000, PASID replaced
===  =============================================  ====================

A read needs the read permission, a posted write the write permission and an atomic both. A header with ``execute`` set also needs execute, and one with ``privileged`` set also needs privileged. The address falls in window w when ``base[w] <= address[63:12] <= limit[w]``, compared as unsigned 52-bit numbers. Headers of row 1 are neither looked up nor parked and keep no order with other headers.

Ordering
--------

Headers leave a partition's north port in the order below. Any other order is free.

- A read, posted write or atomic never leaves before an earlier posted write of the same function from the same port.
- Headers of one function that park leave in the order in which they were accepted.
- A header that needs no lookup (row 1) can pass any other header.
- Headers of other functions, and of the same function when no posted write of it is waiting, can pass a header that waits for a walk.

With every context warm and ``out_ready`` high, a header accepted on the south port in cycle 0 is offered on the north port in cycle 6, and a port passes one header a cycle.

Partition pfu_port
------------------

=============  ===  ====  =================================================
port           dir  bits  meaning
=============  ===  ====  =================================================
core_clk       in   1     core clock
rst_n          in   1     reset, active low, synchronous to core_clk
in_valid       in   1     south: header offered
in_ready       out  1     south: header accepted
in_hdr         in   176   south: inbound header
out_valid      out  1     north: header offered
out_ready      in   1     north: header accepted
out_hdr        out  180   north: outbound header
miss_valid     out  1     east: miss request offered
miss_ready     in   1     east: miss request accepted
miss_slot      out  3     east: miss slot that will take the fill
miss_function  out  8     east: function of the key
miss_pasid     out  20    east: PASID of the key
fill_valid     in   1     east: fill offered
fill_ready     out  1     east: fill accepted
fill_slot      in   3     east: slot that the fill answers
fill_entry     in   64    east: policy entry
fill_fault     in   1     east: the walk faulted
fill_install   in   1     east: the entry may be used and installed
inv_valid      in   1     east: invalidation offered
inv_ready      out  1     east: invalidation completed
inv_kind       in   2     east: 00 PASID, 01 function, 10 global, 11 none
inv_function   in   8     east: function
inv_pasid      in   20    east: PASID
cfg_req        in   1     east: register access, one-cycle pulse
cfg_write      in   1     east: write when high
cfg_addr       in   8     east: word address
cfg_wdata      in   32    east: write data
cfg_ack        out  1     east: access done, one-cycle pulse
cfg_rdata      out  32    east: read data, valid with cfg_ack
scan_en        in   1     west: scan shift enable, clock gates' test enable
scan_in        in   8     west: scan chain inputs
scan_out       out  8     west: scan chain outputs
=============  ===  ====  =================================================

The partition sends one miss request for each slot it allocates, and the top answers each with exactly one fill on that slot. A slot holds one key at a time. A fill with ``fill_fault`` high sends the slot's headers to the error path. A fill with ``fill_install`` low belongs to a walk that an invalidation overtook: the partition neither uses nor installs it, and sends the slot's miss again, whatever ``fill_fault`` says. The top never offers a fill and an invalidation to one partition in the same cycle, and the partition applies them in the order that it accepts them.

An invalidation transfer completes the invalidation inside the partition. PASID invalidation clears the key (function, PASID), function invalidation every key of the function, and global invalidation every key. After the transfer no header leaves the north port with a policy entry that the invalidation cleared, and a header that the invalidation's key covers, accepted after the transfer, is looked up again. Kind 11 completes with no effect.

East-edge timing. ``fill_ready`` is a register of the partition. It is low in the cycle after every fill transfer, and once it is high again it stays high until the next transfer. The wire from the outermost partition to the top takes most of a cycle, so the top takes ``fill_ready``, ``inv_ready`` and ``miss_valid`` into registers where they arrive. The top offers a fill in a cycle only when ``fill_ready`` was high in the cycle before and no fill was offered in that cycle, and every fill that it offers is therefore transferred in the cycle in which it is offered. The cycles that follow each transfer:

============================  ====================================================================
transfer in cycle c           cycles that follow
============================  ====================================================================
fill                          ``fill_ready`` is low in c+1. The next fill to the partition is
                              offered in c+3 at the earliest, so a partition receives at most one
                              fill every three cycles.
invalidation (``inv_ready``)  The top lowers ``inv_valid`` in c+1 and offers the next fill to the
                              partition in c+3 at the earliest.
miss request                  ``miss_ready`` is low in c+1. It is high again in c+2 when the miss
                              arbiter passes the request to the second-level cache in c+1, and
                              later when the request waits for its turn.
============================  ====================================================================

A fill that the second-level cache or a walk delivers in cycle c, with no earlier fill or invalidation queued for the partition, is offered in c+2 when ``fill_ready`` was high in c+1.

The configuration channel carries one access at a time. The top raises ``cfg_req`` for one cycle and waits for the ``cfg_ack`` pulse, which comes two to eight cycles later, before the next access. The partition uses ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` only as they are in the cycle of ``cfg_req``. A read of an unmapped or write-only address returns 0, and a write to it is ignored.

Partition registers, by word address:

=======  ======  =====  ===============================================
address  access  reset  meaning
=======  ======  =====  ===============================================
4w       rw      ones   window w base, address bits 43:12
4w+1     rw      ones   window w base, address bits 63:44 in bits 19:0
4w+2     rw      0      window w limit, address bits 43:12
4w+3     rw      0      window w limit, address bits 63:44 in bits 19:0
0x20     ro      0      bits 5:0 parked entries, bits 15:8 busy slots (a bit a slot)
=======  ======  =====  ===============================================

Here w runs from 0 to 7. Bits that a register's row does not name read 0, so "ones" means bits 19:0 or 31:0 as the field is wide. Bits 31:20 of words 4w+1 and 4w+3 ignore writes. After reset every window is empty, because its base lies above its limit.

Top pfu_top
-----------

===============  ===  ====  =================================================================
port             dir  bits  meaning
===============  ===  ====  =================================================================
core_clk         in   1     core clock, 1.0 GHz
core_rst_n       in   1     core reset, active low, asynchronous assertion
mgmt_clk         in   1     management clock, 250 MHz, asynchronous to core_clk
mgmt_rst_n       in   1     management reset, active low, asynchronous assertion
rp{i}_in_valid   in   1     root port i: header offered
rp{i}_in_ready   out  1     root port i: header accepted
rp{i}_in_hdr     in   176   root port i: inbound header
rp{i}_out_valid  out  1     root port i: outbound header offered
rp{i}_out_ready  in   1     root port i: outbound header accepted
rp{i}_out_hdr    out  180   root port i: outbound header
axi_arvalid      out  1     walk read address valid
axi_arready      in   1     walk read address ready
axi_araddr       out  48    byte address, 8-byte aligned
axi_arid         out  3     walk number
axi_arlen        out  8     always 0
axi_arsize       out  3     always 3
axi_arburst      out  2     always 01
axi_rvalid       in   1     read data valid
axi_rready       out  1     read data ready
axi_rdata        in   64    read data
axi_rid          in   3     walk number
axi_rresp        in   2     00 OKAY, any other value faults the walk
axi_rlast        in   1     ignored, every read is one beat
inv_valid        in   1     invalidation offered
inv_ready        out  1     invalidation completed
inv_data         in   64    invalidation (below)
reg_req          in   1     register request, four-phase, mgmt_clk
reg_ack          out  1     register acknowledge
reg_write        in   1     write when high
reg_addr         in   16    byte address, bits 1:0 ignored
reg_wdata        in   32    write data
reg_rdata        out  32    read data, valid while reg_ack is high
scan_en          in   1     scan shift enable
scan_in          in   36    chains 8i to 8i+7 run through u_port{i}, 32 to 34 through the top on core_clk, 35 on mgmt_clk
scan_out         out  36    chain outputs
===============  ===  ====  =================================================================

Here i runs from 0 to 3. Ports of root port i reach partition ``u_port{i}`` directly.

Invalidation data:

========  =====  =========================================
field     bits   meaning
========  =====  =========================================
kind      1:0    00 PASID, 01 function, 10 global, 11 none
port      3:2    root port
function  11:4   function
pasid     31:12  PASID
reserved  63:32  ignored
========  =====  =========================================

PASID and function invalidations apply to one port, global ones to all four. The transfer on ``inv_valid`` and ``inv_ready`` marks completion: afterwards no header leaves any north port with a policy entry that was read from memory before the invalidation was offered and that the invalidation covers. Software therefore changes the table in memory first and then invalidates. The top carries one invalidation at a time and takes it in three steps, each after the last has finished:

1. Every walk whose key the invalidation covers is marked. A marked walk's fill is delivered with ``fill_install`` low and is installed in neither cache.
2. The second-level cache is cleared of the covered keys. A PASID invalidation takes a read and a write of the tag macro, a function invalidation a sweep of 256 sets at two tag cycles a set, and a global one a single cycle. No new miss is taken into the second-level cache during this step.
3. The invalidation is sent to the partition or partitions behind every fill queued for them earlier, and the top waits for each to complete it. ``inv_ready`` rises two cycles after the ``inv_ready`` of the last partition to complete.

Walks. The top reads memory only for walks, one 8-byte beat a read, with ``axi_arid`` the walk number (0 to 7) and at most eight reads outstanding. Responses may return in any order. A beat whose ID has no walk waiting for it is taken and dropped. The memory side of the AXI4 interface is reset by ``core_rst_n`` as well, so it drops reads outstanding at a core reset.

Misses from the four partitions are served round robin, one a cycle. A miss that hits the second-level cache is filled from it. A miss whose key has a walk under way waits for that walk. Otherwise a walk starts when one of the eight is free.

Register port
-------------

The register port is a four-phase handshake on ``mgmt_clk``. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the top raises ``reg_ack`` once the access is done (with ``reg_rdata`` for a read), the requester drops ``reg_req``, and the top drops ``reg_ack``. The requester keeps the request fields stable from the rise of ``reg_req`` to the rise of ``reg_ack``, and raises no new request until ``reg_ack`` is low. An access that is not mapped reads 0 and ignores a write, and is acknowledged like any other.

The request crosses into ``core_clk`` through a synchronised request level, and the acknowledge returns through a synchronised acknowledge level. The core side captures the request fields in ``core_clk`` registers when it sees the synchronised request, and acts only on the captured copy.

Register map, by byte address:

===============  ======  =====  ===========================================================================
address          access  reset  meaning
===============  ======  =====  ===========================================================================
0x0000           ro      -      identification, 0x5046_5501
0x0004           ro      0      bit 0 invalidation under way, bits 11:8 walks under way
0x0008           rw      0      bits 15:0 count of faulted walks, saturating
0x0800 + 8n      rw      -      directory-pointer entry n, bits 31:0 (n = {port, function[4:0]})
0x0804 + 8n      rw      -      directory-pointer entry n, bits 63:32
0x1000 + 0x400i  rw      -      partition i register at word (address - 0x1000 - 0x400i) / 4, i = 0 to 3
===============  ======  =====  ===========================================================================

Bits that a register's row does not name read 0. Bit 0 of 0x0004 is set from the cycle after an invalidation is first offered on ``inv_valid`` to the cycle of its transfer, both included. In bits 11:8 a walk counts from its start until its last fill has left the walker and its second-level install, if any, is written.

A write to 0x0008 clears the count when bit 31 of the write data is set and is otherwise ignored. The core reset also clears the count, and the management reset does not. Every faulted walk counts, one whose directory-pointer entry is not present included.

Resets
------

``core_rst_n`` and ``mgmt_rst_n`` are asserted asynchronously and released through synchronisers in their own clock. The synchronised core reset reaches every partition's ``rst_n`` through a pipelined tree, so every part of the core domain leaves reset in the same cycle. While its logic is in reset no port accepts a transfer: ``reg_ack`` is low, and so is ``rp{i}_out_valid``. ``rp{i}_in_ready``, ``inv_ready``, ``axi_arvalid`` and ``axi_rready`` are low from the assertion of ``core_rst_n`` until the core domain has left reset, whatever the pulse width, so a header or invalidation offered in that time stays offered and is taken after the reset. The walker leaves reset at the fifth rising edge of ``core_clk`` after ``core_rst_n`` rises (two synchroniser flops and three tree stages), and ``axi_rready`` rises at the sixth.

Core reset alone
  Every header, miss, fill, walk and invalidation in the core domain is dropped, both caches are emptied and the peer windows return to their reset values. The directory-pointer table keeps its contents. A register access that the core side had not finished is performed again from the captured request once the core side leaves reset, because the request is still raised, and is then acknowledged once. An invalidation offered during the reset is taken after it.

Management reset alone
  The management side drops ``reg_ack`` and forgets the request. An access that the core side has already captured is completed in the core domain, and its acknowledge is discarded. The management side accepts a new request only when the core side reports that it is idle, so a new request after a short reset can never take the acknowledge or data of the old one. Traffic on the root ports, walks and invalidations is not affected.

  This rule holds with ``core_clk`` at least as fast as ``mgmt_clk``, as at the specified 1.0 GHz and 250 MHz. A request that a short management reset drops reaches the core side within about three core cycles, long before the management side leaves reset. With the core clock at 125 MHz or slower against a 250 MHz management clock, the dropped request can still be on its way into the core side when the management side reads it as idle, and the next request then takes the old one's acknowledge and data. The bench's ``slow_core`` run (``make bench-slow-core``) shows this and fails.

Partition reset
  ``rst_n`` of ``pfu_port`` behaves as the core reset does for one partition. It is driven only by the top's reset tree.

Requests that meet
------------------

===============================================  ==================================================
case                                             outcome
===============================================  ==================================================
fill and invalidation of one key, one partition  applied in the order accepted; a fill accepted
                                                 before a covering invalidation is cleared by it,
                                                 one accepted after it is installed
invalidation while a slot waits for that key     the slot discards its fill, held or still to come,
                                                 and sends its miss again once the old fill arrives
invalidation while a walk for that key runs      the walk is marked and its fill is not installed
two misses of one key from one partition         the second joins the first's slot, no new request
misses of one key from two partitions            separate keys (the port is part of the key)
misses of one key while its walk runs            the later miss waits for the same walk
headers of one function, posted write parked     every later read, write and atomic of the
                                                 function parks behind it, and they leave in order
register write and a walk using the same         order free: the walk reads the entry before or
directory-pointer entry                          after the write
register write to a peer window and a header     order free, within the cycles of the write's
using the window                                 crossing; headers accepted after cfg_ack see it
second register request before reg_ack falls     not allowed
two invalidations                                one at a time, in the order offered
===============================================  ==================================================
