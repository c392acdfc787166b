pfu_top clock tree and routing
==============================

Runs top-5 to top-9 took the top from the netlist of run top-4 (RTL unchanged, no new synthesis)
through a new floorplan, the clock trunk, repair after the tree and routing, with ``make top-cts``,
``make top-groute``, ``make top-route`` and ``make top-gds`` on 4 threads in a build folder of their own
(``TOP_DIR``). Slack is at SS for setup and at FF for hold, with the derates of the earlier records.
The partition is read by views of its clock-tree database up to detailed routing and by the routed
partition's views at the finish, and the macros have typical views only, so every figure is an
estimate.

Cause
-----

Run top-4 missed setup by 111 ps at global route at one endpoint, ``scan_out[33]``::

   1   74.56   28.97   67.61  158.54 ^ wire5400/Y (BUFx24_ASAP7_75t_R)
             1272.27  422.77  581.31 ^ scan_out[33] (out)
                               -111.31   slack (VIOLATED)

The chain's last flop stood at mid column and its port on the west edge, about 200 um away. The top
had rows only in its centre column, so the placer's long-wire repair could put its one BUFx24 only
beside the flop. The east-edge buses of ``u_port0``, ``u_port2`` and ``u_port3`` (up to 220 um) and
the partitions' scan outputs cross the band in the same way.

Floorplan
---------

Twelve rows (3.24 um, from 1.08 to 4.32 um) now run along the foot of the band over the whole die
width. The rest of the band, the channels and the margins keep no rows. At global placement, blockages
over the strip outside the column keep the column's logic off it. They are lifted before repair, so
that the trunk, repeaters and hold buffers can use it. After the tree, long wires are cut at 80 um
(``repair_design -max_wire_length 80``), and the legaliser may move a cell 60 um across and 80 um up
or down, since a repeater put down in a channel finds its row only in the strip.

The top's own chains are stitched as vertical strips of the column, each running up the strip's west
half and down its east half, so that both ends lie at the column's south end next to the band. Their
ports, every chain's output port and ``scan_en`` sit at the height of the band on the west edge
(chains 0 to 15, 32 and 33) or the east edge (16 to 31, 34 and 35). A partition chain's input port
sits beside the partitions' scan inputs at their north end and reaches them along the north margin.
Run top-7 put those in the band too and lost 293 ps at placement on ``u_port0/scan_in``, whose 200 um
wire up the west margin has no row for a repeater (its tree stage then stopped on an error in the new
balancing code, since mended).

Global routing keeps no overflow on any layer, so R8 still holds. The band under ``u_port2`` carries
134 nets on M4 and 43 on M6 across its centre (run top-9), against 456 and 342 tracks. The strip
shows as the lightly used row along the south edge of ``pfu_top9_congestion.png``.

Partition views
---------------

The views written from the placed partition carry its unbuffered clock net on the clock pin::

   capacitance : 2219.8220;                 (core_clk, slow view)

Behind a BUFx24, the trunk of run top-6's first attempt reached the drivers' inputs at 145 ps and the
partitions' clock pins at 1,822 ps with 4.5 ns of slew, which no trunk can balance. Those views' arcs
also count from an ideal clock, so they hold none of the partition's insertion delay.
``flow/pfu_top/port_views.tcl`` now reads the partition's constraints with the clock tree as built when
the database has one. The views of runs top-6 to top-9, up to detailed routing, were written from a
copy of the partition's own tree database (its run 9, setup +1.9 ps, hold +3.6 ps) with
``TOP_PORT_ODB=build/top_dev/port_source/cts.odb``. Their clock pin loads 16 fF, the insertion delay
runs from 249.6 to 365.9 ps at SS and from 163.9 to 261.8 ps at FF, and the arcs include it. The
abstract is unchanged. The routed partition's views replaced them at the finish (below).

Clock trunk
-----------

``flow/pfu_top/cts.tcl`` takes every sink off ``core_clk`` and builds the trunk in the strip from
placed buffers: a root (BUFx16f) beside the clock pin, the partitions' branch (BUFx16f) that splits west
and east (BUFx16f) halfway between each pair of partitions, a BUFx24 under each partition's clock pin,
and the column's tap (BUFx16f) beside the root. The tree builder then grows the column's register tree
and ``mgmt_clk``'s (``clock_tree_synthesis -clk_nets``). The seven SRAM clock pins, taken off before,
join the nearest leaf of the column's tree afterwards.

A partition's registers stand at its clock pin plus the view's insertion delay, taken as the midpoint
of the view's clock tree paths (307.7 ps at SS, 212.8 ps at FF). The top's registers that face it are
those reached from its signal pins through logic alone, 198 for each partition. A BUFx2 delay chain
ahead of the column's tap moves the top's registers by 19 ps at SS and 10 ps at FF, while the
partitions' tree scales differently between the corners, so one chain cannot balance both. Buffers go
in while the larger offset of the two corners falls. In run top-8 the top's registers were 163 ps
early at SS and 128 ps early at FF before the chain, and ten buffers left them 18.5 ps late at SS and
29.2 ps early at FF.

``scripts/clock_report.tcl`` (``make top-clock-report TOP_CLOCK_STAGE=cts``) gives each level's
arrival and skew at both corners, and each partition's offset. It stops with an error on a database
without the trunk (``clock_report: .../placed.odb has no clock trunk``). Run top-8 after the tree, at
SS (the report gives FF beside it)::

   level                        count     min    mean     max   skew
   trunk, level 1                   1    31.2    31.2    31.2    0.0
   partition branch, level 1        2   127.9   129.6   131.3    3.5
   partition branch, level 2        4   165.2   167.1   169.1    3.9
   trunk, level 12                  1   267.6   267.6   267.6    0.0
   column tree, level 1             1   294.0   294.0   294.0    0.0
   column tree, level 7           405   488.3   502.5   521.8   33.5
   top registers                 3918   488.4   502.7   527.0   38.6
   top SRAM clock pins              7   510.1   520.4   527.1   17.0
   partition clock pins             4   175.2   177.2   179.1    3.9

   partition  corner  clock pin  registers  facing     mean      min      max top late
   u_port0    slow        175.6      483.3     198    503.7    491.9    517.7     20.4
   u_port0    fast        115.7      328.5     198    301.3    293.6    314.1    -27.2

``report_clock_skew`` gives 425 ps for ``core_clk``, because it takes a partition's clock pin for a
register and leaves out the view's insertion delay.

Repair and routing
------------------

After the tree the constraints are read again with ``::clock_tree_built`` set, so that the budgets
count from the tree's mean arrival, and setup is repaired, then hold at both corners. Global routing
repairs against its own parasitics, routes again from scratch, repairs once more and routes the changes
incrementally, as the partition does.

In run top-8 the repair after the first global route put hold buffers on ``u_port0``'s scan inputs,
which sit 5 um from their ports at the north end, where no row is near. The legaliser moved them up to
200 um and setup fell to -177.7 ps at ``u_port0/scan_in[7]``, so the run was stopped. The wires from the
partition chains' input ports to the partitions are now left untouched at global routing (run top-9,
from top-8's tree).

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - cells
   * - top-4
     - rows in the column only
     - global route
     - -111.3
     - -5,877
     - -12.6, unrepaired
     - 0
     - 
   * - top-5
     - strip, scan ports moved
     - global route
     - -55.5
     - -5,022
     - -12.2, unrepaired
     - 0
     - 
   * - top-6
     - views from the partition's tree
     - clock tree
     - -76.6
     - -1,407
     - -10.9
     - not routed
     - 33,775
   * - top-7
     - every scan port in the band
     - placement
     - -292.6
     - -4,759
     - not judged
     - not routed
     - 
   * - top-8
     - U-shaped chains, balance at both corners
     - clock tree
     - -39.8
     - -1,801
     - +2.8
     - not routed
     - 32,776
   * - top-9
     - top-8's tree, scan inputs untouched
     - global route
     - -47.8
     - -9,743
     - -1.5
     - 0
     - 33,376
   * - top-9
     - routed partition's views, SPEF at both corners
     - final
     - -109.2
     - -8,654
     - -68.1 (SS), -50.4 (FF)
     - 4 router markers
     - 245,441 with fill

Cells are ``report_cell_usage``'s count, with the 2,162 taps and end caps and the 10 macros.
Standard-cell area at top-9's global route is 4,239 um2 (the design area of 66,703 um2 includes the
four partitions and six SRAMs), with
6,481 repair buffers and 477 clock buffers.

Run top-9 at global route, worst paths::

   u_port2 fill_ready to g_queue[2].u_fill_queue.fill_entry[3]      -47.78
   u_port0 .. u_port3 out_ready, from rp{i}_out_ready               -39.1 to -31.0
   u_walker.walk_busy[4] to u_walker.emit_entry[11]                 -41.79
   u_l2_cache.compare_set[2] to u_l2_cache.valid_bits[149][2]       -41.64

The first leaves the partition 655 ps after the edge at its clock pin (the view's clock-to-output with
its insertion delay), crosses the band through a repeater (153 ps) and six gates of the fill queue, so
the top's side of the 550 ps budget is 30 ps over. ``out_ready`` passes from the top's port straight to
the partition: the top's budget of 500 ps against the partition's 520 ps leaves 20 ps, which the
balance (the top's registers 18.5 ps late at SS) and the wire use up. Both rest on the interim views
and the east-edge and north budgets, which the rebudget from the flat run settles. The column's own
paths (set decode to the valid flops and the walker) missed by 28 ps before the tree in run top-4, and
the column's 39 ps of skew adds to them.

Detailed routing and finish
---------------------------

Detailed routing started from run top-9 at -47.8 ps, beyond the 30 ps at which routing is usually
begun, because the remaining misses were of kinds that another global-route repair had not moved. It
took 64 iterations and ended with four markers, all at ``u_port0``'s scan outputs, where the top's
M6 VDD strap in the west margin (24.18 to 24.47 um) ends against the partition's M6 pins::

   [INFO DRT-0199]   Number of violations = 9067.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 1082.      (iteration 1)
   [INFO DRT-0199]   Number of violations = 4.         (iteration 64)
   violation type: Short
     srcs: net:scan_out[1] net:VDD
     bbox = (4.7890, 24.4480) - (4.8880, 24.4800) on Layer M6

Every signal net has wires, and 362,449 um of wire and 354,392 vias were laid. ``check_antennas``
finds nothing, since the platform's LEF has no antenna rules.

The routed partition's views (``build/port9_pre/views``, its run 9 before the hold ECO) arrived during
detailed routing. They have the same abstract as the interim ones but about 140 ps less insertion delay
(138.3 to 197.8 ps at SS, 80.8 to 115.2 ps at FF), and their clock-to-output is 235 ps shorter
(``fill_ready`` 364.9 ps against 600.1 ps). ``make top-views TOP_PORT_VIEWS=build/port9_pre/views``
copied them in, and fill, the final database, DEF, netlist, SPEF and the GDS (merged with
``build/port9_pre/final.gds``) were made with them (``make top-gds TOP_PORT_GDS=...``), so the final
timing is the routed top against the routed partition. The tree, balanced to the interim views, then
leaves the top's registers late against the partitions' (``make top-clock-report
TOP_CLOCK_STAGE=final``)::

   level                        count     min    mean     max   skew
   partition branch, level 2        4   154.2   169.1   182.8   28.6
   column tree, level 7           405   460.5   477.1   497.7   37.2
   top registers                 3918   461.0   477.6   499.6   38.6
   partition clock pins             4   155.8   171.2   185.5   29.6

   partition  corner  clock pin  registers  facing     mean      min      max top late
   u_port0    slow        155.8      323.9     198    478.4    465.4    490.8    154.5
   u_port0    fast        103.3      201.3     198    286.5    277.2    298.3     85.2
   u_port3    slow        183.3      351.3     198    477.2    465.4    494.5    125.9
   u_port3    fast        124.8      222.8     198    285.4    277.2    300.8     62.5

Once routed, the west partitions' clock pins are 28 ps ahead of the east ones at SS, which the trunk's
placement estimate (3.9 ps) did not show.

In the first finish, ``extract_parasitics`` alone left every wire out of the timing in the session with
two corners (``clk_trunk_root`` loaded by 2.8 fF of pins), which gave -49.6 ps of setup and -39.0 ps of
hold, where the SPEF read back gives -109.2 ps and -68.1 ps. ``finish.tcl``, ``droute.tcl`` and the
clock report now write the SPEF and read it back for each corner. The SPEF then still dropped the
trunk's wires, because each trunk net bore its buffer's name and a node such as ``clk_trunk_root:41``
reads as a pin of that instance (``STA-1652 ... pin clk_trunk_root:41 not found``). ``cts.tcl`` now
names the trunk's nets apart (``core_clk_root`` and so on), and ``finish.tcl`` renames any net named as
an instance before it writes its outputs, which it did for run top-9's trunk. The detailed-routing
figures of run top-9 (-1.9 ps of setup, -22.9 ps of hold with the interim views) were taken before that
change and are not to be relied on.

The final figures (``build/top_dev/finish.log``, read from the SPEF at each corner)::

   slow setup: worst slack -109.2, tns -8654.0
   slow hold: worst slack -68.1, tns -5565.8
   fast setup: worst slack 72.8, tns 0.0
   fast hold: worst slack -50.4, tns -6492.7

   scan_in[14] to u_port1/scan_in[6]                                 -109.15  setup, SS
   scan_in[19] to u_port2/scan_in[3]                                  -89.86  setup, SS
   u_port1 to u_miss_arbiter.held_pasid[1][10]                        -50.42  hold, FF

Both kinds come from the balance: the ports' budgets count from the top's mean arrival (478 ps at SS)
while the routed partitions' registers stand at 324 to 354 ps, and the partitions' outputs now reach
the top's registers 60 to 85 ps (FF) before those are clocked. The partition chains' scan inputs also
carry up to 184 ps for their wires along the north margin. The tree stage finds its delay chain from
the views, so a new ``make top-gds`` with ``TOP_PORT_VIEWS`` set rebuilds the tree for the routed partition: with its
insertion delay the chain ahead of the column's tap shrinks from ten buffers to two or three. That run
(from the floorplan, about 90 minutes) was not made.

Not run or not checked
----------------------

- ``make top-gds`` stops, as it must, with ``TOP_PORT_GDS`` naming no file (``no partition layout at
  build/no_partition/final.gds``). The merge with ``build/port9_pre/final.gds`` ran and reported no
  orphan cells. The SRAMs have no layout.
- The four router markers at ``u_port0``'s scan outputs stand. Ending the top's M6 straps short of the
  partitions' west edges, or moving those pins off the strap's track, would clear them.
- Antennas: ``check_antennas`` runs after detailed routing, but the platform's LEF has no antenna rules,
  so it cannot find any.
- Hold at FF on the wires from ``rp*_out_ready`` and the partition chains' input ports, which the top
  cannot buffer without rows near the north edge. A strip along the north margin, like the band's,
  would give them one.
- A tie cell drives 270 loads (net ``_26647_``, 2.0 ns of slew), and the wires from the partition
  chains' input ports along the north margin reach up to 382 ps of slew against 320.
  ``repair_tie_fanout`` at the floorplan would split the first.
- No hold repair follows detailed routing, so the second-level entry macros' inputs, which need about
  50 ps of hold, are checked only by the figures above.
- Shift mode, IR drop and sign-off were not run on these databases.

Run top-10: the tree for the routed partition, and sign-off
-----------------------------------------------------------

Run top-10 took the same netlist from the floorplan again (``make top-gds``, 7 threads) against the
views of the routed partition of run port-9, with three fixes from run top-9: the top's M5 and M6 straps
stop 0.5 um short of each partition (``-halo`` of the partitions' grid), which clears the shorts at
``u_port0``'s scan outputs; tie cells are split at placement (``repair_tie_fanout``), which removes the
270-load tie net; and the tree stage, reading the routed views' insertion delay (168.0 ps at SS, 98.0 ps
at FF), needed one delay buffer instead of ten::

   cts: top registers early by slow 18.1 ps, fast 8.3 ps before balancing
   cts: 1 delay buffers, top registers early by slow -2.3 ps, fast -1.0 ps after balancing

It was built before the north strip, the port buffers and the denser macro straps of these scripts;
run top-11, with them, was started and stopped at placement for want of time. For sign-off its GDS was
merged again with run port-10's (``TOP_PORT_GDS``), and port-10's views were copied in, so sign-off
judged the top against the partition that it signed.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - TNS
     - hold WNS (FF)
     - other
   * - clock tree, after repair
     - -152.1
     - -207.8
     - +3.9
     - 1,099 hold buffers; the worst is the register port's bounded crossing, which the flow times with
       the clock latency that sign-off leaves out
   * - global route
     - -78.3
     - -29,706
     - +1.4
     - no overflow; band under ``u_port2``: 120 nets on M4, 50 on M6
   * - detailed route
     - 
     - 
     - 
     - 0 router violations after 5 passes (9,071, 1,059, 629, 18, 0); 367,490 um, 345,051 vias
   * - final, flow's figures
     - -47.9
     - -18,534
     - -20.0
     - 
   * - final, sign-off
     - -54.1
     - -18,560 (1,150 endpoints)
     - -31.9 (473 endpoints)
     - 29,990 cells, 4,069 um2 of them; 266 mW with the partitions' and SRAMs' own figures

The clock report on the final database (``make top-clock-report TOP_CLOCK_STAGE=final``) against run
port-10's views::

   level                        count     min    mean     max   skew
   trunk, level 1                   1    28.3    28.3    28.3    0.0
   partition branch, level 2        4   152.1   165.4   178.9   26.8
   column tree, level 7           406   293.6   311.1   331.0   37.5
   top registers                 3918   293.8   311.7   335.4   41.6
   partition clock pins             4   154.0   167.1   180.7   26.7

   partition insertion delay from the views: 173.9 ps at slow, 102.1 ps at fast
   partition  corner  clock pin  registers  facing     mean      min      max top late
   u_port0    slow        154.0      327.9     198    312.1    301.5    325.6    -15.8
   u_port1    slow        157.3      331.2     198    311.6    301.8    323.6    -19.5
   u_port2    slow        180.7      354.6     198    312.1    301.4    331.4    -42.5
   u_port3    slow        176.7      350.5     198    311.8    301.7    332.0    -38.7

The top's registers now stand 16 to 43 ps ahead of the partitions' at SS (12 to 34 ps at FF), where run
top-9's were 126 to 155 ps behind. The east partitions' clock pins arrive 23 to 27 ps after the west
ones, which the trunk's placement estimate did not show.

``signoff run signoff/pfu_top.toml --record`` on run top-10::

   PASS  structure    7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 22 pins over; worst wire7087/A 0.5497 ns (at most 0.32)
           fail port_buffers: 1448 ports meet logic with no buffer or pad between
   FAIL  slack        35 of 42 items passed
           fail setup/func/SS: -0.054087 ns (at least 0), scan_in[0] to u_port0/scan_in[0]; 1150 of 9656 endpoints miss
           fail hold/func/FF: -0.031853 ns (at least 0), rp2_in_hdr[100] to u_port2/in_hdr[100]; 473 of 9656 endpoints miss
   PASS  clocks       16 of 16 items passed
   FAIL  lvs          6 of 7 items passed
           fail wells: 2000 n-wells reach no tap (fill every row): 276.858,190.638 um, ...
   PASS  routing      6 of 6 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.7634 % (at most 2), 19.3 mV at u_walker.u_pointers.u_macro (233.236, 168.048)
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  levels       0 of 1 items passed
           fail pfu_port: build/signoff/pfu_port/report.json says FAIL
   SIGNOFF FAIL pfu_top (not signed off): 24 passed; failed: ir, lvs, slack, electrical, levels

Each failure stands in ``signoff/pending`` with its figure. A second run with those rows in place ended
``SIGNOFF OPEN pfu_top (not signed off): 25 passed; open: ir, lvs, slack, electrical, levels``, the
record check passing against ``runs/signoff.csv``. The timing misses are those of the flat run
(``flat_timing.rst``): the partition chains' scan inputs along the north margin, and the root-port
paths whose budgets leave the top 20 ps, which the next budgets must share out again. The port buffers
and the pointer table's drop have their fixes in the scripts (the north strip, ``buffer_ports``, M5
straps at 1.08 um), which no finished run has used yet. The n-well finding lies along the vertical centre
line of ``u_port2``, where the partition has ordinary rows of cells, and the partition's own run passes
its wells; its cause is not known.

The other project checks on run top-10 with run port-10 in its four places: the scan shift simulation
passed (``make scan-sim-top``: 36 chains, 29,456 flops, 26,776 bits compared), the SLVT share is 0% at
both levels (160,890 cells over the chip, ``make slvt``), and the sum of the two levels' static drops is
3.55% on VDD and 3.49% on VSS against 3% (``make ir-split``, which fails).
