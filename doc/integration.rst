Integration notes
=================

``pfu_top`` is delivered to chip integration as one hard block. It contains four placements of the hardened partition ``pfu_port``, one for each root port, and the top's own logic and macros in a centre column between the second and third partitions. The processor carries two of these blocks. Ports, formats and register maps are given in the interface manual, and the structure, floorplan derivations and timing budgets in the specification.

The delivered block is release 1.0.2: run port-24 of the partition and run top-31 of the top, both signed off (record "Release 1.0.2"). Each figure names its run. Where a section gives runs port-19 and top-23, those are release 1.0's, and they were not measured again since. The sections on static drop, flat timing, and margins give release 1.0.2's figures. ``signoff/pending`` lists the open items: ``scan_en`` is untimed in the top's sign-off (section "Scan").

Levels and outlines
-------------------

The partitions stand in a row along the block, from west to east ``u_port0``, ``u_port1``, the centre column, ``u_port2`` and ``u_port3``. Every instance has the orientation R0, so all four share one netlist, one set of pin positions and one constraint set. Their origins lie on a 0.192 um grid, a common multiple of the M4, M6 and M7 pitches, so that every copy's pins land on the top's tracks. ``u_port1`` and ``u_port2`` abut the centre column. The channels west of ``u_port1`` and west of ``u_port3``, and the margin east of ``u_port3``, are 9.996 um wide, the west margin 4.992 um and the north margin 5.19 um. A routing band 21.888 um tall runs along the south edge under the whole row, with twelve rows of cells at its foot for the clock trunk and the repeaters of the band's wires. Sizes and origins are those of run top-10's DEF.

=============  ===================  ========================  ===========  ==============
item           size (um)            origin in pfu_top (um)    orientation  signal layers
=============  ===================  ========================  ===========  ==============
``pfu_top``    412.032 x 217.92     0, 0                                    M1 to M7
``pfu_port``   76.788 x 191.43      (below)                   R0           M1 to M6
``u_port0``                         4.992, 21.888
``u_port1``                         91.776, 21.888
centre column  69.9 wide            168.564 to 238.464 in x                (top logic)
``u_port2``                         238.464, 21.888
``u_port3``                         325.248, 21.888
=============  ===================  ========================  ===========  ==============

The partition's core is 74.628 x 189.27 um inside a margin of 1.08 um, and the top's core has the same margin. The top cannot route across a partition, so the partitions' east-edge buses of ``u_port0``, ``u_port2`` and ``u_port3`` drop down the channel east of each partition into the band and reach the centre column from below. ``u_port1``'s bus enters the column directly. The wire from ``u_port3`` is about 220 um and the one from ``u_port1`` about 20 um. Each east-edge output of ``u_port0``, ``u_port2`` and ``u_port3`` (67 each) drives only the channel's wire, to a BUFx12f in the band's rows below its pin, which drives the band's wire to the column: driven from the partition, those wires had up to 320.7 ps of slew at the first repeater (run top-19). M8 and M9 carry only power.

Both outlines were fixed from trial synthesis (``runs/pfu_port_trial.rst``, ``runs/pfu_top_floorplan.rst``) and are larger than the plan's 70 x 176 um column because the partition has more cells than estimated.

Partition pins
--------------

Pins are placed by edge so that the header flows from south to north and the connections to the top leave from the lowest part of the east edge. Positions are in the partition's own frame, from the abstract of run port-13 (``build/pfu_port/views/pfu_port.lef``). The pin placer chooses the positions inside the regions that ``flow/pfu_port/floorplan.tcl`` sets, so a new floorplan may move them within those regions, and the abstract of the run in hand is the reference.

=====  ============================================  ====  =====  ========================  ==========
edge   ports                                         pins  layer  position (um)             pitch (um)
=====  ============================================  ====  =====  ========================  ==========
south  ``in_valid``, ``in_ready``, ``rst_n``,        4     M5     x 38.220 to 38.508        0.096
       ``core_clk``
south  ``in_hdr[175:0]``                             176   M5     x 40.428 to 57.228        0.096
north  ``out_hdr[179:0]``                            180   M5     x 19.116 to 36.300        0.096
north  ``out_valid``, ``out_ready``                  2     M5     x 38.316 and 38.412       0.096
east   fill channel (``fill_*``)                     71    M4     y 21.228 to 27.948        0.096
east   miss channel (``miss_*``)                     33    M6     y 27.664 to 31.760        0.128
east   configuration channel (``cfg_*``)             75    M4     y 28.428 to 35.532        0.096
east   invalidation channel (``inv_*``)              32    M6     y 31.888 to 35.856        0.128
west   ``scan_out[7:0]``                             8     M6     y 2.064 to 2.960          0.128
west   ``scan_en``                                   1     M6     y 95.760
west   ``scan_in[7:0]``                              8     M4     y 188.652 to 189.324      0.096
=====  ============================================  ====  =====  ========================  ==========

``core_clk`` sits at x 38.508 um, next to the centre of the south edge (38.394 um). The supply pins ``VDD`` and ``VSS`` are the partition's M6 straps, which cross its whole core width (1.08 to 75.708 um) at a pitch of 5.4 um.

Top pins
--------

Positions are in the top's frame, from the DEF of run top-18; the floorplan script that sets them has not changed since, and runs top-21 and top-23 use it. The regions are set in ``flow/pfu_top/floorplan.tcl``: each root port's pins under and over its own partition, the walk, invalidation and register ports north of the centre column, the core clock and reset south of it, and scan on the west and east edges.

=====  ======================================================  ==================  ==========================
edge   ports                                                   pins and layers     position (um)
=====  ======================================================  ==================  ==========================
south  ``rp0_in_*``                                            178, M5 and M7      x 43.152 to 62.480
south  ``rp1_in_*``                                            178, M5 and M7      x 129.936 to 149.264
south  ``rp2_in_*``                                            178, M5 and M7      x 276.624 to 295.952
south  ``rp3_in_*``                                            178, M5 and M7      x 363.408 to 382.736
south  ``core_clk``                                            1, M5               x 201.516
south  ``core_rst_n``                                          1, M7               x 205.456
north  ``rp0_out_*``                                           182, M5 and M7      x 23.824 to 43.408
north  ``rp1_out_*``                                           182, M5 and M7      x 110.608 to 130.192
north  ``rp2_out_*``                                           182, M5 and M7      x 257.296 to 276.880
north  ``rp3_out_*``                                           182, M5 and M7      x 344.080 to 363.664
north  ``axi_*`` (138), ``inv_*`` (66), ``reg_*`` (83),        289, M5 and M7      x 200.076 to 238.380
       ``mgmt_clk``, ``mgmt_rst_n``
west   ``scan_en``                                             1, M6               y 18.576
west   ``scan_out`` of chains 0 to 15, 32 and 33               18, M6              y 18.704 to 20.880
west   ``scan_in`` of chains 32 and 33                         2, M4               y 20.844 and 20.748
west   ``scan_in`` of chains 0 to 15                           16, M4              y 210.156 to 211.596
east   ``scan_in`` of chains 34 and 35                         2, M4               y 2.028 and 2.124
south  ``scan_out`` of chains 16 to 23                         8, M7               x 236.560 to 237.456
east   ``scan_out`` of chains 24 to 31, 34 and 35              10, M4              y 19.980 to 20.844
east   ``scan_in`` of chains 16 to 31                          16, M6              y 209.936 to 211.856
=====  ======================================================  ==================  ==========================

Since run top-16, the outputs of chains 16 to 23 (``u_port2``'s) stand on the south edge at the east end of ``u_port2``'s column instead of the east edge, beside the partition's own scan outputs: from the east edge the path from the end of ``u_port2``'s chain 7 missed by 10.8 ps in a trial. Each root port's pins stand under or over the matching pins of its partition, 134 of each group on M5 and the rest on M7. A partition chain's input port sits at the north end beside the partitions' scan inputs, and every other scan port at the height of the band. The supply pins are the top's M9 straps, 17 for ``VDD`` and 17 for ``VSS``, 1.6 um wide over the core height, one pair every 25 um with 0.4 um between the two rails of a pair.

Clocks
------

``core_clk`` enters ``pfu_top`` at x 201.516 um on the south edge, below the centre column. A trunk of placed buffers in the band's rows reaches each partition's clock pin at the centre of its south edge, and the column's own tree. Each partition's tree is built inside it, and its insertion delay is part of its Liberty view, so the top balances its trunk to the partitions' registers rather than to their pins. ``mgmt_clk`` enters at the north centre and reaches only the management side of the register port. It does not enter the partitions. The two clocks are asynchronous, and every crossing between them is in the register port.

The top balances its trunk against the partition's mean register arrival from its clock pin, which
the partition's flow writes beside each view (``pfu_port_CORNER.latency``: 255.8 ps at SS and 160.0 ps
at FF on run port-19). BUFx12 delay buffers (six on run top-23), the partition tree's own cell, stand ahead of the
column's tap, so that the delay scales between the corners as the partition's tree does. The second-level
tag macro's clock buffer hangs two buffer levels above its nearest leaf of the column's tree, so that
the macro is clocked ahead of the column's registers (its read launches the key compare). The arrivals
of run top-23's final database against run port-19's views, from ``make top-clock-report
TOP_CLOCK_STAGE=final`` (rising edge, ps):

=================================================  ===============================  ===============================
point                                              SS                               FF
=================================================  ===============================  ===============================
partition clock pins                               159.5 to 178.6                   105.1 to 120.0
partition insertion delay, mean of its registers   255.8                            160.0
partition registers (pin and insertion delay)      415.3 to 434.4                   265.1 to 280.0
top's registers, 3,930                             383.9 to 435.9, skew 52.0        235.9 to 277.8, skew 41.9
top's SRAM clock pins, 7                           342.1 to 421.3                   214.1 to 261.0
=================================================  ===============================  ===============================

The offset between the levels is the mean arrival of the top's registers that face a partition (180 for
each, those reached from its signal pins through logic alone) less the arrival at the partition's
registers. A negative offset means that the top's registers are clocked first.

===========  ==============  ==============  =========  =========
partition    clock pin, SS   clock pin, FF   offset SS  offset FF
===========  ==============  ==============  =========  =========
``u_port0``  159.5           105.1           -10.7      -14.1
``u_port1``  164.4           109.3           -15.8      -18.7
``u_port2``  175.1           116.7           -24.6      -24.7
``u_port3``  178.6           120.0           -29.6      -29.0
===========  ==============  ==============  =========  =========

On this run the east partitions' clock pins stand up to 19.1 ps after the west ones' at SS. On run
top-21 (the same trunk script) the four pins lay within 4.4 ps of each other, and on run top-18 the east
ones stood about 20 ps after the west ones, so the spread between the branches comes from the tree
builder's run-to-run differences, not from the floorplan; one delay chain ahead of the column cannot
correct it where it appears. The partition's input minimum budget of -20 ps and the top's hold repair
cover the offset, which reaches -29.6 ps at ``u_port3`` here, and flat timing meets hold at every port
(below; the lowest is +3.2 ps at ``u_port3``'s ``out_*`` inputs at FF). Run top-10
had balanced its trunk against views written without wires (138 to 209 ps of clock tree path at SS), and
the flat run found its column up to 186 ps ahead of ``u_port3``'s registers.

Resets
------

``core_rst_n`` enters at the south centre and ``mgmt_rst_n`` at the north centre. Either may be a pulse of any length, asserted and released asynchronously. Each is released through a reset synchroniser in its own clock inside the top. The synchronised core reset passes a trunk flop, then one flop for each partition and one for the top's logic, and each partition registers its ``rst_n`` once more, so all partitions and the top leave reset in the same cycle. ``rst_n`` of a partition is synchronous to ``core_clk`` and is driven only by that tree. The AXI4 memory side must be reset by ``core_rst_n`` as well. What a reset of one domain alone does is given in the interface manual.

Scan
----

Scan is full, with 36 chains that each stay on one clock. Lengths are those that the scan shift simulation traced on the final netlists of runs top-23 and port-19 (``make scan-sim-top``, which passed).

==========  ==============================  ========  ===================  ================================
chains      path                            clock     flops in each chain  ports
==========  ==============================  ========  ===================  ================================
8i to 8i+7  through ``u_port{i}``           core_clk  795 or 796           i = 0, 1 west, i = 2, 3 east
32 to 34    top logic                       core_clk  1,309 or 1,310       32 and 33 west, 34 east
35          top logic, register port side   mgmt_clk  88                   east
==========  ==============================  ========  ===================  ================================

``scan_en`` is also the test enable of every clock gate and must be held low in functional mode. Chains shift at 200 MHz on every clock, with a budget of 1.5 ns on every port in shift. A change of ``scan_en`` between shift and capture must settle within one shift period, 3.5 ns after its 1.5 ns budget. The partition's sign-off times it so in its shift mode, to every SE pin and clock-gate test enable at both corners. The top's sign-off holds ``scan_en`` in both modes, because chain 35 shifts on ``mgmt_clk`` and its paths there would fall under the 1 ns bound of the register port's crossings, so at the top only the flow times ``scan_en``, with the same 3.5 ns into both clocks' registers (``signoff/pending``). The longest chain takes 1,310 cycles, 6.6 us at 200 MHz.

Power grid
----------

=========  =================================================  =========================  ===========
level      layers                                             supply pins                static drop
=========  =================================================  =========================  ===========
partition  M1 and M2 rails, M5 and M6 straps at 5.4 um,       M6 straps                  1.0%
           M5 at 1.08 um over each macro
top        M1 and M2 rails in the rows, M5 and M6 straps at   M9 straps                  2.0%
           10.8 um outside the partitions, M5 at 2.16 um
           over each macro, M7 straps at 10.8 um over the
           whole die, M8 and M9 at 25 um
chip       bumps on a pitch of 50 um or less for each rail                               3% in all
=========  =================================================  =========================  ===========

The top's M7 straps land on the partitions' M6 straps, and the top's own M5 and M6 straps stop 0.5 um short of each partition. The 3% static drop of each rail is divided between the partition and the top's grid, since their drops add, and the chip must feed M9 from bumps at the stated pitch. The analysis takes each 64x256, 256x64 and 256x128 macro at 4 mW and each smaller macro at 1.5 mW.

The measured drops, from sign-off on each level and their sum from ``make ir-split`` (``build/reports/ir_split.txt``):

====  ==================  ================  ======  =====
rail  pfu_port (port-24)  pfu_top (top-31)  sum     limit
====  ==================  ================  ======  =====
VDD   0.789%              1.534%            2.323%  3%
VSS   0.804%              1.716%            2.521%  3%
====  ==================  ================  ======  =====

The top meets its 2.0% with M7 straps at 5.4 um, M8 at 12.5 um and M6 straps over its macros. The
partition meets its 1.0% with its core straps stopping 1 um short of each macro (run port-11, with
2 um, read 1.42% on VDD along the policy macro's north edge). The sum adds two
separate analyses, and the top's analysis takes each partition as one load at the power of the
partition's own sign-off run. No analysis of both grids together was run.

Macros
------

Every SRAM is a platform macro behind a project wrapper. The count below was taken from the final netlists of runs port-19 and top-23. At ``CONTEXT_WAYS`` = 2 the block holds 34 macros, 7 in each partition and 6 in the top. At four ways each partition would hold two more tag macros, 42 in all.

=======  ======================  =====  =================================================  ==============
level    master                  count  instance                                           use
=======  ======================  =====  =================================================  ==============
port     ``fakeram7_64x28``      2      ``u_context.g_way[0..1].u_tag.u_macro``            context tags
port     ``fakeram7_64x256``     1      ``u_context.u_policy.u_macro``                     policy entries
port     ``fakeregfile_32x46``   4      ``u_replay.g_macro[0..3].u_headers.u_macro``       replay queue
top      ``fakeram_256x128``     1      ``u_l2_cache.u_tags.u_macro``                      second-level
                                                                                           tags
top      ``fakeram_256x64``      4      ``u_l2_cache.g_entry[0..3].u_entries.u_macro``     second-level
                                                                                           entries
top      ``fakeregfile_128x64``  1      ``u_walker.u_pointers.u_macro``                    directory
                                                                                           pointers
=======  ======================  =====  =================================================  ==============

In the top, ``g_entry[0]`` and the tag macro stand on the column's west edge (orientation MY, from y 63.744 um) and ``g_entry[1..3]`` on its east edge from y 23.04 um, with the directory-pointer table above them at y 151.104 um. The platform's SRAMs have no layout, so their cells are empty in the GDS of both levels, and the SRAMs' own layout must be merged into them at integration.

Port budgets
------------

Budgets are input and output delays from the mean clock arrival at the registers. Every port of ``pfu_top`` is driven by BUFx4_ASAP7_75t_R and loaded with 10 fF.

=================================  ======================  ===============================
interface                          side                    budget
=================================  ======================  ===============================
root port i in (``rp{i}_in_*``)    south, under u_port{i}  400 ps, both directions
root port i out (``rp{i}_out_*``)  north, over u_port{i}   500 ps, both directions
walks (``axi_*``)                  north centre            550 ps
invalidations (``inv_*``)          north centre            450 ps
registers (``reg_*``, mgmt_clk)    north centre            1.8 ns
scan (``scan_*``)                  west and east           1.5 ns in shift, 500 ps in func
clocks and resets                  as above                drive and load only
=================================  ======================  ===============================

Partition budgets
-----------------

The partition has one constraint set for its four places (``constraints/pfu_port/func.sdc``, with the
same figures under ``[[timing.port]]`` in ``signoff/pfu_port.toml``). A budget is the delay outside the
partition, counted from the mean clock arrival at the partition's registers: the maximum is timed at
SS for setup and the minimum at FF for hold. The budgets were set once more from the first flat run
(``runs/flat_timing.rst``, runs port-10 and top-10), as follows.

The flat run's worst path through each port group was split into the time inside the partition, the
time in the top (its port wires, repeaters and logic) and the offset between the launching and the
capturing clock. At SS, with 30 ps of setup uncertainty, a port path has 970 ps less the capturing
register's setup time. The split showed three causes of the misses, none of them a budget too small
for the wire alone.

- Clock offset. The partition's views had been written from an extraction that left the wires out of
  their timing, so their clock tree paths read 138 to 209 ps at SS where the partition's registers sit
  250 ps after its clock pin on average. The top's trunk was balanced against the short figure, and its
  column registers were clocked up to 186 ps ahead of the registers of ``u_port3``. The views are now
  written from a SPEF read back for their corner, with the mean register arrival beside them
  (``pfu_port_CORNER.latency``: 250.5 ps at SS, 191.3 ps at TT and 157.4 ps at FF on run port-10),
  and the trunk is balanced against that figure.
- Logic after an east-edge pin. ``fill_ready`` left ``u_port3`` 308 ps after its clock and then met
  210 ps of repeated wire and 446 ps of the fill queue's logic before a register (657 ps in the top at
  SS against the 550 ps budget). ``miss_valid`` and ``inv_ready`` had the same shape. The top now
  registers them at its side of the pin, so the top's part of these paths is the wire and a setup time.
  Each register comes with a rule that keeps its handshake exact (the specification's east edge), and
  fills now go at most one every three cycles a partition.
- The out_ready input had 500 ps outside the chip by the specification and 20 ps for the top, while
  the top's port wire and buffers took 57 to 83 ps. Its partition logic (9 gates, 393 ps at SS) now
  has out_ready only as the select of prepared next states at each register, and its budget grows by
  the top's part.

For hold at FF the partition's registers stood 56 to 78 ps after the flat run's reference, and the
header inputs of ``u_port2`` and ``u_port3`` missed by up to 19.5 ps. After the trunk is balanced, the
offset left at FF is half a BUFx12 delay step and the spread of the four clock pins (up to 21 ps at FF
in run top-10). Every input's minimum budget is therefore -20 ps, so that the partition repairs that
much hold on its own side, and the top repairs the rest in its south strip.

The split at SS of the worst path of each group, in ps (outermost and innermost instance where they
differ; "top" is the top's wires, repeaters and logic, "partition" its own cells and wires):

=====================  =========  ======================  ==============  ===========  ======
group                  direction  worst instance          partition       top          slack
=====================  =========  ======================  ==============  ===========  ======
``in_*``               input      u_port0                 210.8           19.4         +277.5
``out_ready``          input      u_port0                 425.5           83.4         -114.6
``out_valid/out_hdr``  output     u_port2                 235.4           2.4          +204.4
east inputs            input      u_port3                 303.0           623.6        +123.3
east outputs           output     u_port3                 307.5           657.1        -195.3
``scan_in``            input      u_port0                 389.6           261.2        -291.1
``scan_out``           output     u_port2                 262.8           192.4        -23.9
=====================  =========  ======================  ==============  ===========  ======

Budgets before and after, in ps (minimum / maximum):

.. list-table::
   :header-rows: 1

   * - group
     - direction
     - before
     - after
     - covers
   * - ``in_valid``, ``in_hdr``
     - input
     - 0 / 420
     - -20 / 420
     - 400 at the top and up to 20 of band wire
   * - ``in_ready``
     - output
     - 0 / 420
     - 0 / 420
     - as above
   * - ``rst_n``
     - input
     - 0 / 420
     - -20 / 420
     - from the top's reset tree
   * - ``out_ready``
     - input
     - 0 / 520
     - -20 / 560
     - 500 at the top and up to 60 of port wire and buffer in the north strip
   * - ``out_valid``, ``out_hdr``
     - output
     - 0 / 520
     - 0 / 520
     - 500 at the top; the pins face the top's ports
   * - east inputs
     - input
     - 0 / 550
     - -20 / 550
     - column register, logic and up to 220 um of band wire (``u_port3``)
   * - east outputs
     - output
     - 0 / 550
     - 0 / 550
     - band wire and the top's pin register
   * - ``scan_en``, ``scan_in``
     - input
     - 0 / 500
     - -20 / 500
     - setup not timed in the functional mode
   * - ``scan_out``
     - output
     - 0 / 500
     - 0 / 500
     - chain outputs along the north strip

The flat run of runs port-11 and top-13, which carry these budgets, gives every port group's slack for
each instance at both corners beside the first run's (``runs/flat_timing.rst``). Hold holds at every
port at both corners (at least +1.0 ps at FF), and setup at FF everywhere (at least +193 ps). At SS,
70 of the 72 groups meet their budgets. The east-edge inputs of ``u_port3`` miss by 87.7 ps and of
``u_port0`` by 13.6 ps: the top's part of the worst path is 650 ps against the 550 ps budget, and
``u_port3`` has nine hold buffers behind the pin, so both sides of that boundary still need work.

On release 1.0.2 (runs port-24 and top-31, ``make flat-timing``) every one of the 72 groups meets its
budget at both corners, every partition pin's net is within its cells' limits, and the make target
passes. At SS the lowest setup slack through a port is +25.6 ps (the scan outputs of ``u_port1``) and
the lowest hold +62.2 ps. At FF the lowest setup is +212.6 ps and the lowest hold +14.1 ps (the
``out_*`` inputs of ``u_port3``). The design's worst paths are +7.9 ps of setup at SS and +1.9 ps of
hold at FF, the latter the partition's own sign-off figure. ``u_port3``'s east-edge inputs read
+40.1 ps at SS. On release 1.0.1 (runs port-23 and top-30) the lowest were +12.8 ps of setup and
+1.9 ps of hold. On release 1.0 (runs port-19 and top-23) the lowest were +3.0 ps of setup and +3.2 ps of
hold. The flat run counts the top's own port budgets from
the top's reference register, as the top's sign-off does (``runs/flat_timing.rst``).

The scan inputs reach only the SI pins of scan flops whose SE follows ``scan_en``
(``make scan-reach-port`` and ``make scan-reach-top``), and the functional mode holds ``scan_en`` at 0,
so both levels' functional constraints leave their setup out (``set_false_path -setup``). The shift
mode still times them at 200 MHz, and their hold stays checked in both modes.

Margins and repeatability
-------------------------

The views and the flat run carry small margins. The lowest of release 1.0.2 are these (ps):

======================================  =====  ============================================  ================
margin                                  slack  where                                         runs
======================================  =====  ============================================  ================
partition hold at FF                    +1.9   inside the partition (no threshold swap)      port-23, port-24
partition setup at SS                   +12.9                                                port-23, port-24
top setup at SS, before the swaps       +7.9   after the routed repair routes again          top-31
top setup at SS, after the swaps        +7.9   sign-off (no cell swapped)                    top-31
flat setup at SS                        +7.9   whole design; +25.6 at ``u_port1``'s scan     port-24, top-31
                                               outputs, the lowest port group
flat hold at FF                         +1.9   whole design, the partition's own figure;     port-24, top-31
                                               +14.1 at ``u_port3``'s ``out_*`` inputs
======================================  =====  ============================================  ================

The flow's clock tree, repair and routing steps run on 8 threads and do not always repeat between
machines. On one machine at one thread count they have repeated every time:

- runs port-16 and port-19 gave the same flow figures to the tenth of a ps;
- runs port-20 and port-21 did too, and so did runs port-22, port-23 and port-24, whose views are the
  same byte for byte.

Between machines, builds from the same files have parted at the clock tree or at global routing:

- run port-18 parted from port-16 and port-19 at global routing;
- runs port-20 and port-21 parted from them at the clock tree;
- runs port-22 and port-23 parted from port-21 at the clock tree;
- run port-25, on the machine type that built port-19, parted from port-24 at global routing and
  repeated port-19 to the tenth of a ps at every stage.

Such builds have landed within 4.1 ps of setup and 3.1 ps of hold of each other before the swaps. A
change of thread count parts a build too: the top's trial run top-29, on 6 threads with the views of
run top-30, parted from it at global routing by 0.1 ps. Partition flow figures, setup at SS and hold at
FF (ps):

=====================================  ======================  ======================  ======================  ======================
stage                                  port-19 (as port-16)    port-18                 port-20 (as port-21)    port-23 (as port-22)
=====================================  ======================  ======================  ======================  ======================
global route and repair                +0.3 / +3.2             -0.7 / +3.0             -2.3 / +2.0             -0.7 / +3.0
detailed route                         +0.9 / -11.0            +2.5 / -11.4            +3.7 / -11.4            +2.5 / -11.4
routed repair, before                  -6.3 / +0.2             -4.3 / +0.7             -4.4 / -0.7             -4.3 / +0.7
routed repair, repaired                +18.1 / +10.1           +16.2 / +10.0           +25.2 / +10.0           +16.2 / +10.0
routed again                           +9.1 / -1.2             +13.2 / +1.9            +10.9 / +1.7            +13.2 / +1.9
threshold swaps                        +9.1 / +2.9             +13.2 / +1.9 (no swap)  +10.9 / +1.7 (no swap)  +13.2 / +1.9 (no swap)
sign-off                               +9.1 / +2.9             +12.9 / +1.9            +10.9 / +1.7 (port-21)  +12.9 / +1.9
=====================================  ======================  ======================  ======================  ======================

The top moves most where its routed repair routes every signal wire again. The swap stage then moves
repeaters and gates on the worst paths to LVT:

- run top-23: setup went from +13.2 to -2.1 ps, and the swaps brought it to +8.0 ps;
- run top-26: setup went from +14.1 to +1.5 ps, and the slew into ``u_port0``'s east-edge inputs moved
  by up to about 45 ps;
- run top-30: setup went from +10.7 to -20.8 ps, and 37 swaps brought it to +12.0 ps in the flow and
  +12.8 ps at sign-off;
- run top-29: setup went from +10.4 to -10.0 ps, and 8 swaps brought it to +7.8 ps;
- run top-31: setup went from +23.3 to +7.9 ps, and no cell was swapped.

That spread, up to 31.5 ps, is larger than the routed repair's setup margin of 10.3 ps. The release
relies on the swap stage to cover it.

On the top, the global-route repair adds the reference register's offset at FF to its hold margin. That
offset was 5.8 ps on run top-31 and 0 on runs top-30 and top-32, and the repair placed 2,124 hold buffers
against about 450, which moved the top's cell area by about 5%. The margin is now at least 16 ps, so
that both machine types repair hold to nearly the same margin (record "Runs port-25 and top-32"). No
whole build has been run with it.

Since a955e17 the views time the east-edge inputs at 150 ps of slew, and since 107c409 each of those
inputs has a buffer in the strip below its pin. Before that, the views' setup arcs carried neither the
wire's slew nor the partition's 5% derate, and they were up to about 55 ps kinder than flat timing at
``u_port3``'s ``cfg_wdata`` (run top-26: -29.6 ps flat). On runs port-24 and top-31, ``u_port3``'s
east-edge inputs read +40.1 ps flat at SS, and the highest slew behind an east-edge input pin was
106 ps. The views still carry no derate, and the top's flow keeps its 25 ps of setup at the
partitions' clock pins for it.

The delivered views, netlists and GDS are those of runs port-24 and top-31, and the figures in these
notes hold for them. A rebuild from the same files on another machine can part from them and land a few
ps either side. With margins of about 2 ps of hold, a rebuilt level can therefore fall short by a few ps,
and the swap stage mends only what a change of threshold flavour can cover. An integrator who rebuilds
either level should run both levels' sign-off and ``make flat-timing`` on the rebuilt databases, and
should use the new views only when both pass. The top's sign-off and flat timing hold only for the
partition build that they read, so a rebuilt partition needs both again.

Hand-off views
--------------

``make handoff`` writes the views for integration into ``build/handoff`` from the final databases of both levels: the GDS of the partition alone and of the merged top, both levels' LEF abstracts, the partition's Liberty at slow, typical and fast with its mean insertion delay at each, both netlists, SPEF of both levels at both corners (one corner a session), the SDC of each mode of each level, the partition's budget table generated from ``signoff/pfu_port.toml``, and the flat timing reports at both corners with the worst path of each port group and instance. A manifest gives each file's size and SHA-256. The target fails when any file cannot be written or is empty, and ``make handoff-bad-case`` shows four such failures. On runs port-19 and top-23 it wrote all 27 files, and its check passed. On runs port-23 and top-30 (release 1.0.1) it wrote all 27 files. The partition's Liberty views carry their pin limits: 555 pins with a ``max_transition`` and 254 with a ``max_capacitance`` in each view. Its Liberty check passed, with 48 arcs within 1.3 ps, once the check timed the east-edge inputs at the views' 150 ps of slew (0a2d538). Before that, 6 of 48 arcs failed, by up to 39.6 ps at ``fill_valid``. The SDC files source the sign-off tool's ``sdc.tcl`` for their mean-arrival reference, which is not part of the hand-off.

The hand-off also times a few arcs of the partition's Liberty against the same paths on the partition's final database at that corner, with its extracted wires and the SDC as the views read it (no input driver, no derate). Rising and falling transitions, on run port-19, whose figures are run port-17's to the tenth of a ps (``build/handoff/liberty_check.rst`` has TT and the derated figures too):

.. list-table::
   :header-rows: 1

   * - arc
     - corner
     - view (ps)
     - own run (ps)
     - view less own (ps)
   * - core_clk to fill_ready
     - slow
     - 474.9 / 473.4
     - 476.1 / 474.5
     - -1.2 / -1.1
   * - core_clk to out_valid
     - slow
     - 518.0 / 521.6
     - 518.4 / 522.0
     - -0.4 / -0.4
   * - setup at in_hdr[0]
     - slow
     - -45.1 / -30.8
     - -45.2 / -30.8
     - 0.0 / 0.0
   * - hold at in_hdr[0]
     - slow
     - 77.0 / 69.5
     - 76.9 / 69.4
     - 0.1 / 0.1
   * - setup at out_ready
     - slow
     - 61.5 / 93.0
     - 61.6 / 93.0
     - -0.1 / -0.1
   * - hold at out_ready
     - slow
     - 122.0 / 111.9
     - 121.9 / 111.9
     - 0.1 / 0.0
   * - setup at fill_valid
     - slow
     - -6.2 / 1.6
     - -6.3 / 2.0
     - 0.1 / -0.4
   * - hold at fill_valid
     - slow
     - 78.6 / 60.4
     - 78.6 / 60.4
     - 0.1 / 0.0
   * - core_clk to fill_ready
     - fast
     - 280.7 / 283.2
     - 281.9 / 284.3
     - -1.2 / -1.1
   * - core_clk to out_valid
     - fast
     - 296.4 / 295.9
     - 296.8 / 296.3
     - -0.4 / -0.4
   * - setup at in_hdr[0]
     - fast
     - -54.5 / -54.2
     - -54.5 / -54.1
     - 0.0 / 0.0
   * - hold at in_hdr[0]
     - fast
     - 71.0 / 77.5
     - 70.9 / 77.5
     - 0.0 / 0.0
   * - setup at out_ready
     - fast
     - 17.7 / 33.2
     - 17.7 / 33.3
     - 0.0 / -0.1
   * - hold at out_ready
     - fast
     - 87.3 / 90.4
     - 87.3 / 90.4
     - 0.0 / 0.0
   * - setup at fill_valid
     - fast
     - -37.7 / -37.4
     - -37.7 / -37.3
     - 0.0 / -0.1
   * - hold at fill_valid
     - fast
     - 78.9 / 72.4
     - 78.9 / 72.5
     - 0.0 / 0.0

All 48 arcs agree within 1.2 ps. On run port-10's first views, written without wires, the same check found clock to ``fill_ready`` 166 ps short at SS.

Limits of the views
-------------------

- The SRAMs' timing views are typical only. Their timing carries a 10% derate, so every timing figure here, and the partition's Liberty views, are estimates.
- The partition's Liberty views are written by ``make port-views`` from its routed database, one corner a session, from the flow's extraction written as a SPEF and read back for that corner, without the clock port's driving cell. ``make handoff`` compares 16 arcs a corner with the partition's own timing of the same paths and found them within 1.2 ps on run port-19's database and within 1.3 ps on run port-23's, with the east-edge inputs at the views' slew. The views carry no derate, since ``write_timing_model`` leaves the derates out (run port-22 gave the same arcs with derates of 1.0 and 1.5): the top derates their clock-to-output arcs as cell delays, but the partition's 5% on the paths behind its input pins and on its clock tree is not in their setup and hold arcs (about 21 ps at SS on ``inv_pasid[14]``, whose setup arc is -51.5 ps since the tree is longer than the path). Each input arc is timed at one slew at the pin. The east-edge inputs, which take the top's longest wires, are timed at 150 ps for setup and at none for hold, and the other inputs at none, so a slower edge at one of those makes its view kinder than flat timing (a BUFx2 at SS slows by 0.18 ps for each ps of input slew). The top's flow (not its sign-off) therefore asks 25 ps more setup at each partition clock pin, as clock uncertainty; flat timing is the check. Each pin of the views carries limits, which ``flow/view_limits.tcl`` writes into the view that ``write_timing_model`` made, at that view's corner. An input pin's ``max_transition`` is the lowest ``max_transition`` of the cells that it drives inside the partition (320 ps for every ASAP7 cell) less the slew that the partition's wire to them adds, and at most 150 ps on the east edge, the slew at which its arcs are timed. On run port-22 the other data pins came to 303.8 to 319.8 ps at SS and ``core_clk`` to 287.4 ps. An output pin gets the ``max_capacitance`` that its output buffer may still drive (184.3 fF) and that buffer's ``max_transition``. The top's own repair and sign-off therefore judge the wire into every partition pin. Each east-edge input of ``u_port0``, ``u_port2`` and ``u_port3`` is driven by a BUFx4f in the band's rows below its pin, so that the channel's wire is driven from its foot. The top's routed repair upsizes the driver of each wire into a partition pin that comes within 30 ps of the pin's limit, and flat timing judges the slew at the cells behind every partition pin against their own Liberty limits. Before the views had limits, the longest east-edge input wires reached a partition pin with up to 364 ps (``u_port0``'s ``cfg_wdata``, runs top-18 and top-19).
- Each view has the mean arrival of the partition's registers from its clock pin beside it (``pfu_port_CORNER.latency``), which the top's trunk is balanced against. The views' own clock tree paths give only the earliest and the latest sink.
- The partition's abstract blocks M1 to M6 over its whole outline, so the top routes over a partition only on M7 and above.
- ASAP7 has no LVS deck and no antenna rules. Sign-off's lvs traces the GDS's metal to the cells' pins, and no antenna check has anything to judge.
- Flat timing of run top-23 with run port-19 in its four places (``runs/flat_timing.rst``) covers the functional mode only. Shift mode was timed at each level alone.
- A rebuild of either level need not repeat the figures of these views ("Margins and repeatability" above).
