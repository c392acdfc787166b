pfu_port first full pass
========================

Run port-9 took the partition from synthesis through placement, the clock tree, global and detailed
routing, timing repair on the routed database, fill and GDS (``make port-gds``, 8 threads), and wrote
the views for the top (``make port-views``). It ran on the RTL of this landing, which is that of
e9b1f63, with the floorplan, placement, clock-tree and routing scripts changed as below. Slack is at SS
for setup and at FF for hold, with 5% derates and 10% on the typical-only SRAM views, so every figure
is an estimate. Sign-off's own figures for the routed partition are in the last section.

Causes and fixes
----------------

Run 7's detailed route did not converge (``pfu_port_route.rst``), and its global route had overflowed
along the south edge before the layer adjustments were lowered. Three causes were found in the placed
database and the layout picture, and each got its own fix in this run.

- The replay queue's four macros stood in two columns of two in the south-east corner. The east
  column's 150 pins a macro faced the back of the west column across a 4 um channel, and the header
  input pins ran along the whole south edge, under the macros too. The queue now stands in one column
  up from the south-east corner (the lowest two beside the east-edge pins), with the tags and the
  policy macro above it, and the header pins end 2 um west of the column.
- Global placement at a target density of 0.60 packed the cells into the south-west and left the
  north corners empty, where the free rows held about 45% of cells. The target is now 0.55.
- The scan chains, stitched by location before the tree, crossed from one clock leaf to another 4,692
  times, and every crossing between leaves that arrive tens of ps apart is a hold path with no logic.
  Once the tree is built, ``scan_restitch`` in ``scan.tcl`` regroups each chain leaf by leaf in the
  order in which it first reached each leaf (a synchronizer's first stage stays ahead of the flop that it
  feeds), which leaves 754 crossings. The same tree on run 8's placement then needed 1,791 hold buffers
  instead of 3,785, and 707 endpoints were in violation instead of 2,044.

The global route no longer repairs a second time with an incremental route, which twice ran for over
ten minutes without an end. What the new routes move is repaired on the routed database instead.

Results by stage
----------------

The placed partition of run 9, with the queue in one column and the cells spread at 0.55:

.. image:: pfu_port9_placed.png

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - other
   * - detailed placement
     - +3.9
     - 0
     - not repaired (ideal clocks)
     - utilization 49.7% (floorplan check); 0.55 target density; cell area 4,780 um2
   * - clock tree
     - +1.9
     - 0
     - +3.6
     - 1,804 hold buffers, 690 clock buffers, 34,977 cells, 7,214 um2 with the macros
   * - global route
     - -0.2
     - -0.2
     - -7.1 (TNS -7.8)
     - no overflow after 4 extra iterations (run 8: 40); 293,451 um
   * - detailed route
     - +64.6
     - 0
     - -21.2 (TNS -971.5)
     - 0 router violations after 7 passes in 39 minutes; 233,012 um, 355,869 vias; peak 13.9 GB

The global route's last report shows how little of M4 to M6 the partition uses::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              302997        108806           35.91%             0 /  0 /  0
   M3              427706        191379           44.75%             0 /  0 /  0
   M4              363129         38007           10.47%             0 /  0 /  0
   M5              381529         56916           14.92%             0 /  0 /  0
   M6              265657          7949            2.99%             0 /  0 /  0

The detailed router's passes, against run 7's 12,231 / 2,571 / 1,949 / 717 and 1,555 at pass 17::

   [INFO DRT-0199]   Number of violations = 9843.
   [INFO DRT-0199]   Number of violations = 1331.
   [INFO DRT-0199]   Number of violations = 895.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   droute: 0 router violations

Setup improved by 65 ps from the global route's estimate to the extracted wires, as seen before on
ASAP7. Hold at FF missed at the SRAMs' inputs, which need 50 ps of hold, and at scan inputs: the
worst was the policy macro's chip enable from ``u_ingress.s1_lookup``, 20 ps short, whose clock leaf
arrives 22 ps after the launching flop's.

Repair on the routed database
-----------------------------

``flow/pfu_port/eco.tcl`` repairs the routed partition with its extracted wires. Its first form started
an incremental global route before the repair, as an ECO on a routed block usually does, and three
tries taught the following. The incremental route stopped with GRT-0116 on the 176 nets whose cells
had moved. With ``-allow_congestion``, the detailed router, routing over the wires that stood, counted
over a million markers in its first pass and was stopped. With every signal wire destroyed and the
block routed again from its guides, it came out clean (9,776, 1,620, ..., 3, 0 markers), but the
repair had worked from the router's estimates once the incremental route had started: it added 88
hold buffers and left the worst SRAM input, the policy macro's chip enable, 20 ps short. The stage now
repairs first, in a session that holds only the extracted wires, then routes the whole block again,
globally and in detail. On run 9's routed database the repair alone took the worst hold from
-21.2 ps to +1.0 ps and the policy macro's chip enable to +24.9 ps.

Sign-off of run 9
-----------------

``signoff run signoff/pfu_port.toml`` on run 9's GDS (after the first form of the repair) passed 24
checks and failed five::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 21 pins over; worst _50962_/B 0.3922 ns (at most 0.32)
   FAIL  slack        29 of 36 items passed
           fail setup/func/SS: -0.004127 ns (at least 0), s2_hdr[5]$_DFF_P_/QN to u_replay.wait_queue[82]$_DFFE_PP_/D; 9 of 13347 endpoints miss
           fail hold/func/FF: -0.009171 ns (at least 0), u_context.s2_fill_entry[5]$_DFF_P_/QN to u_slots.g_slot[5].entry_held[7]$_DFF_P_/SI; 2 of 13347 endpoints miss
   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 93.865 ps (at most 60), u_ingress.s1_set[0]$_DFF_P_/CLK; 36 of 6363 pins over
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.973 % (at most 1), 20.8 mV at u_replay.g_macro[3].u_headers.u_macro (64.654, 74.16)
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL pfu_port (not signed off): 24 passed; failed: ir, slack, clocks, electrical, record

Drc, lvs (traced metal, as ASAP7 has no LVS deck), routing, equivalence with the synthesized netlist
and the RTL, gate-level simulation of the bench on both netlists, crossings, power (53.6 mW, 43.5 of it
in the SRAMs' own figures) and the mutants passed; utilization read 51.9% against the goal of 52%.
Each failure had its own cause, and run 10 carries a fix for each:

- Clock slew: the three leaves with 93 ps at TT each drove an SRAM clock pin of 25 fF, the load of
  fifty flops, that the tree script had hung on the nearest leaf. Each SRAM clock pin now gets a
  BUFx12 of its own, driven from the net above that leaf.
- IR drop: only the SRAMs dropped more than 6 mV. One pair of the core's M5 straps (5.4 um pitch)
  crossed each 6.08 um queue macro, and the drop lay in the M5 segments and the single V4 and V5 cuts
  between the macro's M4 rails and the M6 pins. The macro grid now adds M5 straps at 1.08 um pitch over
  each macro, joined to M6.
- Slew on data pins: sign-off's extraction puts 20 pins of long repair-buffered nets over Liberty's
  320 ps where the flow's read them under it, so the repair on the routed database runs
  ``repair_design -slew_margin 20``.
- Setup and hold: the repair's second form, with margins of 10 ps of setup and 10 ps of hold.
- Record: the figures are recorded with ``--record`` once the run that lands them is signed.

Run 10: the scripts as they stand
---------------------------------

Run port-10 rebuilt the partition from the floorplan with the fixes above (``make port-gds port-views``,
6 threads to the detailed route, 8 for the repair stage; the netlist is run 9's). Its database, GDS and
views are the ones that the top reads and that sign-off judged.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS
     - hold WNS
     - other
   * - detailed placement
     - +2.3
     - 0
     - not repaired
     - 
   * - clock tree
     - +2.6
     - 0
     - +1.4
     - 11 SRAM clock buffers; 1,797 hold buffers; 754 leaf crossings in the chains (4,652 before)
   * - global route
     - -6.5
     - -6.7
     - +0.4
     - no overflow
   * - detailed route
     - +65.1
     - 0
     - -23.8 (TNS -1,568)
     - 0 router violations after 7 passes in 35 minutes
   * - repair, before routing again
     - +36.6
     - 0
     - 0.0
     - 274 cells new, resized or moved
   * - routed again
     - +39.4
     - 0
     - -20.4 (TNS -312.5)
     - 0 router violations after 7 passes (10,104, 1,469, 777, 62, 3, 3, 0)

The flow's hold figures after each routing pass are not sign-off's. Sign-off, one corner a session with
its own extraction, read run 9's routed database before any repair at -6.5 ps where the flow read
-21.2 ps, and run 10's final one at -5.2 ps where the flow read -20.4 ps. ``finish.tcl`` extracts with
both corners loaded, which the top's records found to leave wires out of the timing, so the sign-off
figures below are the ones that count.

``signoff run signoff/pfu_port.toml --record`` on run 10::

   PASS  structure    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 1 pins over; worst u_replay.entry_function[50]$_DFFE_PP_/SI 0.343 ns (at most 0.32)
   FAIL  slack        31 of 36 items passed
           fail setup/func/SS: -0.002383 ns (at least 0), out_ready to u_north.count[3]$_SDFF_PN0_/D; 1 of 13347 endpoints miss
           fail hold/func/FF: -0.005187 ns (at least 0), s3_hdr[65]$_DFF_P_/QN to u_slots.g_slot[0].entry_held[5]$_DFF_P_/SI; 7 of 13347 endpoints miss
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        0 of 1 items passed
           fail utilisation_pct: 52.02 (at most 52)
   SIGNOFF FAIL pfu_port (not signed off): 25 passed; failed: slack, electrical, goals

The clock slew and the drop at the SRAMs, which failed in run 9, pass. Sign-off gives the partition's
clock at SS as 281.8 ps of insertion delay to its registers, 74.2 ps of skew among them, 33.9 ps of
spread among the registers on port paths, and 43.1 ps of clock slew at TT. A second run with the rows of
``signoff/pending`` in place ended ``SIGNOFF OPEN pfu_port (not signed off): 26 passed; open: slack,
electrical, goals``, the record check passing against ``runs/signoff.csv``. What is left stands in
``signoff/pending``: one setup endpoint 2.4 ps short, seven scan inputs up to 5.2 ps short of hold at FF,
one scan input at 343 ps of slew, and utilization 0.02% over 52%. The figures that sign-off recorded are
in ``runs/signoff.csv``: setup -2.4 ps and hold -5.2 ps, 5,027 um2 of cells, 237,790 um of wire and
53.7 mW on the bench's workload (43.5 mW of it the SRAMs' own figures). The scan shift simulation
(``make scan-sim-port``) passed on run 10's final netlist: 8 chains, 6,363 flops, 2,053 bits compared.

Not checked: ASAP7 has no LVS deck and no antenna rules, so lvs traced the GDS's metal to the cells'
pins and antenna had nothing to judge; drc ran the deck on 36 of the die's 152 windows, as sign-off
does; the SRAMs have typical views and no layout, so their timing, power and drop are estimates.

The routed partition of run 10:

.. image:: pfu_port_routed.png
