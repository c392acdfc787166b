pfu_top floorplan, power grid, placement and global route
=========================================================

The top was taken from RTL through synthesis, floorplan, power grid, placement and global route with
``make -f flow/top.mk top-groute`` (4 threads), against the abstract and timing views written from the
placed partition (``build/pfu_port/placed.odb``), not a stand-in. Timing is at SS (0.63 V, 100 C) with
placement or global-route wire estimates, ideal clocks, 30 ps setup uncertainty, 5% derates on cells and
nets and 10% on the second-level and directory-pointer macros. The partition's view comes from a placed,
unrouted block and the macros have typical views only, so every figure here is an estimate.

Three runs are recorded. Run 1 used the platform's adder map and run 2 none, on the same RTL (the top's
files as they stood before 15:18, 26,321 cells after synthesis). Run 3 repeated run 2's settings on the
RTL as it stood at 15:18 (26,595 cells), and its figures, pictures and sign-off check are the current
ones.

Die size
--------

The partition's abstract is 81.756 x 201.15 um. Its origin and every other coordinate below sit on
0.192 um, the common multiple of the M4 (0.048 um) and M6 and M7 (0.064 um) pitches, so that the pins of
all four copies land on the top's tracks. Channels are rounded down, never up.

.. list-table::
   :header-rows: 1

   * - item
     - x from (um)
     - width (um)
   * - west margin, scan pins of chains 0 to 15 and 32 to 35
     - 0
     - 4.992
   * - ``u_port0``
     - 4.992
     - 81.756
   * - channel, ``u_port0`` east-edge bus down to the band
     - 86.748
     - 9.828
   * - ``u_port1``, abutting the column
     - 96.576
     - 81.756
   * - centre column
     - 178.332
     - 69.924
   * - ``u_port2``, abutting the column
     - 248.256
     - 81.756
   * - channel, ``u_port2`` east-edge bus down to the band
     - 330.012
     - 9.828
   * - ``u_port3``
     - 339.840
     - 81.756
   * - channel, ``u_port3`` east-edge bus, scan pins of chains 16 to 31
     - 421.596
     - 9.828

The die is 431.424 um wide. Its height is the band (21.888 um, 114 x 0.192), the partition (201.15 um)
and a north margin of 5.058 um for the outbound header pins, 228.096 um in all. Rows exist only in the
centre column, from the south edge to the north edge, so the band, the channels and the margins carry no
rails or via stacks. The column holds 9,950 um2 of rows for about 3,800 um2 of standard cells after placement.

The second-level tag macro and entry 0 stand on the column's west edge, mirrored so that their pins face
east, from 41.9 um above the partitions' base, clear of ``u_port1``'s east-edge pins (21 to 36 um above
it). Entries 1 to 3 stand on the east edge from the base up, and the directory-pointer table above them
at the north end, all with their pins facing west. The placer put each unit where its pins and macros
pull it, as the plan has it (mean cell location, run 3):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - centre (um)
   * - fill queues (``g_queue``)
     - 1,416
     - 206, 32
   * - miss arbiter
     - 134
     - 205, 52
   * - second-level cache logic
     - 1,350
     - 214, 121
   * - invalidation unit
     - 40
     - 213, 174
   * - register port, core side
     - 143
     - 210, 170
   * - walker
     - 827
     - 219, 192
   * - register port, management side
     - 88
     - 212, 222

South band
----------

Under ``u_port2`` the band carries the east-edge buses of ``u_port2`` and ``u_port3`` westward to the
column, 422 wires by the plan's count, and the clock trunk. The top grid crosses the band with two
VDD and VSS pairs of M6 straps (0.288 um wide, 10.8 um pitch, at 2.4 and 13.2 um), each pair taking
12 M6 tracks with its spacing.

.. list-table::
   :header-rows: 1

   * - band height
     - M4 tracks
     - M6 tracks
     - between straps
     - after the router's 25%
     - 424 wires use
   * - 15 um (the failing case)
     - 312
     - 234
     - 522
     - 392
     - 108%
   * - 21.888 um (this floorplan)
     - 456
     - 342
     - 774
     - 580
     - 73%

A band of 424 / 0.75 / 0.75 = 754 tracks, 21.3 um at 36.5 M4 and M6 tracks per um less the straps,
holds the buses at 75% of the tracks that the router keeps. 21.888 um is the next multiple of 0.192 um.

The netlist needs less than the plan's count. Each partition has 180 connected east-edge nets, and 103
of them (the invalidation and configuration fields) are shared by all four, so at most 257 nets pass
under ``u_port2``. The global route's guides give the nets that cross each partition's centre line in
the band (run 3):

.. list-table::
   :header-rows: 1

   * - under
     - M4
     - M6
     - share of 580
   * - ``u_port0``
     - 10
     - 2
     - 2%
   * - ``u_port1``
     - 76
     - 45
     - 21%
   * - ``u_port2``
     - 126
     - 77
     - 35%
   * - ``u_port3``
     - 73
     - 52
     - 22%

Global route
------------

Global routing on M2 to M7 with the platform's 25% adjustment needed 27 extra iterations, then ended
with no overflow in every run (run 3)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M4              755779         93156           12.33%             0 /  0 /  0
    M6              569808         36953            6.49%             0 /  0 /  0
    M7              533275         10527            1.97%             0 /  0 /  0
    Total          4461434        592827           13.29%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 396986 um

Run 3's congestion map, ``runs/pfu_top_congestion.png``, is drawn by ``flow/pfu_top/congestion_map.py``
from the routing guides (0.57 um gcells, the higher of horizontal and vertical use, white outlines for
the partitions and macros). Under ``u_port2`` the band averages 32% and peaks at 117% in the gcell row
against the partitions' south edge, where the router packs the buses nearest their pins. The rows below
it are lightly used, so the band has room, and detailed routing must confirm that the edge row clears.
Under ``u_port1`` the same row peaks at 132%. The hottest gcells of the die (494%) are in the column's
logic, not the band. ``runs/pfu_top_placed.png`` is run 3's layout after placement.

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - adder map
     - placed WNS (ps)
     - placed TNS (ps)
     - global-route WNS (ps)
     - global-route TNS (ps)
     - overflow
   * - 1
     - platform
     - -298.7
     - -4,770
     - -353.3
     - -27,427
     - 0
   * - 2
     - none
     - -4.8
     - -31.4
     - -251.1
     - -31,654
     - 0
   * - 3, newer RTL
     - none
     - -38.0
     - -9,496
     - -175.1
     - -43,406
     - 0

In run 1 the worst path was the 16-bit saturating fault count of the register port's core side, a chain
of 14 half adders (``HAxp5``) from the platform's adder map, 300 ps short after repair. Run 2 maps
without it (``ADDER_MAP_FILE`` empty) and meets placement within 5 ps.

At global route runs 2 and 3 miss in two places. The worst paths end at ``scan_out[32]`` to
``scan_out[34]`` (-251 ps in run 2, -175 ps in run 3): each chain's last flop is in the column and its
port on the west edge, about 180 um away, and with no rows outside the column the wire has no repeater
(1.37 ns of slew at the port). Most of the failing endpoints (1,661 in run 2) start at
``u_l2_cache.compare_set``, whose set decode fans out to the 1,024 valid flops and the walker's
registers, and miss by up to 83 ps in run 3. The same decode already misses by 38 ps after placement in
run 3. The flow repairs timing only at placement, so both stand until repair after global route and a
fix in the RTL or the floorplan (a repeater strip in the band, or the top chains' pins beside the
column).

Scan
----

4,003 flops were swapped for scan flops at the floorplan, every flop but the four in the reset
synchronisers. Chains 32 to 34 (``core_clk``) hold 1,304, 1,305 and 1,306 flops and chain 35
(``mgmt_clk``) 88, stitched in rows of 10 um by location. Each synchroniser's first stage is followed
directly by its second stage, so no chain ends on a first stage.

Checks
------

``signoff run signoff/pfu_top.toml --early`` on run 1's placed database passed lock, placement (taps),
sdc and constrained, and failed exceptions on one case analysis without a written reason in
``shift.sdc``, which was then given one. On run 3's placed database it gave SIGNOFF PARTIAL with all five
checks passed (21,012 timed endpoints, 14 exceptions, none blanket). Detailed routing, the clock tree, hold and IR drop were not run.
