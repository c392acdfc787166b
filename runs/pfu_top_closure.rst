pfu_top closure runs
====================

Run top-12: the trial of the corrected views and the top's fixes
----------------------------------------------------------------

Run top-12 took the top from floorplan to GDS (``make top-gds``, 4 threads) with the RTL and netlist of
run top-10 (the top's RTL before the east-edge registers), against run port-10's routed database with
its views written again from a SPEF read back for each corner. It tried every change of the top's
scripts since top-10 that does not need the new RTL: the north strip with ``buffer_ports``, the
1.08 um M5 straps over the macros, the trunk balanced against the partition's mean register arrival
with BUFx12 delay buffers, the left-flavoured tap cells and the functional-mode exception on the scan
inputs.

The views gave the partition's registers a mean arrival of 250.5 ps after its clock pin at SS and
157.4 ps at FF, where run top-10 had balanced against 173.9 and 102.1 ps. The tree step found the
column's registers early and balanced them with six buffers::

   cts: partition insertion delay from the views 250.5 ps at slow, 157.4 ps at fast
   cts: top registers early by slow 136.1 ps, fast 89.6 ps before balancing
   cts: 6 delay buffers, top registers early by slow 0.7 ps, fast 8.3 ps after balancing

``buffer_ports`` placed 902 input and 848 output buffers, global route ended without overflow, and the
detailed router converged (8,857, 1,020, 663, 10, 4, 4, 0 violations). The flow's own figures:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
   * - clock tree
     - -34.6
     - -1,017
     - +4.3
     - 66,740
   * - global route
     - -35.0
     - -571
     - +2.5
     - 66,760
   * - final
     - -26.8
     - -916
     - -1.9
     - 66,760

Sign-off of the physical checks (``signoff run signoff/pfu_top.toml -D build=build/top_trial
--only placement,macros,grid,routing,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,goals``)
showed what the new scripts fix and what they leave::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row pfu_top:electrical:*: remove the row
   OPEN  slack        38 of 42 items passed
           fail setup/func/SS: -0.02683 ns (at least 0), u_port3/fill_ready to g_queue[3].u_fill_queue.fill_entry[18]$_DFFE_PP_/D; 143 of 9620 endpoints miss
           fail output_setup/func/SS: -0.006211 ns (at least 0), u_port2/scan_out[7] to scan_out[23]; 1 of 848 endpoints miss
           fail hold/func/FF: -0.000829 ns (at least 0), u_l2_cache.issue_valid$_SDFF_PN0_/QN to u_l2_cache.u_tags.u_macro/ce_in; 2 of 9656 endpoints miss
   FAIL  lvs          7 of 8 items passed
           fail pending/wells: nothing fails under the pending row pfu_top:lvs:wells: remove the row
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.4516 % (at most 2), 17.2 mV at u_walker.u_pointers.u_macro (233.236, 168.048)
           fail drop/VSS: 2.296 % (at most 2), 16.1 mV at u_port0 (43.386, 115.281)

- The port buffers and the strip cleared every electrical finding of top-10 (1,448 ports without a
  buffer and 22 slew pins).
- The wells pass. Sign-off's well check counts a tap only if its master is a tap cell that the top's
  own database uses, and run top-10's top placed TAPCELL_ASAP7_75t_R while the partition places
  TAPCELL_ASAP7_75t_L. The partition's 2,600 taps a copy went uncounted, so each copy's 500 n-wells
  read untied (2,000 in all; the first five printed happened to lie in ``u_port2``). The merged
  partition cell was compared with port-10's own GDS and is the same, and no top cell or row lies
  inside a partition. The top now uses the same tap master as the partition.
- The scan inputs no longer appear in the functional mode's setup, and the worst setup path is
  ``fill_ready`` into the fill queue, which the new RTL registers at the pin.
- The drop at the directory-pointer table fell from 2.76% to 2.45% with the 1.08 um M5 straps and
  still missed. The cells beside the macro read under 2 mV of drop, so the loss lay between the
  macro's pins and the M7 straps: its 8.4 um width often holds no VDD strap of the 10.8 um M7 pitch,
  and the current ran sideways in M6. The grid of run top-12's database was built again three ways and
  judged by ``signoff --only ir``:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M7 at 10.8 um, M8 at 25 um (run top-12)
     - 2.45% at the pointer table
     - 2.30% at u_port0
   * - M7 at 5.4 um
     - 1.62% at u_port0
     - 1.71% at u_port0
   * - M7 at 5.4 um, M8 at 12.5 um, M6 at 2.16 um over the macros
     - 1.24%
     - 1.31%

The third grid is in ``flow/pfu_top/pdn.tcl``. The SRAM chip-enable hold miss of 0.8 ps followed a
5 ps hold margin at global route, now 10 ps.

Not run on top-12: DRC and the function checks, and flat timing, since its RTL is not the one that
lands.

Run top-13: the top with the new RTL and the partition of run port-11
---------------------------------------------------------------------

Run top-13 took the top from its synthesized netlist to GDS (``make top-gds``, 6 threads) on the RTL of
f6d9388 and 082f1bd (registers at the top's side of the east-edge ready pins, the second-level valid
bits in a vector), with the grid of ``flow/pfu_top/pdn.tcl`` above and a hold margin of 10 ps at global
route. Synthesis took 1 minute 40 s. So that the top could start before the partition's repair stage
ended, its floorplan, placement, tree and routing read views written from run port-11's detailed-route
database; run port-11's final views replaced them before the finish stage and sign-off, and the GDS
holds run port-11's final layout. The two sets' mean insertion delays differ by 0.8 ps at SS
(255.4 and 254.6 ps).

The die is 412.032 x 217.92 um (89,790 um2 against the 90,000 um2 allowed). ``buffer_ports`` placed 901
input and 848 output buffers. The trunk balance::

   cts: partition insertion delay from the views 255.4 ps at slow, 160.7 ps at fast
   cts: top registers early by slow 135.1 ps, fast 90.2 ps before balancing
   cts: 6 delay buffers, top registers early by slow -0.3 ps, fast 8.9 ps after balancing

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
   * - clock tree
     - -7.3
     - -47
     - +2.6
     - 67,359
   * - global route
     - -20.6
     - -904
     - +6.7
     - 67,410
   * - detailed route
     - -27.1
     - -1,504
     - +5.0
     - 67,410
   * - final
     - -30.5
     - -1,523
     - +5.0
     - 67,410

The detailed router converged in five passes (9,460, 1,041, 518, 7, 0). ``make top-clock-report
TOP_CLOCK_STAGE=final`` against run port-11's views gives the offset between the levels: the top's
facing registers stand 6.2 to 7.1 ps before the east partitions' registers and 1.6 ps after to 2.2 ps
before the west ones at SS, and 6.6 to 12.3 ps before them at FF, where run top-10 read 16 to 43 ps
on views that had no wires and was in fact up to 186 ps apart.

Sign-off
--------

``signoff run signoff/pfu_top.toml -D build=build/top13 -D port_build=build/port11``, before the
pending list was brought up to date::

   OPEN  slack        39 of 42 items passed
           fail setup/func/SS: -0.030538 ns (at least 0), u_inv_unit.key[15]$_DFFE_PP_/QN to u_port3/inv_pasid[15]; 193 of 9636 endpoints miss, by 1.523 ns in all
           fail hold/func/FF: -0.002362 ns (at least 0), inv_data[20] to u_inv_unit.key[8]$_DFFE_PP_/D; 2 of 9672 endpoints miss
   FAIL  crossings    5 of 6 items passed
           fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to u_port3.scan_in[7] (core_clk)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 61.361 ps (at most 60), u_reg_core.fault_count[13]$_SDFF_PP0_/CLK; 2 of 4016 pins over
   OPEN  levels       0 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL pfu_top (not signed off): 22 passed; failed: crossings, ir, lvs, clocks, electrical, record; open: slack, levels

The failures of electrical, lvs and ir are only their pending rows from run top-10, which no longer
fail: every port has its buffer and every slew is within Liberty's, the wells pass, and the drop is
1.93% against 2.0%. DRC,
routing, macros, equivalence, the bench on the RTL and both netlists, coverage, mutants (29 of 30 and
17 of 20) and the die-area goal pass. The setup exception on the scan inputs makes them asynchronous
inputs for the crossings check, which now lists them as static in the functional mode with the reason
of ``make scan-reach``. The clock report of sign-off gives 404.0 ps of insertion to the top's registers
at SS and 50.6 ps of skew.

With the pending list brought up to date and the scan inputs listed under ``[[crossing]]``, the run
with ``--record`` ended ``SIGNOFF OPEN pfu_top (not signed off): 26 passed; open: slack, clocks, levels``
and wrote its figures to ``runs/signoff.csv``: drop 1.59% (VDD) and 1.93% (VSS), coverage 99.83% of
lines and 99.80% of branches, mutants 29 of 30 and 17 of 20. ``make ir-split`` adds run port-11's
drops: 3.005% on VDD against 3%, and 2.618% on VSS.

Left open:

- Setup, -30.5 ps at SS on 193 endpoints. The worst are the long east-edge inputs from the column to
  ``u_port3`` and ``u_port0`` (``inv_pasid``, ``cfg_wdata``; flat timing reads them at -87.7 and
  -13.6 ps, ``runs/flat_timing.rst``), and the second-level compare into the walker at -27 ps.
- Hold, -2.4 ps at FF on two invalidation inputs from the top's port.
- Clock slew, 61.4 ps at TT against 60 ps on one leaf.
- levels, since the partition is open.

A repair stage on the routed top, modelled on the partition's (extraction read back for each corner,
repair, legalisation of the new cells, every signal wire routed again), was tried three times on run
top-13's database as run top-14. Each time the first setup repair stopped with a segmentation fault in
OpenROAD's resizer (``grt::GlobalRouter::getPinGridPositions`` from
``rsz::Resizer::makeBufferedNetGroute``, and once ``addDirtyNet`` from ``swapMaster``), with the routing
layers set after the repair, with the placement estimate selected and with the database's guides
cleared. The stage is not in the flow.

The scan shift simulation, ``make scan-reach-top`` and the SLVT share ran on this netlist (README).
Not run: the repair stage above, and a second pass of the whole top with the partition's grid and
hold fixes.

Run top-14, continued: a repair stage on the routed top that runs
-----------------------------------------------------------------

The crashes of run top-14 came from the resizer's buffering moves working on a database whose global
route had not been built in that session. ``flow/pfu_top/eco.tcl`` now builds the global route first,
reads each corner's SPEF back, and repairs setup with ``repair_timing -skip_buffering
-skip_buffer_removal`` (sizing and swapping only), then hold; the new cells are legalised around the
locked ones, every signal wire is taken off and the top is routed again. Two earlier forms of it
stopped: with buffering allowed from the global route, with RSZ-0074; with buffer removal allowed, with
a segmentation fault in ``stitchTrees`` (``UnbufferMove``). On run top-13's detailed-route database
(its own build folder), the repair took setup from -30.5 to -10.7 ps (52 endpoints) and hold from -2.9
to +5.0 ps with 13 hold buffers, before routing again. That database was not routed again.

Run top-15: a trial of the repair stage, before the margins and scan pins of the present scripts
------------------------------------------------------------------------------------------------

Run top-15 took the top to GDS with the repair stage above and the own buffer at each SRAM's clock pin,
against run port-11's views, before two later changes: the setup margin of 20 ps at global route and
``u_port2``'s scan outputs on the south edge. Flow figures, SS setup and FF hold:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - worst
   * - clock tree
     - -16.4
     - 
     - 
     - ``scan_out[23]``
   * - global route
     - -16.0
     - 
     - 
     - ``scan_out[23]``, one endpoint
   * - detailed route
     - -22.4
     - -2,554 (884 endpoints)
     - -1.0
     - 
   * - repair, before routing again
     - -10.8
     - 
     - +5.2
     - ``scan_out[23]``
   * - routed again
     - -25.7
     - -1,702
     - +4.8
     - ``cfg_wdata[24]`` to ``u_port3``; the second-level compare into the valid bits at -22 ps

``scan_out[23]`` comes from the end of ``u_port2``'s chain 7, whose partition view gives 570 to 600 ps
from clock to pin against 364 ps for chain 0, and the top carried it across the die to the north-west
corner: its pins now stand on the south edge at the east end of ``u_port2``'s column, beside the
partition's own pins. Rerouting every wire after the repair loses most of what the repair gained
(-10.8 to -25.7 ps) on the column's long wires. An incremental reroute of only the changed nets was
tried in a scratch script: global routing stopped on congestion (GRT-0116), and with congestion
allowed about 1,100 nets were left with pins the detailed router did not reach. A second repair round
by threshold-voltage swaps alone stopped with a segmentation fault. Run top-15 was a trial and had no
sign-off run.

Runs top-16 and top-17: the release run and a second repair
-----------------------------------------------------------

Run top-16 is the top of ``make signoff`` in a clean clone at cbd8ae3 (8 threads), against run
port-13's views. The trunk balance: 6 delay buffers, the top's registers 3.5 ps early at SS and
10.2 ps at FF after balancing. Flow figures, SS setup and FF hold: clock tree -7.2 / +3.3 ps (965 hold
buffers); global route -18.2 ps (TNS -1,879 ps) / +8.6 ps; detailed route -38.8 ps (TNS -10,015 ps) /
+4.9 ps; repair -3.6 / +9.0 ps before routing again (206 cells, 11 hold buffers); routed again -42.3 ps
(TNS -16,573 ps) / +5.9 ps. Its sign-off ended ``SIGNOFF FAIL pfu_top (not signed off): 25 passed;
failed: clocks, electrical, levels; open: slack``: clocks and levels failed only on their pending rows,
which no longer fail (clock slew and the SRAM clock pins pass, and the partition passes); setup missed by
42.3 ps on 1,010 endpoints, and 155 pins exceeded Liberty's 320 ps of slew, up to 381 ps, on two nets of
68 and 55 loads that a BUFx6f and a BUFx5 drove. Drop 1.42% (VDD) and 1.60% (VSS); drc on 185 of 924
windows, lvs, routing, equivalence, the bench, coverage and mutants (29 of 30, 17 of 20) pass.

Run top-17 took run top-16's detailed-route database through the repair stage of f3ed4a6, which gives a
buffer that drives a net over the slew limit a BUFx16f of its flavour (6 drivers) and extracts again
(an odb master swap left the resizer's parasitics stale, EST-0104, in the first try). Repair -3.6 / +9.0
ps before routing, as on top-16; routed again -51.0 ps (TNS -18,908 ps) / +6.3 ps. Its sign-off with
``--record``: ``SIGNOFF FAIL pfu_top (not signed off): 24 passed; failed: clocks, electrical, levels;
open: slack``, with 43 pins over the slew limit (up to 336 ps, on nets of 33 to 73 loads behind a BUFx2,
a BUFx3 and a BUFx6f, which went over in the routing after the repair) and setup -51.0 ps on 1,100
endpoints. Every failing setup path starts at ``u_l2_cache.compare_set``: 659 end at the second-level
valid bits and the rest at the walker's ``walk_data``, ``walk_key`` and issue registers, ten cells deep
behind two high-fanout buffers, launched from a column leaf 54 ps later than the capturing one. The
routed repair meets all but 3.6 ps of it, and rerouting every wire gives it back; this is where the
next work lies (routing only the touched nets, or a register in the compare path with the RTL's
reason). ``make handoff`` on top-17 wrote all 27 files and its Liberty check passed (48 arcs within 3 ps
of the partition's own timing). ``make top-clock-report TOP_CLOCK_STAGE=final`` on top-17 puts the
top's facing registers 15.0 to 24.8 ps before the partitions' registers at SS and 16.6 to 27.3 ps at FF.

Runs top-18 and top-19: the compare stage's valid bits in a register
----------------------------------------------------------------------

Run top-17's failing paths all left ``u_l2_cache.compare_set`` through the 256-way select of the
valid flops. The compare stage now reads its four valid bits from a register that the issue stage loads
with the value its set's flops take at the same edge (ce7b91f; the bench's assertion and its bad input
are in ``doc/verification.rst``), so no cycle moves. With the select gone, a placement of the new
netlist against placed partition views put the worst path at the tag macro's read data (240 ps of
read, then the 30-bit key compare into the walker's start and the valid flops, -0.9 ps with ideal
clocks), while the macro's own inputs come straight from the issue stage's registers. The tag macro's
clock buffer therefore hangs two buffer levels above its nearest leaf (db546d5), so that it is clocked
earlier than the column's registers. Also in these runs: slew repaired to 80% of the limit at global route, the
flow (not sign-off) asking 15% more of the partition views' setup arcs, and the repair stage
estimating changed nets from its global route (ce7b91f, 302603c).

Run top-18 is the top of ``make signoff`` in the working checkout with an empty ``build/``, on run
port-14's views; run top-19 the top of the clean clone's run, on run port-15's. Flow figures, SS
setup / FF hold in ps:

=====================================  ===============  ===============
stage                                  top-18           top-19
=====================================  ===============  ===============
clock tree (5 delay buffers)           +1.7 / +2.9      +5.9 / +3.4
global route, after repair             +14.0 / +4.6     +25.3 / +10.6
routed                                 +9.9 / +2.4      +5.8 / +8.8
repair stage, routed again             +15.9 / +4.5     +28.3 / +9.3
=====================================  ===============  ===============

The repair stage found no net over the slew limit before routing on either run and changed 8 cells
on top-18. Run top-18's sign-off (within ``make signoff``) failed only on the two pending rows that
nothing failed under any more (setup and data slew) and on the record of run top-17's figures. With
those rows removed, ``signoff run signoff/pfu_top.toml -j 6 --record`` on the same GDS passed every
check but levels, which failed because the top's RTL had changed since the partition's sign-off by an
assertion's condition (86ec315); the partition was signed off again with ``--record`` and the top after
it (below). Run top-18's figures at sign-off:

- setup +15.9 ps at SS (``u_walker.walk_busy[4]`` to ``walk_busy[0]``), hold +4.5 ps at FF (a scan
  path between two valid flops); the worst data slew 306.5 ps at SS against 320 ps; port skew 12.5 ps
  and clock slew 18.3 ps at TT;
- static drop 1.38% on VDD and 1.72% on VSS against 2.0% (at the SRAM clock buffers);
- 26,602 cells after synthesis, 30,892 placed; standard-cell area 4,196.4 um2; power 263.7 mW on
  the bench's workload, 253.3 mW of it the macros;
- coverage 99.83% of lines and 99.80% of branches; mutants 29 of 30 and 17 of 20;
- drc, lvs, routing, equivalence, gate-level simulation, crossings, clocks and the goals (die
  89,790 um2, 4,000 headers a kcycle, 6 cycles of hit latency) pass.

Run top-19's sign-off passed setup (+28.3 ps) but one pin of a long-wire repeater (``wire7164``) read
320.7 ps of slew against 320 ps, and its partition (run port-15) missed setup by 2.5 ps, so the clean
clone's ``make signoff`` (3 hours 24 minutes beside the other run) did not sign off. Its own checks:
scan shift, scan reach, the four-state simulation (at 86ec315, pulled in before them) and the SLVT
share passed; the drops added to 2.24% (VDD) and 2.08% (VSS); flat timing missed at ``u_port3``'s
east-edge inputs by 6.0 ps at SS (TNS -23.5 ps), where run top-18 had +11.8 ps. The clock tree, repair and routing steps are multithreaded
and do not repeat exactly, and the margins left (15 ps of setup in the partition's repair, 20% of
slew at the top's global route) were not enough for the spread between two runs.

The project's checks on run top-18 within ``make signoff``: ``make scan-sim-top`` passed (36 chains,
29,468 flops; the top's three core chains are now 1,309 and 1,310 flops long), ``make scan-reach``
passed at both levels, ``make slvt`` 0% SLVT (167,760 cells over the chip), ``make ir-split``
2.08% (VDD) and 2.52% (VSS) against 3%. ``make xcheck`` failed on the first form of the new assertion,
whose condition 86ec315 added; it passes on 86ec315. ``make flat-timing`` met every budget of every
port group at both corners and failed on the design's worst setup path, -3.7 ps at SS from the top's
input ``axi_rvalid`` (``runs/flat_timing.rst``). The run's ``make top-clock-report`` step was stopped
(it began rebuilding the top from synthesis after the RTL's date changed); ``make top-clock-report
TOP_CLOCK_STAGE=final`` on the final database then gave, in ps:

::

   partition  corner  clock pin  registers  facing     mean      min      max top late
   u_port3    slow        176.7      432.2     180    410.7    401.2    418.0    -21.5
   u_port3    fast        119.4      279.2     180    256.3    251.3    260.2    -22.9
   u_port2    slow        180.5      436.0     180    412.3    401.2    426.4    -23.7
   u_port2    fast        122.6      282.4     180    257.5    251.3    268.7    -24.9
   u_port1    slow        163.2      418.7     180    413.3    401.2    426.8     -5.4
   u_port1    fast        107.8      267.6     180    258.3    251.3    268.3     -9.3
   u_port0    slow        156.5      412.0     180    412.8    401.2    431.0      0.7
   u_port0    fast        102.0      261.8     180    257.8    251.3    271.6     -3.9

The east partitions' clock pins stand 20 ps after the west ones' at both corners (the east branch of the
trunk is longer), and the balance, which sets one delay for all four, leaves the top's facing registers
up to 24.9 ps early against ``u_port2`` and ``u_port3``. ``make handoff`` on runs port-14 and top-18
wrote all 27 files, and its Liberty check passed (48 arcs within 1.7 ps).

Sign-off of the release
-----------------------

With the pending list of fa4a837 and the RTL of 86ec315, on the GDS of runs port-14 and top-18:
``signoff run signoff/pfu_port.toml -j 6 --record`` ended ``SIGNOFF PASS pfu_port: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``, and after it
``signoff run signoff/pfu_top.toml -j 6 --record`` ended ``SIGNOFF PASS pfu_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``, with levels passing on the partition's report.
Both wrote their figures to ``runs/signoff.csv``; they are those of the runs' first sign-off above.

Run top-20: channel buffers and a setup margin at the partitions' clock pins (trial)
------------------------------------------------------------------------------------

Two causes were read from run top-19 before this trial.

- Slew. Every top pin over 270 ps on runs top-18 and top-19 (21 of them, up to 320.7 ps at
  ``wire7164/A``) was the input of the first repeater on an east-edge output of ``u_port0`` or
  ``u_port2``. Those pins stand in a channel, which holds no rows; the wire runs down the channel and
  along the band to the column, and the repeater stood at the column's end, so the partition drove
  90 to 100 um (``miss_pasid[57]``: 35 fF, 4.7 kohm in sign-off's SPEF). The slew was 287 ps at FF and
  321 ps at SS, the wire's own share. 76d9614 puts a BUFx12f in the band's strip below each
  east-edge output of ``u_port0``, ``u_port2`` and ``u_port3`` at placement (201 buffers; ``u_port1``
  faces the column).
- Flat misses at ``u_port3``'s east-edge inputs. A view's setup arc at an input is the path behind the
  pin less the partition's clock latency (-51.5 ps at SS for ``inv_pasid[14]`` on run port-15), so the
  flow's 15% derate on the views' setup arcs eased such a check by 7.7 ps instead of adding margin.
  Flat timing puts 5% on the 175 ps behind the pin and on the partition's 254 ps tree (about 21 ps);
  76d9614 gives the flow 25 ps more setup uncertainty at the partitions' clock pins.

Run top-20 took run top-19's power-grid database (the same synthesis and floorplan) and run port-15's
views through ``make top-gds`` at 6 threads with the files of 76d9614. Flow figures (ps):

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
placement                              -1.0             -13.8
clock tree and repair                  +4.3             +4.5
global route and repair                +17.9            +5.4
detailed route                         +8.6             +4.1
routed repair, routed again            +20.1            +4.3
=====================================  ===============  ===============

The flow's setup figures carry the 25 ps margin at the partitions' inputs. ``signoff run
signoff/pfu_top.toml --only slack,electrical,clocks,ir`` on its GDS passed all four: setup +20.1 ps,
hold +4.3 ps, worst slew 238.0 ps at ``_31754_/A1`` (no partition-driven repeater among the worst), IR
1.31% (VDD) and 1.22% (VSS). It is a trial: the other checks were not run on it.

``make flat-timing``'s script on that sign-off's netlist and parasitics with run port-15's: every port
group of every instance met at both corners, the east-edge inputs of ``u_port3`` at +32.8 ps (run
top-19: -6.0 ps), the lowest setup +16.0 ps (``u_port3``'s scan outputs) and the lowest hold +17.6 ps at
FF (``u_port2``'s ``out_ready``). The run failed on the design's worst setup, -2.5 ps (TNS -17.5 ps):
the two endpoints of run port-15's own miss inside each of the four partitions.

Run top-21: the release run
---------------------------

Run top-21 is the top of ``make signoff`` in the clone of run port-17 (8 threads), with the files of
154a663 (the top's flow as in trial top-20) and run port-17's views. Flow figures (ps; setup with the
25 ps margin at the partitions' inputs):

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
placement (201 channel buffers)        +6.7             -13.7
clock tree and repair                  +1.5             -0.1
global route and repair                +8.3             +14.1
detailed route                         +20.4            +9.6
routed repair, routed again            +11.6            +7.7
=====================================  ===============  ===============

Within the same ``make signoff``, ``signoff run signoff/pfu_top.toml -j 6`` in the clone ended ``SIGNOFF
FAIL pfu_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt,
faults``: its one failing item compared the top's cell area with the figure recorded for run top-18,
4,397.7 against 4,196.4 um2 (allowed 83.9), the 201 channel buffers and the repair around them. On the
same GDS, in the working checkout at 154a663, ``signoff run signoff/pfu_top.toml -j 6 --record`` (after
the partition's, above in ``runs/pfu_port_closure.rst``) ended ``SIGNOFF PASS pfu_top: 29 passed; not
applicable: frozen, antenna, rebuilt, faults, record``, with lock and levels passing, and recorded the
new figures in ``runs/signoff.csv``. Its figures:

- setup +11.6 ps at SS (``u_walker.walk_busy[5]`` to ``u_walker.emit_entry[18]``), hold +7.7 ps at FF (a
  scan path in a fill queue); port skew 13.9 ps at SS, clock slew 17.2 ps at TT; the worst data slew
  253.9 ps at SS (``wire6819/A``; 306.5 and 320.7 ps on runs top-18 and top-19), no pin over;
- static drop 1.47% on VDD and 1.22% on VSS against 2.0%;
- 26,602 cells after synthesis, 33,050 placed, 4,397.7 um2 of the top's own cells, die 89,790 um2;
- drc, lvs, routing, levels, equivalence, gate-level simulation, coverage (99.83% of lines, 99.80% of
  branches) and mutants (29 of 30, 17 of 20) pass.

The project's checks within ``make signoff``: ``make scan-sim-port`` and ``make scan-sim-top`` passed
(8 chains of 795 and 796 flops; 36 chains, the top's 1,309 and 1,310 flops long), ``make scan-reach``
passed at both levels, ``make xcheck`` passed (RTL and netlist), ``make slvt`` 0% SLVT over 169,918
cells, ``make ir-split`` 2.174% (VDD) and 2.020% (VSS) against 3%, ``make flat-timing`` passed (every
port group, the design +9.1 ps setup and +3.5 ps hold; ``runs/flat_timing.rst``), and ``make
top-clock-report`` at the clock tree stage ran. ``make top-clock-report TOP_CLOCK_STAGE=final`` on the
final database gave the arrivals in ``doc/integration.rst`` (the four partition clock pins within 4.4 ps
at SS; the top's facing registers 13.7 to 21.3 ps before the partitions' registers). ``make handoff``
wrote all 27 files, and its Liberty check passed (48 arcs within 1.2 ps). ``make signoff`` itself ended
with status 2, for the top's record item above. In the clone, ``make port-gds port-views`` took 84
minutes (run port-16) and the last ``make signoff`` 117 minutes (the swap stage to the end of the
checks, with the partition's stages after the repair made once more beside it, as
``runs/pfu_port_closure.rst`` says).

Run top-22: placement diverged at the target density of the utilization
-------------------------------------------------------------------------

Run top-22 is the top of ``make signoff`` in the clone of run port-18 (8 threads), with the files of
98382f6 and run port-18's views. Global placement stopped with ``GPL-0305`` (a step of NaN) near an
overflow of 0.20, after it had raised the target density to the design's utilization, 0.603, above the
0.60 that the script asked. Three trials from the same power-grid database, at 8 threads:

=====================================  ==========================================================
trial                                  result
=====================================  ==========================================================
the script as it was                   the same ``GPL-0305`` at the same iteration: the failure
                                       repeats
no routability mode                    diverged as well
target density 0.65                    completed; one divergence detected after the second timing
                                       pass (``GPL-0324``), from which it returned to overflow
                                       0.189, as run top-21 did at 0.195; after detailed placement
                                       setup +6.45 ps, hold -12.8 ps, HPWL 280,762 um (run top-21:
                                       289,402)
=====================================  ==========================================================

d49eec8 sets the target density to 0.65 in ``flow/pfu_top/place.tcl``, and the same clone's ``make
signoff`` after ``git pull`` ran the top again from placement, which gave the third trial's figures
exactly. Flow figures (ps; setup with the 25 ps margin at the partitions' inputs):

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
placement (target density 0.65)        +6.45            -12.8
clock tree and repair                  -5.4             +3.7
global route, before repair            -25.9            -6.7
global route, repaired                 +16.5            +6.5
=====================================  ===============  ===============

Global routing's wire length was 404,377 um (run top-21: 415,421), and detailed routing ended with no
violation. The machine stopped during the routed repair, and the run's databases were lost; the release
was built again from a clean clone (run top-23).

Run top-23: the release run
---------------------------

Run top-23 is the top of ``make signoff PORT_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6`` in the clean clone
of 3f78d96 of run port-19, with run port-19's views and the target density of 0.65. From the views to
the routed repair it took about 50 minutes. Flow figures (ps; setup with the 25 ps margin at the
partitions' inputs):

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
placement (target density 0.65)        -1.2             -13.0
clock tree and repair                  -4.4             +3.6
global route, before repair            -32.6            -1.4
global route, repaired                 +12.2            +5.2
detailed route (no violation)          +13.2            +3.7
routed repair, repaired                +13.2            +5.5
routed again                           -2.1             +3.4
threshold swaps (4485dad)              +8.0             +3.4
final database, extracted again        +9.5             +3.4
=====================================  ===============  ===============

Global placement again detected one divergence (``GPL-0324``) and returned to overflow 0.192, as on run
top-22. Global routing ended with no overflow, and its wire length was 404,670 um after its repair (run
top-21: 415,421). The first sign-off
of the same ``make signoff``, on the GDS without the swap stage, ended ``SIGNOFF FAIL pfu_top (not signed
off): 28 passed; failed: slack, record``:

- slack: ``output_setup/func/SS`` -1.9 ps, ``u_port3/scan_out[7]`` to the top's ``scan_out[31]``, the
  one endpoint of 848 that missed. The path is the partition's scan output (602 ps from the partition's
  clock pin in its view), a repeater ``wire7436`` (BUFx6f, RVT) and the output buffer, against the
  functional mode's 500 ps output delay. The flow had read +13.2 ps after its repair and -2.1 ps after
  routing every signal wire again, which is the step where the top's figures move between runs;
- record: the top's cell area, 4,191.6 um2 against 4,397.7 um2 for run top-21 (allowed 88), and its
  wire length, 350,203 um against 360,554 um (allowed 7,210): the denser placement of d49eec8 and the
  repair buffers that it no longer needed.

Every other item passed, lock, drc, lvs, levels and the mutants among them. 4485dad adds a stage after
the routed repair, ``flow/pfu_top/touchup.tcl``, which swaps LVT and RVT cells of one layout on the
paths that miss, as the partition's last stage does; tried first on a copy of this database in a
scratch folder, it swapped ``wire7436`` to LVT (+8.0 ps in the flow) and nothing else.
``signoff run signoff/pfu_top.toml -j 6 --only placement,routing --record`` on the same GDS renewed
those two figures in ``runs/signoff.csv`` (ebcc69e). That clone then stopped its ``make signoff`` during
the project's checks, took the two commits with ``git pull``, and ran ``make signoff`` again: make
rebuilt nothing of the partition and ran the top's new stage, the finish and the GDS, then both levels'
sign-off and the project's checks.

In that ``make signoff``, ``signoff run signoff/pfu_port.toml -j 6`` ended ``SIGNOFF PASS pfu_port: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (run port-19's figures, above in
``runs/pfu_port_closure.rst``), and ``signoff run signoff/pfu_top.toml -j 6`` ended::

   SIGNOFF PASS pfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with lock, levels (on the partition's report of the same run) and the record passing. Its figures:

- setup +8.2 ps at SS on the path above (reg-to-reg +16.8 ps, ``u_l2_cache.result_key[15]`` to
  ``u_walker.walk_key[1][18]``), hold +3.4 ps at FF (a scan path between two fill queues); port skew
  16.4 ps at SS against 50 ps; the worst data slew 293.0 ps at SS (``wire7038/A``) against 320 ps;
- static drop 1.44% on VDD and 1.63% on VSS against 2.0%;
- 26,602 cells after synthesis (23,964 without buffers and ties), 4,191.6 um2 of the top's own cells,
  die 89,790 um2 against 90,000 um2; power 263.4 mW on the bench's workload, each partition counted at
  its own 53.0 mW;
- drc, lvs, routing, equivalence, gate-level simulation, coverage (1,186 of 1,188 lines, 501 of 502
  branches) and mutants (29 of 30, 17 of 20) pass.

The project's checks within the second part all passed: ``make scan-sim-port`` (8 chains, 6,363 flops,
2,053 bits compared) and ``make scan-sim-top`` (36 chains, 29,468 flops, 26,908 bits compared), ``make
scan-reach`` at both levels, ``make xcheck`` (RTL and netlist), ``make slvt`` (0% SLVT over 167,818
cells: 34,217 in each partition, 30,950 in the top), ``make ir-split`` (2.144% on VDD and 2.433% on VSS
against 3%), ``make flat-timing`` (every port group; ``runs/flat_timing.rst``) and ``make
top-clock-report`` at the clock tree stage. ``make signoff`` ended with status 0. In the same clone
afterwards, ``make top-clock-report TOP_CLOCK_STAGE=final`` gave the arrivals in ``doc/integration.rst``
(the top's facing registers 10.7 to 29.6 ps before the partitions' registers, the east partitions'
clock pins up to 19.1 ps after the west ones' at SS), ``make handoff`` wrote all 27 files with its
Liberty check passing (48 arcs within 1.2 ps), and ``make top-image`` drew the README's picture.

On the same GDS of both levels, in the same clone at 8b43057, ``signoff run signoff/pfu_port.toml -j 3
--release`` ended ``SIGNOFF PASS pfu_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults`` and ``signoff run signoff/pfu_top.toml -j 4 --release`` ended ``SIGNOFF PASS pfu_top: 30 passed;
not applicable: frozen, antenna, rebuilt, faults``, each with its own ``--out``.


Run top-24: the top against views with pin limits
--------------------------------------------------

Run top-24 is a trial of the top against partition views with pin limits, in a worktree on 7 threads
(5 from the routed repair on), with the views that ``flow/pfu_top/port_views.tcl`` wrote from run
port-20's detailed-route database. It ran from synthesis to detailed routing at 8ab405c. Flow figures
(ps; setup with the 25 ps margin at the partitions' inputs):

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
clock tree and repair                  +3.5             +2.4
global route and repair                +7.2             +6.2
routed repair, before                  +17.4            +3.2
routed repair, repaired                +17.4            +5.2
routed again                           +12.0            -5.5
threshold swaps                        +12.0            -7.6
=====================================  ===============  ===============

On the detailed-route database, one wire into a partition pin was over the pin's new limit::

   u_port0/inv_function[1]               317.60  320.72   -3.12 (VIOLATED)

Flat timing of that database with run port-20 (the flow's extraction at both levels) read 331.7 ps at
the cell behind that pin, against its 320 ps. The routed repair of 8ab405c upsized that net's driver,
and the hold repair that followed stopped::

   eco: slew on net7285, wire7291 BUFx6f_ASAP7_75t_R to BUFx16f_ASAP7_75t_R
   [ERROR EST-0104] inconsistent parasitics state

The same stop came with the swap made through the timer (``replace_cell``) and with the extraction read
again or not. 98201c3 therefore upsizes after the timing repair, and adds the drivers of wires that come
within 30 ps of a partition pin's limit. Run again from the detailed-route database at 98201c3::

   eco: u_port0/cfg_wdata[13] at 305.3 ps against 319.1
   eco: u_port0/cfg_wdata[19] at 290.5 ps against 319.1
   eco: u_port0/cfg_wdata[28] at 296.0 ps against 319.3
   eco: u_port0/inv_function[1] at 320.7 ps against 317.6
   eco: slew read at 1200 partition pins
   eco: 4 slew drivers upsized

After routing again, flat timing of the final database with run port-20 read every cell behind a
partition pin within its limit, the highest 313.2 ps at ``u_port0/inv_pasid[4]`` at SS. It also read
-19.2 ps of setup at ``u_port3``'s ``cfg_wdata[3]``: the views of the detailed-route database lack the
hold buffers that the partition's routed repair put behind its input pins (four on that path), so the
top was built against a partition about 100 ps faster at that pin than the final one. The hold misses
after routing again are four paths from ``scan_en`` to the SE pins of ``u_fill_queue`` registers, which
both of sign-off's modes hold constant. The swap stage then made them worse: it swapped the four capturing
registers themselves to RVT, whose hold time is larger, and the worst miss went to -7.6 ps. That is a fault of the stage and is listed as open. Run top-24 was not taken to GDS or
signed off.

Run top-25: release 1.0's top flow on run port-20
-------------------------------------------------

Run top-25 is the top's flow of faf2398, with its views without pin limits, on run port-20's final
database, in a worktree on 4 threads (at low priority beside the release run). It gives the slew at the
partition pins before the views had limits, on the same partition as the release run. Flow figures (ps;
setup with the 25 ps margin at the partitions' inputs):

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
clock tree and repair                  +0.5             +4.1
global route and repair                +13.9            +5.6
routed repair, before                  +8.6             +2.4
routed repair, repaired                +10.6            +6.8
routed again                           +18.1            +3.5
threshold swaps                        +18.1            +3.5 (no cell swapped)
=====================================  ===============  ===============

Flat timing of its final database with run port-20, on the flow's extraction at both levels, found
three wires into ``u_port0`` over the limit of the cells behind the pin::

   OVER LIMIT slow: u_port0/cfg_wdata[31]: u_port0/hold8249/A slew 322.4 ps over its max_transition 320.0 ps
   OVER LIMIT slow: u_port0/cfg_wdata[23]: u_port0/hold8161/A slew 342.6 ps over its max_transition 320.0 ps
   OVER LIMIT slow: u_port0/cfg_wdata[20]: u_port0/hold8190/A slew 329.6 ps over its max_transition 320.0 ps

It also read -8.3 ps of setup at ``u_port3``'s ``cfg_wdata[3]``, where the flow, timing the view, read
+21.9 ps with its 25 ps margin (+46.9 ps without it). On run port-20 four hold buffers of the
partition's routed repair stand behind that pin, and the view's setup arc carries neither the
partition's 5% derate nor the wire's slew into them as flat timing sees it, so the view is about 55 ps
kinder than flat timing at that pin. On the top's side a BUFx2 (``place3839``) drives 27.6 fF with
227 ps of slew on the same path. Run top-25 was not taken to GDS or signed off.
