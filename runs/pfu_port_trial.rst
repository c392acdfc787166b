pfu_port trial synthesis and placement
======================================

The partition was taken from RTL through synthesis, scan insertion, floorplan, power grid, global and
detailed placement with ``make port-place`` (8 threads). Timing was judged after detailed placement at
SS (0.63 V, 100 C) with placement wire estimates, 5% derates on cells and nets, 10% on the macros, 30 ps
setup uncertainty and ideal clocks. Scan flops and the 55 clock gates were in. Six placement runs
followed successive landings of the RTL, and runs 1, 4, 5 and 6 decided something. Runs 1 to 5 had
four context-cache ways. Run 6 has two, with ``rst_n`` registered once inside the partition
(``local_rst_n``), and used the scripts as they stand. ``runs/index.rst`` lists every run.

Trial synthesis
---------------

Synthesis ran in ORFS with the flow's own settings (``flow/pfu_port/config.mk``: slow corner, LVT and
RVT, flat). For 4 and 3 ways the default of ``CONTEXT_WAYS`` was changed in a copy of the RTL under the
build folder. Counts are from Yosys's statistics of the mapped netlist, and logic is every standard
cell other than buffers and ties.

.. list-table::
   :header-rows: 1

   * - ``CONTEXT_WAYS``
     - 4
     - 3
     - 2
   * - standard cells
     - 34,534
     - 32,192
     - 29,946
   * - logic (no buffers, no ties)
     - 31,569
     - 29,451
     - 27,537
   * - flops
     - 7,132
     - 6,748
     - 6,363
   * - clock gates
     - 55
     - 55
     - 55
   * - buffers from mapping
     - 2,963
     - 2,739
     - 2,407
   * - macros
     - 9
     - 8
     - 7
   * - standard cell area (Liberty)
     - 4,760 um2
     - 4,442 um2
     - 4,146 um2

A way costs 384 flops (64 valid bits and 64 five-bit function numbers) and about 2,000 logic cells,
as the plan expected. The specification accepts 2 to 4 ways after trial synthesis,
and 2 comes nearest its 24,000 cells a partition, so the RTL's default of 2 stands. Throughput does not
depend on the number of ways. Nothing was added to or taken from the function to meet the estimate.

At two ways the partition is still 3,537 logic cells (15%) above the estimate. A synthesis of the
same RTL with ``SYNTH_HIERARCHICAL = 1`` shows where the cells are. It counts 38,551 cells, 29% more
than the flat netlist, because nothing is optimized across unit boundaries, so its figures give
shares rather than exact counts.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - contents
   * - replay queue (``u_replay``)
     - 12,489
     - 931
     - for each of 32 entries a function number, a next pointer and a slot number (5, 5 and 3 bits)
       and ten state bits, a wait queue of 32 entry numbers, the per-function order and the search
       for the oldest eligible entry across all 32
   * - context cache (``u_context``)
     - 6,396
     - 941
     - valid and function flops (384 a way), 128 replacement bits, their set multiplexers and the
       invalidation compares
   * - peer windows (``u_windows``)
     - 4,574
     - 952
     - 832 base and limit flops, 120 compare flags, 16 comparators of 52 bits in four pieces
   * - north port (``u_north``)
     - 3,432
     - 1,279
     - output register (180) and a six-entry skid buffer (1,080) that lets ``out_ready`` be
       registered
   * - ingress (``u_ingress``)
     - 3,360
     - 716
     - P0 and P1 header registers (352), fill and invalidation capture, set decoders
   * - miss slots (``u_slots``)
     - 3,127
     - 630
     - eight slots of key, fill entry, count and state
   * - configuration (``u_cfg``)
     - 1,913
     - 75
     - access registers, window write decode and the read multiplexer over the 16 window registers
   * - posted-order tracker (``u_tracker``)
     - 1,397
     - 224
     - 32 six-bit counts and their non-zero flags
   * - P2 and P3 registers (``pfu_port``)
     - 1,072
     - 448
     - header, entry and function-select registers
   * - policy stage, hashes, park decision
     - 729
     - 182
     - P4 header register and checks

Against the plan's list of large parts, two items are new. The skid buffer in the north port holds
1,080 flops and a six-to-one multiplexer of 180 bits, which the plan's estimate did not include.
The replay queue's order keeping is the largest unit, and the plan gave it no separate size. The
context cache at two ways is smaller than the plan's 2,304 valid and function flops because the RTL
keeps five bits of function number (functions 0 to 31 are served) instead of eight.

Outline
-------

The outline comes from trial synthesis with scan flops in and 15% of growth from placement to routing,
at 52% utilization and 2.5 to 1. Runs 1 to 5 used the first derivation, from run 1 at four ways. The
outline was derived again from run 6 at two ways, and ``flow/pfu_port/floorplan.tcl`` and the floorplan
check (two tag macros, from the RTL's ``CONTEXT_WAYS``) follow it.

.. list-table::
   :header-rows: 1

   * - step
     - 4 ways (run 1)
     - 2 ways (run 6)
   * - standard cells after the scan swap, mapping buffers removed
     - 5,141 um2
     - 4,432 um2
   * - with 15% growth
     - 5,912 um2
     - 5,097 um2
   * - with the macros (by their LEF)
     - 8,228 um2
     - 7,237 um2
   * - core at 52%
     - 15,823 um2
     - 13,918 um2
   * - core at 2.5 to 1
     - 79.6 x 198.9 um
     - 74.6 x 186.5 um
   * - core on the site and row grid
     - 1,474 sites, 737 rows: 79.596 x 198.99 um
     - 1,382 sites, 691 rows: 74.628 x 186.57 um
   * - die, with a 1.08 um margin
     - 81.756 x 201.15 um
     - 76.788 x 188.73 um

At two ways the column is 10% wider and 7% taller than the plan's 70 x 176 um, and 6% narrower than
the four-way outline, so the top's die is 20 um narrower than with four ways. The width is the figure
that moves every top wire.

Run 6: two ways, registered reset
---------------------------------

::

   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   final | ... |    1.176 |   -17600.0 |        0.0 |      0 | u_replay.slot\[88\]$_DFFE_PP_/D
   constraints: check_setup clean (0 scan inputs not yet stitched)
   worst slack max 3.5
   tns max 0.0
   Design area 6924 um^2 50% utilization.

.. list-table::
   :header-rows: 1

   * - figure at SS after detailed placement
     - run 5 (4 ways)
     - run 6 (2 ways)
   * - setup WNS
     - +14.2 ps
     - +3.5 ps
   * - setup TNS
     - 0
     - 0
   * - hold WNS at FF, ideal clocks, unrepaired
     - -12.4 ps
     - -16.0 ps (137 endpoints)
   * - routing overflow, last routability pass
     - 70.8 (623 tiles, 1.24%)
     - 70.9 (568 tiles, 1.28%)
   * - standard cells placed, taps included
     - 37,115 (5,442 um2)
     - 32,292 (4,784 um2)
   * - utilization (floorplan check)
     - 49.0%
     - 49.7%

The placed cells of run 6 are 6,363 scan flops, 55 clock gates, 2,354 buffers (554 of them at the
ports), 3,161 inverters, 17,958 other logic cells, 189 ties and 2,212 taps and end caps. Without the taps,
placement has added 6.5% to the 4,432 um2 of the derivation, under half of the 15% allowed.

The worst path runs from ``s2_entry[0]`` to the replay queue's slot field of entry 29
(``u_replay.slot[88]``): 18 cells, four of them placement buffers, 931 ps of arrival against 935 ps
required. The next four end on other entries' slot fields from the same start. The reset no longer
appears among the worst paths, since ``local_rst_n`` leaves its tree a whole cycle. With 3.5 ps left,
the clock tree's skew and routed wires decide this path, so it is the one to watch after the tree.

``scripts/check_floorplan.py`` passed on this database (utilization 49.7%, cells 4,784 um2, macros
2,140 um2, core 13,923 um2, 8 chains of 795 or 796 flops, 590 ports on their edges).

The placed partition of run 6:

.. image:: pfu_port_placed.png

Flow gates
----------

The flow through global placement stops, as CI needs, on four kinds of bad input. The procedures are in
``flow/pfu_port/checks.tcl``, and every stage calls them on what it reads and on what it writes.

.. list-table::
   :header-rows: 1

   * - gate
     - how
     - where
   * - a constraint that matches nothing
     - every warning while the SDC is read (such as STA-0366, port not found) is an error
     - every stage, on reading the SDC
   * - an unconstrained endpoint
     - ``check_setup`` with all its checks (unconstrained endpoints, inputs and outputs without a
       delay, unclocked registers, loops); a scan input is excused only while it is open, between the
       scan swap and the stitching after global placement
     - every stage after reading the SDC, and again after stitching and repair
   * - an illegal macro
     - each macro fixed, inside the core, on the manufacturing grid and overlapping no other;
       ``check_placement`` for the cells
     - after macro placement, at the start of placement, after detailed placement
   * - an unconnected supply
     - every supply pin of every instance on a net of its kind, then ``check_power_grid`` on VDD and
       VSS (``-floorplanning`` until the cells are placed)
     - after the grid, at the start of placement, after detailed placement and ``global_connect``

Each gate failed once on a bad input from ``tests/cases/``, run on copies of run 6's databases in a
folder of their own, so that nothing is overwritten (``B`` is the run's build folder)::

   PORT_SDC=tests/cases/pfu_port_unmatched.sdc PORT_BUILD=$B/cases/unmatched ... openroad flow/pfu_port/pdn.tcl
   [WARNING STA-0366] port 'in_stall' not found.
   Error: pdn.tcl, 2 constraints: tests/cases/pfu_port_unmatched.sdc gives 1 warnings, first: [WARNING STA-0366] port 'in_stall' not found.

   PORT_SDC=tests/cases/pfu_port_unconstrained.sdc PORT_BUILD=$B/cases/unconstrained ... openroad flow/pfu_port/pdn.tcl
   constraints: Warning: There are 181 output ports missing set_output_delay.
   constraints: Warning: There are 6544 unconstrained endpoints.
     out_hdr[0] ...
   Error: pdn.tcl, 2 constraints: check_setup finds 2 kinds of unconstrained or unclocked logic

   PORT_BUILD=$B openroad tests/cases/pfu_port_macro_overlap.tcl
   PORT_BUILD=$B/cases/macro_overlap ... openroad flow/pfu_port/place.tcl
   macros: u_context.g_way\[1\].u_tag.u_macro overlaps u_context.g_way\[0\].u_tag.u_macro
   Error: place.tcl, 4 macros: 1 illegal placements

   PORT_BUILD=$B openroad tests/cases/pfu_port_supply_open.tcl
   PORT_BUILD=$B/cases/supply_open ... openroad flow/pfu_port/place.tcl
   supplies: u_context.u_policy.u_macro/VDD is not on a POWER net
   Error: place.tcl, 5 supplies: 1 supply pins unconnected

The elided part is ``PORT_FLOW=flow/pfu_port DONT_USE_CELLS=...`` as ``flow/port.mk`` sets it. Each run
exited 1 and wrote no database. One attempt at the unconstrained case, which took the output delays away
with ``unset_output_delay``, passed the gate: OpenSTA then left the ports unconstrained while
``check_setup`` still counted them as delayed. The case file is therefore a copy of the SDC with the two
lines left out.

The floorplan check fails as it should on the database that ``tests/cases/pfu_port_macro_moved.tcl``
writes from run 6, with the policy macro moved 12 um off the east edge and mirrored (exit 1)::

   MISS macro u_context.u_policy.u_macro (MY) has its pins on the east, away from the spine
   MISS 189 rows enter a macro keep-out
   MISS 1453 cells inside macro keep-outs
   FLOORPLAN CHECK FAILED: 8 misses

Given a database that does not exist, it stops with exit 2.

Run 1: setup missed by 116 ps
-----------------------------

::

   worst slack max -116.2
   tns max -457976.5
   violators by endpoint pin: we_in 4 D 2690 SE 3734 raddr_in[3] 2 ENA 1

3,734 of the 6,418 failing endpoints were scan-enable pins. The flow leaves ``scan_en`` free so that
shift paths get hold repair, and so timed its tree to 7,052 flops in one 1 ns cycle. It needs only to
settle within a 5 ns shift cycle, so the flow's branch of ``func.sdc`` now gives it a multicycle of 5
(hold 4). Sign-off reads the other branch and holds ``scan_en`` by case analysis.

The other 2,690 ran from a replay-queue read to the context cache's function and valid flops::

   239.8  239.8 v u_replay.g_macro[3].u_headers.u_macro/rdata_out[42] (fakeregfile_32x46)
    ...   24 cells of select and decode
    36.2 1056.1 ^ _61281_/Y (OA21x2_ASAP7_75t_R)
         1056.2 ^ u_context.way_function[837]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
         -114.8   slack (VIOLATED)

This path was reported to the RTL's authors. The later landings no longer show it.

Run 4: the reset port at 1 ps
-----------------------------

Setup was met (``worst slack max 1.0``, ``tns max 0.0``), but the worst path started at ``rst_n``::

   420.00  420.00 v input external delay
    25.31  450.44 v input5837/Y (BUFx12f_ASAP7_75t_L)
   ...     five buffers of the reset tree, then three gates
     0.06  945.96 v u_slots.waiting[3]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
             0.97   slack (MET)

The reset port drove its flops directly: 420 ps outside, then 360 ps of buffer tree. With the clock
tree's latency added this would fail. A register on ``rst_n`` inside the partition, counted in the top's
pipelined reset tree, leaves the whole cycle to the tree. This was reported to the RTL's authors. In run 5
the path is no longer among the five worst.

Run 5: setup met at placement
-----------------------------

::

   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   final | ... |   15.308 |   -17600.0 |        0.0 |      0 | u_context.g_way\[0\].way_valid\[4...
   worst slack max 14.2
   tns max 0.0
   Design area 7758 um^2 49% utilization.

The worst paths at SS after detailed placement:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - slack
   * - ``u_ingress.p1_fill_set[1]``
     - ``u_context.g_way[0].way_valid[40]``
     - 14.21 ps
   * - ``out_ready`` (520 ps outside)
     - ``u_north.count[3]``
     - 17.70 ps
   * - ``u_ingress.s1_key[22]``
     - ``u_context.g_way[0].way_valid[58]``
     - 17.73 ps

The fill's set select reaches the valid flops through 15 cells (933 ps of arrival), so it has little
room for routed wires and the clock tree's skew. A register stage on the decoded set, or fewer
levels of select, would give it room. This was reported to the RTL's authors.

Cells of run 5:

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - placed
   * - flops (scan flops once placed)
     - 7,131
     - 7,131
   * - clock gates
     - 55
     - 55
   * - buffers (mapping, then repair and port buffers)
     - 3,193
     - 2,414
   * - inverters
     - 3,125
     - 3,125
   * - other logic
     - 21,649
     - 21,649
   * - ties, taps and end caps
     - 2
     - 2,741
   * - macros
     - 9
     - 9
   * - all
     - 35,164
     - 37,124
   * - standard cell area
     - 4,840 um2 (Liberty)
     - 5,442 um2

The mapping buffers are removed at the floorplan and repair adds its own. Of the placed logic, 32% is
LVT and 68% RVT, with no SLVT. The macros take 2,316 um2 by their LEF.

``scripts/check_floorplan.py`` passed on this database (utilization 49.0%, 8 chains of 891 or 892 flops,
590 ports on their edges), and ``signoff run signoff/pfu_port.toml --early`` gave SIGNOFF PARTIAL with
lock, placement, exceptions, constrained and sdc passing (30,418 timed endpoints, 2 exceptions).

Not yet checked
---------------

Hold was not judged at placement, because the clocks are ideal before the tree. Nothing was routed in
these runs, so the 15% growth and the congestion at the macros' pin edges are not measured here.
``signoff run --early`` was not run on run 6. The macro timing comes from typical-only views with a 10%
derate, so every slack here is an estimate.
