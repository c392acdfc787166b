pfu_port closure run
====================

Run port-11 rebuilt the partition from synthesis to GDS and views (``make port-gds port-views``,
8 threads, ``PORT_BUILD=build/port11``) on the RTL of f6d9388, whose north port takes ``out_ready``
only as the select of prepared next states, and with the rebudgeted constraints and the flow changes
below. Every figure is an estimate, as the SRAMs have typical views only.

What changed since run port-10
------------------------------

- Outline. The die is eight rows taller (76.788 x 190.89 um, 14,658 um2 against the 14,700 um2 that
  the limits allow), which leaves room under 52% for the closure buffers.
- Budgets. ``out_ready`` has 560 ps outside (the top's port wire and buffer in the north strip), every
  input's minimum is -20 ps, and the scan inputs' setup is not timed in the functional mode
  (``doc/integration.rst``).
- Clock tree. Leaf clusters of at most 12 sinks within 30 um. On run port-10's placement this took the
  latest register from 367 to 346 ps at SS and the hold buffers from 2,353 to 2,019. The gated
  branches were measured there before anything was changed: every clock gate's registers arrived
  within 0 to 37 ps before the mean of the ungated ones (270 to 306 ps against 307.6 ps at SS), so
  they were not the cause of the hold buffers. The buffers sit on short paths between registers on
  different leaves (805 of them ahead of logic, 289 at D pins, 810 in chains), at scan inputs (172)
  and at the SRAMs' inputs (100), which need 50 ps of hold.
- Extraction. The routed stages write the extraction and read it back for each corner. With both
  corners loaded, ``extract_parasitics`` alone left wires out of the timing: on port-10's final
  database the flow read hold at -20.4 ps where sign-off read -5.2 ps, and with the SPEF read back it
  read -5.2 ps, as sign-off does, and setup 1.7 ps worse than sign-off. The repair on the routed
  database now also loads TT, whose hold sign-off checks too, and takes 5 ps margins for the routing
  that follows it.
- Views. Each view is written from the SPEF read back for its corner, with the registers' mean clock
  arrival beside it (``pfu_port_CORNER.latency``). Run port-10's views had been written from
  ``extract_parasitics`` alone, which left every net's wires out: their clock tree paths read 138 to
  209 ps at SS where the registers sit 250 ps after the pin, and clock to ``fill_ready`` 395 ps where
  the partition's own timing gives 561 ps (``make handoff``'s Liberty check).

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - other
   * - detailed placement
     - +20.2
     - 0
     - not repaired
     - 7,039 um2 with the macros; routability overflow 74.6 (1.63% of tiles)
   * - clock tree
     - +3.4
     - 0
     - +3.9
     - 2,168 hold buffers; the worst hold before repair was 83.2 ps at ``u_ingress.inv_pasid_held[15]``
   * - global route
     - -10.8
     - -35.5
     - -7.7
     - no overflow, 310,786 um
   * - detailed route
     - -6.6
     - -11.1
     - -2.7
     - 0 violations after 9 passes (11,065, 1,801, 1,325, 208, 89, 31, 30, 30, 0) in 39 minutes
   * - repair, before routing again
     - +5.3
     - 0
     - +5.0
     - 79 cells new, resized or moved; slow, typical and fast loaded
   * - routed again (final)
     - +16.0
     - 0
     - +0.4
     - 0 violations after 27 passes in 43 minutes, one marker standing through 18 of them; 2,417 hold buffers

With each corner's SPEF read back, the flow's figures after routing lie close to sign-off's: hold +0.4 ps
against sign-off's +0.4 ps. Setup is the exception: the flow read +16.0 ps at SS where sign-off found
-2.5 ps on four ``out_ready`` paths, whose registers stand 35 ps ahead of the mean arrival that the
budget counts from.

Sign-off
--------

``signoff run signoff/pfu_port.toml -D build=build/port11``::

   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row pfu_port:electrical:slew/*: remove the row
   FAIL  slack        35 of 37 items passed
           fail pending/hold/*: nothing fails under the pending row pfu_port:slack:hold/*: remove the row
           fail setup/func/SS: -0.002483 ns (at least 0), out_ready to u_north.out_hdr[174]$_DFFE_PP_/D; 4 of 13339 endpoints miss
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.418 % (at most 1), 9.93 mV at clkbuf_leaf_211_core_clk_regs (63.666, 155.25)
   OPEN  goals        1 of 2 items passed
           fail utilisation_pct: 52.422 (at most 52)
   SIGNOFF FAIL pfu_port (not signed off): 24 passed; failed: ir, slack, electrical, record; open: goals

Compared with run port-10, the hold misses at the scan inputs and the slew at the first scan flop
are gone (sign-off's hold is +0.4 ps and every pin is under 320 ps), the die-area goal passes at
14,658 um2, mutants catch 26 of 30 and 20 of 20, and drc, lvs, equivalence, gate-level simulation,
crossings and clocks pass (insertion 288.5 ps, skew 50.8 ps against 74.2 ps in port-10, 37.5 ps of
clock slew at TT). The bench's power on its workload is 53.8 mW, 43.5 mW of it the SRAMs' figures.

With the rows of ``signoff/pending`` in place, the run with ``--record`` ended
``SIGNOFF OPEN pfu_port (not signed off): 25 passed; open: ir, slack, goals`` and wrote its figures to
``runs/signoff.csv``. Three misses are left, each with its row in ``signoff/pending``:

- Setup, 2.5 ps at four ``out_hdr`` registers. ``out_ready`` now passes four cells (an OR2 for the
  load enable, two buffers for its fan-out of 180, the enable mux) against nine before, but the
  ``out_hdr`` registers hang on a leaf that arrives 35 ps before the mean clock arrival.
- IR drop, 1.42% on VDD against 1.0%. The map of sign-off's drop showed 8 to 10 mV only in the row of
  tiles above the policy macro (x 40 to 76 um, y 150 to 160 um), where a cluster of clock buffers
  stands, and under 3 mV elsewhere. The core's straps stopped 2 um short of every macro. The grid of
  this database was built again with 1 um and judged by ``signoff --only ir``: 0.69% and 0.70%. A core
  M5 pitch of 2.7 um with the 2 um halo left 1.40%. The 1 um halo is in ``flow/pfu_port/pdn.tcl`` for
  the next run.
- Utilization, 52.42%. The hold buffers rose from 1,797 in port-10 to 2,417. The -20 ps minimum on
  every input is part of it, and the clock tree step found 83 ps of hold missing at an east-edge
  input, which it met with nine buffers (``u_ingress.inv_pasid_held[15]``). That register's leaf,
  ``clkbuf_leaf_250``, took 59 ps at FF against about 20 ps for the others, so the registers on it stood
  69 ps after the mean arrival that the -20 ps budget counts from. The leaf's placement and load are
  the next thing to look at in the tree.

The scan shift simulation (``make scan-sim-port``) passed on this netlist: 8 chains, 6,363 flops,
2,053 bits compared. ``make scan-reach-port`` passed: 8 ports, 8 endpoints, 8 selects held at 0.

Not checked: ASAP7 has no LVS deck and no antenna rules; drc ran the deck on sign-off's sample of
windows; the SRAMs have typical views and no layout, so their timing, power and drop are estimates.

Runs port-12 and port-13: the tree's far buffers, a taller die and larger repair margins
----------------------------------------------------------------------------------------

Both runs rebuilt the partition from synthesis to GDS and views (``make port-gds port-views``,
8 threads) in clean clones, on the RTL of run port-11 with these changes to the scripts:

- Die. Two rows taller, 76.788 x 191.43 um (14,699.5 um2 against the 14,700 um2 allowed), for the
  52% utilization.
- Clock tree. Leaf buffers are BUFx8 (``-sink_clustering_buffer``), and a register-tree buffer that
  stands more than 40 um from the centroid of its loads moves there, deepest first, outside the
  macros' keep-out, before detailed placement (``relocate_clock_buffers`` in
  ``flow/pfu_port/cts.tcl``). On run port-11's placement this took the east-edge input registers from
  47 to 16 ps after the mean arrival at FF, and the hold buffers of the tree step from 2,168 to 1,829.
  With thresholds of 10 or 25 um, or with gated branches moved too, paths from ``out_ready`` to the
  clock gates' enables missed by 8 to 35 ps, so 40 um stands. In these runs two buffers moved, by 44.3
  and 78.4 um.
- Scan restitch. A link buffer that also drives functional loads is kept: on the taller floorplan
  removing one left a net undriven, which the stage's constraint check caught as ten unconstrained
  endpoints.
- Repair on the routed database. Run port-12 (scripts of a164158) repaired with margins of 10 ps for
  setup and 5 ps for hold; routing again cost it 13.5 ps of setup and 6.9 ps of hold and left hold at
  -1.8 ps. Run port-13 (scripts of cbd8ae3) takes 15 and 10 ps.

Flow figures, SS setup and FF hold, each corner's SPEF read back on the routed stages:

.. list-table::
   :header-rows: 1

   * - stage
     - port-12 setup / hold (ps)
     - port-13 setup / hold (ps)
     - port-13 other
   * - clock tree
     - -2.0 / +4.1
     - -1.9 / +4.1
     - 1,868 hold buffers; 7,250 um2 with the macros
   * - global route
     - -2.3 / +2.0
     - -0.7 / +3.0
     - 59 hold buffers; 7,270 um2
   * - detailed route
     - not kept
     - +2.5 / -11.4
     - 0 violations after 22 passes in 24 minutes
   * - repair, before routing again
     - +13.9 / +5.1
     - +15.6 / +10.0
     - 328 hold buffers, 343 cells new, resized or moved
   * - routed again (final)
     - +0.4 / -1.8
     - +3.0 / +0.5
     - 0 violations after 28 passes in 22 minutes; 7,294 um2 with the macros

The two runs used the same scripts up to the repair stage but differ from global route on (-2.3 and
-0.7 ps): the runs do not repeat exactly here, though both ran at 8 threads. Run port-12's sign-off did
not finish, as the machine it ran on was replaced and its databases with it; run port-13 is the
partition of the release run. Mean register arrival from the clock pin in run port-13's views: 255.7 ps
at SS, 195.1 ps at TT, 160.1 ps at FF.

Sign-off of run port-13
-----------------------

``make signoff`` in the clean clone ran ``signoff run signoff/pfu_port.toml -j 6`` on run port-13's
GDS, with the partition's three rows taken off ``signoff/pending`` (da5efbe)::

   SIGNOFF PASS pfu_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The same run again with ``--record`` ended ``SIGNOFF PASS pfu_port: 27 passed`` and wrote its figures
to ``runs/signoff.csv``. Its figures:

- setup +3.0 ps at SS (``s2_entry[1]`` to ``u_tracker.count[169]``), hold +0.5 ps at FF (into the
  tag macro's write data), 27,194 timed endpoints; port skew 24.7 ps at SS against 50 ps, clock slew
  33.4 ps at TT against 60 ps, the worst data slew 293 ps at SS against 320 ps;
- static drop 0.79% on VDD and 0.80% on VSS against 1.0%, the worst at the SRAM clock buffers
  (the 1 um strap halo of ``flow/pfu_port/pdn.tcl``);
- utilization 51.64% against 52%, die 14,699.5 um2 against 14,700 um2, standard-cell area 5,076.8 um2;
- 31,052 cells after synthesis (28,380 without buffers and ties), power 53.0 mW on the
  bench's workload;
- coverage 611 of 611 lines and 262 of 262 branches; mutants 26 of 30 caught over all modules and
  20 of 20 in the control logic (the four survivors are listed in ``doc/verification.rst``);
- drc on 36 of the die's 160 windows, lvs (metal traced to the cells' pins, as ASAP7 has no deck),
  equivalence, gate-level simulation, crossings and the bench at the top's level pass.

``make scan-sim-port`` passed on this netlist (8 chains of 795 and 796 flops) and ``make scan-reach``
passed at both levels. Not checked: ASAP7 has no LVS deck and no antenna rules; the SRAMs have typical
views and no layout, so their timing, power and drop are estimates.

Runs port-14 and port-15: the same files twice
----------------------------------------------

Both runs built the partition from the files of the release commit, whose partition RTL, scripts and
constraints equal those of run port-13 (``make signoff PORT_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6``).
Run port-14 is the partition of the working checkout's run with an empty ``build/``, run port-15 that of
a clean clone, started 45 minutes later beside it. Their synthesized netlists are the same but for the
source paths in the attributes, and their placement figures are equal. From the clock tree on they
part, as run port-13 did from both (flow figures, SS setup / FF hold in ps):

=============  ===============  ===============  ===============
stage          port-13          port-14          port-15
=============  ===============  ===============  ===============
clock tree     -1.9 / +4.1      -1.9 / +4.1      -2.0 / +4.1
global route   -0.7 / +3.0      +0.3 / +3.2      -3.4 / +2.4
routed         +2.5 / -11.4     +0.9 / -11.0     +5.5 / -11.6
repair stage   +3.0 / +0.5      +7.4 / +1.0      -2.5 / +0.1
=============  ===============  ===============  ===============

The flow's thread count was 8 in all three, so the multithreaded steps from the clock tree on do not
repeat exactly, and the routed repair's 15 ps setup margin left between -2.5 and +7.4 ps at sign-off.
Run port-15's sign-off missed setup by 2.5 ps on 2 of 13,339 endpoints (``s2_entry[1]`` to
``u_tracker.count[171]``), and every other check passed. Run port-14's sign-off
(``signoff run signoff/pfu_port.toml -j 6`` within ``make signoff``) ended::

   SIGNOFF PASS pfu_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures:

- setup +7.4 ps at SS (``s2_hdr[2]`` to a slot's key clock-gate enable), hold +1.0 ps at FF (into the
  tag macro's write data); port skew 25.6 ps at SS against 50 ps, clock slew 35.7 ps at TT against
  60 ps, the worst data slew 264 ps at SS against 320 ps;
- static drop 0.70% on VDD and 0.80% on VSS against 1.0%;
- utilization 51.66% against 52%, die 14,699.5 um2 against 14,700 um2, standard-cell area 5,079.7 um2,
  34,217 placed cells;
- 31,052 cells after synthesis (28,380 without buffers and ties), power 53.0 mW on the
  bench's workload;
- coverage 611 of 611 lines and 262 of 262 branches; mutants 26 of 30 and 20 of 20;
- drc, lvs (metal traced to the cells' pins), equivalence, gate-level simulation, crossings, the bench
  and the record of run port-13's figures pass.

``make scan-sim-port`` passed on this netlist (8 chains of 795 and 796 flops) and ``make scan-reach``
at both levels. The top's RTL changed after this sign-off by an assertion's condition (86ec315), which
the partition's sign-off counts among its inputs, so the partition was signed off again on the same
database with ``--record`` before the top's final sign-off (below).

A trial of a larger setup margin in the routed repair
-----------------------------------------------------

The partition's routed repair (``flow/pfu_port/eco.tcl``) was run once more on run port-15's routed
database in a scratch folder, with a setup margin of 25 ps instead of 15 (8 threads, flow figures, not
signed off): before repair -5.3 / -1.9 ps, after repair +25.1 / +10.0 ps (392 cells new, resized or
moved, against 380 with 15 ps), after routing again +4.6 / +1.4 ps, where the committed margin left
-2.5 / +1.8 ps; the flow's cell area stayed at 7,296 um2. Rerouting took 20.5 ps of the repair's gain
with either margin. The committed margin is still 15 ps: the release was built and signed off with it,
and the utilization goal has 0.34 points left, which this trial's sign-off would have to show.

Runs port-16 and port-17: larger margins, and threshold swaps on the routed block
---------------------------------------------------------------------------------

Run port-16 is ``make port-gds port-views`` in a clean clone of 5820ede at 8 threads, whose routed
repair asks 25 ps of setup (from 15, after the trial above). Its flow diverged from run port-15's
before the repair stage (global route +0.3 ps against -3.4 ps), so the repair started from another
database. The flow's figures, which sign-off has matched to the tenth of a ps on runs port-14 and
port-15:

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
global route and repair                +0.3             +3.2
routed repair, before                  -6.3             +0.2
routed repair, repaired                +18.1            +10.1
routed again                           +9.1             -1.2
=====================================  ===============  ===============

Hold after routing again has now read +1.0, +1.8, +1.4 and -1.2 ps from a 10 ps margin. Three remedies
were tried on run port-16's routed database:

- a hold margin of 15 ps (25e391f): 1,929 hold buffers, mostly on scan paths, 1.9% more area, which
  the utilization goal (51.66% on run port-14, against 52%) has no room for. The run was stopped before
  its routing ended and the margin went back to 10 ps;
- a second repair with only the touched nets routed again (4 hold buffers): from the guides stored in
  the database the detailed router found pins outside them on about a thousand untouched nets and
  stopped; after a fresh global route it counted 800,000 violations in its first pass and was stopped;
- threshold swaps, which need no placement or routing, since an LVT and an RVT cell of one function
  share their layout (``flow/pfu_port/touchup.tcl``, af6f028, a stage between the routed repair and
  the fill). Both failing endpoints were the tag macro's write data, launched by
  ``u_ingress.inv_function_held[6]`` and ``[7]`` through three RVT cells; those two registers went to
  RVT, and hold went from -1.2 to +2.9 ps with setup unchanged at +9.1 ps. Where the routed block meets
  both, the stage leaves it as it is.

Run port-17 is run port-16's routed repair database taken on through that stage, the fill, the GDS and
the views in the same clone after ``git pull``. At af6f028 the stage extracted the wires again before it
wrote its database, and extraction drops the wires' patches: an early ``signoff run`` of the partition with its own
``--out`` on that GDS failed routing (14,029 Min_Area markers on M2, 2,176 corner-spacing
markers on M3, and more). 154a663 reads the routed repair stage's own extraction of the same database
instead; the stage, the fill, the GDS and the views were made again (``make port-gds port-views``) and
gave the same two swaps. The views came out byte for byte as before, so the top, already running on
them, went on, and their dates were set back to before the top's copies of them, so that make would not
build the top again for files whose content had not changed. ``flow/pfu_port/eco.tcl``
at 154a663 is byte for byte that of 5820ede, so the repair stage was not run again: its database's date
was set after the pulled script's, since make judges dates and the content had not changed. Every
partition stage before the repair ran from the clean clone of 5820ede, whose partition files are those
of 154a663 but for the new stage and its make rule.

Within ``make signoff`` (``signoff run signoff/pfu_port.toml -j 6`` in the clone) run port-17 ended::

   SIGNOFF PASS pfu_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(the clone has no copy of the locked limits beside it, so lock compared nothing there; the record run
below compares them). Its figures:

- setup +9.1 ps at SS (``s2_entry[1]`` to ``u_tracker.count[11]``), hold +2.9 ps at FF (a scan path in
  ``u_windows``; the tag macro's write data, -1.2 ps before the swaps, is no longer the worst); port
  skew 25.1 ps at SS against 50 ps, clock slew 35.6 ps at TT against 60 ps, the worst data slew 261.7 ps
  at SS against 320 ps;
- static drop 0.70% on VDD and 0.80% on VSS against 1.0%;
- utilization 51.66% against 52%, die 14,699.5 um2 against 14,700 um2, standard-cell area 5,079.8 um2,
  34,217 placed cells;
- 31,052 cells after synthesis (28,380 without buffers and ties), power 53.0 mW on the
  bench's workload;
- coverage 611 of 611 lines and 262 of 262 branches; mutants 26 of 30 and 20 of 20;
- drc, lvs (metal traced to the cells' pins), routing, equivalence, gate-level simulation, crossings and
  the bench pass.

Sign-off of the release, partition
----------------------------------

On run port-17's GDS, in the working checkout at 154a663 (whose ``build/`` named the clone's partition
and top folders), ``signoff run signoff/pfu_port.toml -j 6 --record`` ended ``SIGNOFF PASS pfu_port: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with lock comparing the
locked limits, and wrote its figures to ``runs/signoff.csv``; they are those above.

Run port-18: make signoff in a clean clone
------------------------------------------

Run port-18 is the partition of ``make signoff PORT_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6`` in a clean
clone of 98382f6, whose partition files are those of run port-17, with an empty build folder. Its
stages ran once, from synthesis to the views, in 94 minutes. Flow figures (ps):

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
clock tree and repair                  -1.9             +4.1
global route and repair                -0.7             +3.0
detailed route                         +2.5             -11.4
routed repair, before                  -4.3             +0.7
routed repair, repaired                +16.2            +10.0
routed again                           +13.2            +1.9
threshold swaps                        +13.2            +1.9 (no cell swapped)
=====================================  ===============  ===============

The routed repair added 328 hold buffers, and routing again ended with no violation. Hold after routing
again was above the swap stage's 1 ps target, so that stage changed nothing. The flow again differed
from runs port-16 and port-17 at 8 threads (routed again: +9.1 and -1.2 ps there).

While the top was built, ``signoff run signoff/pfu_port.toml -j 4`` with its own ``--out`` in the clone,
beside which the locked limits stand, ended ``SIGNOFF PASS pfu_port: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults``, and the same with ``--release``. Its figures:

- setup +12.9 ps at SS (``out_ready`` to the clock-gate enable of north buffer 3), hold +1.9 ps at FF
  (``u_ingress.inv_function_held[6]`` to the tag macro's write data, the path that the swaps mended on
  run port-17); port skew 25.2 ps at SS against 50 ps, clock slew 34.5 ps at TT against 60 ps, the
  worst data slew 295 ps at SS against 320 ps;
- static drop 0.79% on VDD and 0.80% on VSS against 1.0%;
- utilization 51.64% against 52%, die 14,699.5 um2 against 14,700 um2, standard-cell area 5,076.9 um2,
  34,181 placed cells;
- 31,052 cells after synthesis (28,380 without buffers and ties), power 53.0 mW on the
  bench's workload;
- coverage 611 of 611 lines and 262 of 262 branches; mutants 26 of 30 and 20 of 20;
- lock, drc, lvs (metal traced to the cells' pins), routing, equivalence, gate-level simulation,
  crossings, the bench and the record (against run port-17's figures) pass.

The top of the same ``make signoff`` (run top-22, ``runs/pfu_top_closure.rst``) failed at placement,
and the machine stopped during the rerun of its routed repair. Run port-18's databases and GDS were lost
with it, and its figures were not recorded in ``runs/signoff.csv``: they stand only above.

Run port-19: the release run
----------------------------

Run port-19 is the partition of ``make signoff PORT_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6`` in a clean
clone of 3f78d96 on a new machine, with an empty build folder; its partition files are those of runs
port-17 and port-18. Its stages ran once, from synthesis to the views, in 85 minutes. Flow figures (ps):

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
clock tree and repair                  -1.9             +4.1
global route and repair                +0.3             +3.2
detailed route                         +0.9             -11.0
routed repair, before                  -6.3             +0.2
routed repair, repaired                +18.1            +10.1
routed again                           +9.1             -1.2
threshold swaps                        +9.1             +2.9
=====================================  ===============  ===============

These are run port-16's figures to the tenth of a ps, and the swap stage changed the same two registers
as on run port-17 (``u_ingress.inv_function_held[6]`` and ``[7]`` to RVT); run port-18, from the same
files, had diverged at global routing. The routed repair added 361 hold buffers.

Within that ``make signoff``, ``signoff run signoff/pfu_port.toml -j 6`` in the clone, beside which the
locked limits stand, ended ``SIGNOFF PASS pfu_port: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``, with lock and the record (against run port-17's figures) passing. Its figures are run
port-17's but for the mutants:

- setup +9.1 ps at SS (``s2_entry[1]`` to ``u_tracker.count[11]``), hold +2.9 ps at FF (a scan path in
  ``u_windows``); port skew 25.1 ps at SS against 50 ps, clock slew 35.6 ps at TT against 60 ps, the
  worst data slew 261.7 ps at SS against 320 ps;
- static drop 0.70% on VDD and 0.80% on VSS against 1.0%;
- utilization 51.66% against 52%, die 14,699.5 um2 against 14,700 um2, standard-cell area 5,079.8 um2;
- 31,052 cells after synthesis (28,380 without buffers and ties), power 53.0 mW on the
  bench's workload;
- coverage 611 of 611 lines and 262 of 262 branches; mutants 27 of 30 and 20 of 20 (the bench's order
  phase of 3f78d96 catches mutant 23 of the partition's draw);
- drc, lvs (metal traced to the cells' pins), routing, equivalence, gate-level simulation, crossings and
  the bench pass.


Run port-20: the partition for the views with pin limits
--------------------------------------------------------

Run port-20 is ``make port-gds PORT_THREADS=8`` in the working checkout at faf2398 on a new machine with
an empty build folder, with the top's trial runs beside it on 5 to 7 threads. ``make port-views`` at
348e11c then wrote its views with the pin limits of ``flow/view_limits.tcl``. Synthesis to GDS took 97
minutes. Flow figures (ps):

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
clock tree and repair                  -2.0             +4.1
global route and repair                -2.3             +2.0
detailed route                         +3.7             -11.4
routed repair, before                  -4.4             -0.7
routed repair, repaired                +25.2            +10.0
routed again                           +10.9            +1.7
threshold swaps                        +10.9            +1.7 (no cell swapped)
=====================================  ===============  ===============

From the same partition files as runs port-16, port-18 and port-19, the flow parted from all three at
the clock tree (-2.0 ps against -1.9 ps) and ended 1.2 ps lower in hold than run port-18 and 1.2 ps
higher than run port-19 after its swaps. Hold after routing again was above the swap stage's 1 ps
target, so that stage changed nothing. The views' input limits came to 304.9 to 320.0 ps at SS on the
data pins and 286.9 ps on ``core_clk``; every output pin may drive 184.3 fF. Its detailed-route database
gave the views of the top's trial run top-24 and its final database the views without limits (those of
faf2398) of run top-25. It was not signed off.
