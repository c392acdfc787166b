Runs
====

Every run that decided something, in order. Slack is at SS for setup and at FF for hold, in ps, with
5% derates and 10% on the typical-only macro views, so every figure is an estimate. Before the clock
tree, clocks are ideal and hold is not repaired. Overflow is the router's total, with the share of
overflowed tiles, from the last routability pass of global placement or from global routing. Area is
the standard cells' (taps included), without the macros. The records give the tools' own lines.

.. list-table::
   :header-rows: 1

   * - run
     - id
     - commit or state
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC count
     - area
   * - ``pfu_port_trial.rst``, run 1
     - port-1
     - RTL of an earlier landing, 4 ways
     - detailed placement
     - -116.2
     - -457,977
     - not judged
     - 76.6 (1.31%)
     - not routed
     - 5,716 um2
   * - ``pfu_port_trial.rst``, run 4
     - port-4
     - RTL of an earlier landing, 4 ways
     - detailed placement
     - +1.0
     - 0
     - -16.7, unrepaired
     - 57.4 (1.31%)
     - not routed
     - 5,455 um2
   * - ``pfu_port_trial.rst``, run 5
     - port-5
     - RTL of a95e407, 4 ways
     - detailed placement
     - +14.2
     - 0
     - -12.4, unrepaired
     - 70.8 (1.24%)
     - not routed
     - 5,442 um2
   * - ``pfu_port_trial.rst``, trial synthesis
     - port-syn-4, port-syn-3
     - 80861b6 with the working tree's pfu_port.sv (2 ways, ``local_rst_n``), ``CONTEXT_WAYS`` set to 4 and 3
       in a copy
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 4,760 and 4,442 um2 (Liberty)
   * - ``pfu_port_trial.rst``, run 6
     - port-6
     - 80861b6 with the working tree's pfu_port.sv (2 ways, ``local_rst_n``)
     - detailed placement
     - +3.5
     - 0
     - -16.0, unrepaired
     - 70.9 (1.28%)
     - not routed
     - 4,784 um2
   * - ``pfu_port_route.rst``, run 7
     - port-7-cts
     - as run 6
     - clock tree
     - +0.6
     - 0
     - +1.9
     - 
     - not routed
     - 5,198 um2
   * - ``pfu_port_route.rst``, run 7
     - port-7a
     - as run 6, layer adjustment 0.25, incremental route after repair
     - global route, then stopped after 13 minutes in the incremental route
     - -73.7 before repair
     - 
     - -36.4 before repair
     - 0 before repair
     - not routed
     - 
   * - ``pfu_port_route.rst``, run 7
     - port-7b
     - as run 6, layer adjustment 0.25, full route after repair
     - global route, failed (GRT-0116)
     - 
     - 
     - 
     - 89
     - not routed
     - 
   * - ``pfu_port_route.rst``, run 7
     - port-7c
     - as run 6, layer adjustment 0.15 on M4 to M6, full route after repair
     - global route
     - -29.7
     - -255.4
     - -19.4
     - 0
     - not routed
     - 5,253 um2
   * - ``pfu_port_route.rst``, run 7
     - port-7d
     - as 7c, second repair and incremental route
     - global route
     - -15.7
     - -538.4
     - -2.7
     - 0
     - not routed
     - 5,277 um2
   * - ``pfu_port_route.rst``, run 8
     - port-8
     - e5e42d1 with the working tree's RTL of the partition
     - detailed placement
     - +16.7
     - 0
     - -16.3, unrepaired
     - 64.6 (1.25%)
     - not routed
     - 4,708 um2
   * - ``pfu_port_route.rst``, run 8
     - port-8-cts
     - as run 8
     - clock tree
     - +1.9
     - 0
     - -1.6
     - 
     - not routed
     - 5,146 um2
   * - ``pfu_port_route.rst``, run 8
     - port-8a
     - as run 8, repair margins 20 ps setup and 10 ps hold before the full route
     - global route, failed (GRT-0116)
     - -52.5 before repair
     - 
     - -23.6 before repair
     - 77
     - not routed
     - 
   * - ``pfu_port_route.rst``, run 8
     - port-8b
     - as 8a with a hold margin of 5 ps
     - global route, failed (GRT-0116)
     - 
     - 
     - 
     - 29
     - not routed
     - 
   * - ``pfu_port_route.rst``, run 8
     - port-8c
     - as run 8, no setup margin, hold margin 5 ps, 100 iterations (the script as it stands)
     - global route, then stopped after 12 minutes in the incremental route
     - +1.8 before the incremental route
     - 
     - -3.8 before the incremental route
     - 0 after the full route
     - not routed
     - 
   * - ``pfu_port_route.rst``, run 7
     - port-7-droute
     - 7d
     - detailed route, stopped at iteration 17 after 86 minutes
     - 
     - 
     - 
     - 
     - 164 at iteration 16, 1,555 at 17
     - 
   * - ``pfu_top_floorplan.rst``, run 1
     - top-1
     - top RTL before 15:18 of the first day, partition at 4 ways, platform adder map
     - global route
     - -353.3
     - -27,427
     - not judged
     - 0
     - not routed
     - top cells only
   * - ``pfu_top_floorplan.rst``, run 3
     - top-3
     - top RTL of 15:18, partition at 4 ways, no adder map
     - global route (placed: -38.0 / -9,496)
     - -175.1
     - -43,406
     - not judged
     - 0
     - not routed
     - top cells only
   * - ``pfu_top_place.rst``
     - top-4
     - e9b1f63, partition at 2 ways
     - global route (placed: +2.57 / 0)
     - -111.3
     - -5,877
     - -13.6, unrepaired
     - 0
     - not routed
     - 26,755 cells
   * - ``pfu_port_final.rst``
     - port-9
     - scripts of this landing before the SRAM clock buffers, the macro power straps and the ECO's
       last form; RTL of e9b1f63
     - detailed route (0 violations), then ECO, fill and GDS
     - +64.6 after detailed route; -4.1 at sign-off
     - 0 after detailed route; -27.7 at sign-off (9 endpoints)
     - -21.2 after detailed route; -9.2 at sign-off (2 endpoints)
     - 0
     - 0 (router and sign-off)
     - 5,010 um2 (sign-off)
   * - ``pfu_port_final.rst``
     - port-10
     - the scripts of this landing; RTL of e9b1f63
     - GDS and views; full sign-off (25 passed, 3 failed)
     - +39.4 in the flow; -2.4 at sign-off (1 endpoint)
     - -2.4 at sign-off
     - -20.4 in the flow; -5.2 at sign-off (7 endpoints)
     - 0
     - 0 (router and sign-off)
     - 5,027 um2 (sign-off)
   * - ``pfu_top_route.rst``
     - top-9
     - 524f8eb's top scripts before the partition halo in the grid, tie repair at placement, port
       buffers and the north strip; views of the partition's tree, then of its routed run 9
     - GDS
     - -109.2 in the flow
     - -8,654
     - -68.1 (SS), -50.4 (FF)
     - 0
     - 4 router markers (shorts at ``u_port0``'s scan outputs)
     - 245,441 cells with fill
   * - ``pfu_top_route.rst``
     - top-10
     - 524f8eb's top scripts with the partition halo and tie repair, before the port buffers, the north
       strip and the denser macro straps; built against the views of the routed partition of run port-9,
       signed off against those of port-10
     - GDS and full sign-off
     - -54.1 at sign-off
     - -18,560 at sign-off (1,150 endpoints)
     - -31.9 at sign-off (FF)
     - 0
     - 0 (router and sign-off routing)
     - 4,069 um2 (sign-off, the top's own cells)
   * - ``pfu_top_closure.rst``
     - top-12
     - top-10's RTL and netlist with the top scripts of 15c535f (north strip, port buffers, trunk balanced
       against the corrected views, left-flavoured taps, scan-input exception) against run port-10's
       corrected views; a trial
     - GDS; sign-off of the physical checks only
     - -26.8 in the flow
     - -916 in the flow
     - -0.8 at sign-off (FF, 2 endpoints)
     - 0
     - 0 (router)
     - 66,760 um2 with the macros (flow)
   * - ``pfu_port_closure.rst``
     - port-11
     - RTL of f6d9388 (north port's prepared next states), rebudgeted constraints, 190.89 um die, leaf
       clusters of 12, extraction read back for each corner
     - GDS and views; full sign-off, OPEN (25 passed; ir, slack, goals open)
     - +16.0 in the flow; -2.5 at sign-off (4 endpoints)
     - -4.0 at sign-off
     - +0.4 in the flow and at sign-off
     - 0
     - 0 (router and sign-off)
     - 5,167 um2 (sign-off); utilization 52.42%
   * - ``pfu_top_closure.rst``
     - top-13
     - RTL of 082f1bd (east-edge registers, vector valid bits), top scripts of b888ce6 (denser grid, 10 ps
       hold margin), run port-11's views and layout
     - GDS; full sign-off (22 passed before the pending list was updated)
     - -30.5 at sign-off (193 endpoints)
     - -1,523 at sign-off
     - -2.4 at sign-off (FF, 2 endpoints)
     - 0
     - 0 (router and sign-off)
     - 4,217 um2 (sign-off, the top's own cells)
   * - ``pfu_top_closure.rst``
     - top-14
     - run top-13's routed database with a repair stage modelled on the partition's
     - repair stopped three times with a segmentation fault in the resizer; no database
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``pfu_port_closure.rst``
     - port-12
     - scripts of a164158 (far tree buffers moved, 191.43 um die), repair margins 10 / 5 ps
     - GDS and views; sign-off did not finish (machine replaced)
     - +0.4 in the flow
     - 0
     - -1.8 in the flow
     - 0
     - 0 (router)
     - 7,275 um2 with the macros
   * - ``pfu_port_closure.rst``
     - port-13
     - cbd8ae3 (repair margins 15 / 10 ps), ``make signoff`` in a clean clone
     - GDS and views; full sign-off, SIGNOFF PASS (28 passed)
     - +3.0 at sign-off
     - 0
     - +0.5 at sign-off
     - 0
     - 0 (router and sign-off)
     - 5,077 um2 (sign-off); utilization 51.64%
   * - ``pfu_top_closure.rst``
     - top-15
     - top scripts before the 20 ps groute margin and the south-edge scan outputs, run port-11's views; a trial
     - GDS; no sign-off
     - -25.7 in the flow
     - -1,702 in the flow
     - +4.8 in the flow
     - 0
     - 0 (router)
     - 
   * - ``pfu_top_closure.rst``
     - top-16
     - cbd8ae3, ``make signoff`` in a clean clone, run port-13's views
     - GDS; full sign-off, FAIL (25 passed; slack, electrical open)
     - -42.3 at sign-off (1,010 endpoints)
     - -16,570 at sign-off
     - +5.9 at sign-off
     - 0
     - 0 (router and sign-off)
     - 4,295 um2 (sign-off, the top's own cells)
   * - ``pfu_top_closure.rst``
     - top-17
     - top-16's detailed-route database, repair stage of f3ed4a6 (slew drivers upsized)
     - GDS; full sign-off with ``--record``, FAIL (24 passed)
     - -51.0 at sign-off (1,100 endpoints)
     - -18,910 at sign-off
     - +6.3 at sign-off
     - 0
     - 0 (router and sign-off)
     - 4,297 um2 (sign-off, the top's own cells)
   * - ``pfu_port_closure.rst``
     - port-14
     - partition files of cbd8ae3 (unchanged to the release), ``make signoff`` in the working checkout with an empty ``build/``
     - GDS and views; full sign-off, SIGNOFF PASS (29 passed)
     - +7.4 at sign-off
     - 0
     - +1.0 at sign-off
     - 0
     - 0 (router and sign-off)
     - 5,080 um2 (sign-off); utilization 51.66%
   * - ``pfu_port_closure.rst``
     - port-15
     - the same files, ``make signoff`` in a clean clone
     - GDS and views; full sign-off, FAIL (setup, 2 endpoints)
     - -2.5 at sign-off
     - -4.4 at sign-off
     - +1.8 at sign-off
     - 0
     - 0 (router and sign-off)
     - 5,079 um2 (sign-off)
   * - ``pfu_top_closure.rst``
     - top-18
     - db546d5 (compare stage's valid-bit register, early tag-macro clock), run port-14's views
     - GDS; full sign-off, passes but for two rows since removed; SIGNOFF with ``--record`` below
     - +15.9 at sign-off
     - 0
     - +4.5 at sign-off
     - 0
     - 0 (router and sign-off)
     - 4,196 um2 (sign-off, the top's own cells)
   * - ``pfu_top_closure.rst``
     - top-19
     - the same files in a clean clone, run port-15's views
     - GDS; full sign-off, FAIL (one pin 0.7 ps over the slew limit; partition failed)
     - +28.3 in the flow
     - 0
     - +9.3 in the flow
     - 0
     - 0 (router)
     - 
   * - ``pfu_top_closure.rst``
     - top-20
     - 76d9614 (channel buffers, 25 ps at the partitions' clock pins), run top-19's floorplan, run port-15's views
     - GDS (trial); ``signoff --only slack,electrical,clocks,ir`` passes
     - +20.1 at sign-off
     - 0
     - +4.3 at sign-off
     - 0
     - 0 (router)
     - 
   * - ``pfu_port_closure.rst``
     - port-16
     - 5820ede (routed repair's setup margin 25 ps), ``make port-gds port-views`` in a clean clone
     - GDS and views (flow figures: hold -1.2 after routing again)
     - +9.1 in the flow
     - 0
     - -1.2 in the flow
     - 0
     - 0 (router)
     - 
   * - ``pfu_port_closure.rst``
     - port-17
     - port-16's routed repair database, threshold swaps (154a663)
     - GDS and views; SIGNOFF PASS (28 passed, with ``--record``)
     - +9.1 at sign-off
     - 0
     - +2.9 at sign-off
     - 0
     - 0 (router and sign-off)
     - 5,080 um2 (sign-off)
   * - ``pfu_top_closure.rst``
     - top-21
     - 154a663, run port-17's views; ``make signoff`` in the clone of runs port-16 and port-17
     - GDS; SIGNOFF PASS (29 passed, with ``--record``); flat timing passes
     - +11.6 at sign-off
     - 0
     - +7.7 at sign-off
     - 0
     - 0 (router and sign-off)
     - 4,398 um2 (sign-off, the top's own cells)
   * - ``pfu_port_closure.rst``
     - port-18
     - 98382f6, ``make signoff`` in a clean clone
     - GDS and views; SIGNOFF PASS (29 passed, early run with its own ``--out``); lost with its machine
     - +12.9 at sign-off
     - 0
     - +1.9 at sign-off
     - 0
     - 0 (router and sign-off)
     - 5,077 um2 (sign-off)
   * - ``pfu_top_closure.rst``
     - top-22
     - 98382f6, then d49eec8 (target density 0.65), run port-18's views
     - placement diverged (``GPL-0305``) at 98382f6; at d49eec8 detailed route, stopped with its machine in the routed repair
     - +16.5 after global route repair
     - 0
     - +6.5 after global route repair
     - not read
     - 0 (router)
     - not measured
   * - ``pfu_port_closure.rst``
     - port-19
     - 3f78d96 (partition files as at ebcc69e), ``make signoff`` in a clean clone
     - GDS and views; SIGNOFF PASS (29 passed) within ``make signoff``, twice
     - +9.1 at sign-off
     - 0
     - +2.9 at sign-off
     - 0
     - 0 (router and sign-off)
     - 5,080 um2 (sign-off)
   * - ``pfu_top_closure.rst``
     - top-23
     - 3f78d96, then ebcc69e (threshold swap stage), run port-19's views; the same ``make signoff``
     - GDS; SIGNOFF PASS (30 passed) within ``make signoff``; flat timing and every project check pass
     - +8.2 at sign-off (-1.9 before the swap)
     - 0
     - +3.4 at sign-off
     - 0 (global route)
     - 0 (router and sign-off)
     - 4,192 um2 (sign-off, the top's own cells)
   * - ``pfu_port_closure.rst``
     - port-20
     - faf2398 (views at 348e11c, with pin limits), working checkout on a new machine
     - GDS and views; not signed off
     - +10.9 after the swap stage (flow)
     - 0
     - +1.7 (flow)
     - 0
     - 0 (router)
     - not measured
   * - ``pfu_top_closure.rst``
     - top-24
     - 8ab405c, routed repair at 98201c3; views with limits of run port-20's detailed-route database
     - final database; not taken to GDS
     - +12.0 (flow)
     - 0
     - -7.6 (flow; scan_en paths that sign-off holds constant)
     - 0 (global route)
     - 0 (router)
     - not measured
   * - ``pfu_top_closure.rst``
     - top-25
     - faf2398 (views without limits) on run port-20, 4 threads
     - final database; not taken to GDS
     - +18.1 (flow); flat -8.3 at ``u_port3``'s ``cfg_wdata[3]``
     - 0
     - +3.5 (flow)
     - 0 (global route)
     - 0 (router)
     - not measured
   * - ``release_1_0_1.rst``
     - port-21
     - 98201c3, ``make signoff`` in a clean clone
     - GDS and views; SIGNOFF PASS (29 passed)
     - +10.9 at sign-off
     - 0
     - +1.7 at sign-off
     - 0
     - 0 (router and sign-off)
     - 5,079 um2 (sign-off)
   * - ``release_1_0_1.rst``
     - top-26
     - 98201c3, the same ``make signoff``, run port-21's views
     - GDS; SIGNOFF FAIL (slew at three ``u_port0`` input pins, up to 346.2 ps against 319.2)
     - +15.3 at sign-off
     - 0
     - +3.3 at sign-off
     - 0 (global route)
     - 0 (router)
     - 4,220 um2 (sign-off, the top's own cells)
   * - ``reset_port_views.rst``
     - port-22
     - 6743309 to detailed route, then 107c409 (routed repair, swaps, views at a955e17); new machine
     - GDS and views; SIGNOFF PASS (28 passed, ``--record``)
     - +12.9 at sign-off
     - 0
     - +1.9 at sign-off
     - 0 (global route)
     - 0 (router)
     - 5,077 um2 (sign-off)
   * - ``reset_port_views.rst``
     - top-27
     - 107c409, views of run port-22's detailed-route database, every data input timed at 200 ps
     - global route, then stopped
     - -19.4 (flow, ``rp3_out_ready``)
     - -63.0
     - +8.3 (flow)
     - not read
     - not reached
     - not measured
   * - ``reset_port_views.rst``
     - top-28
     - a955e17, views of run port-22's detailed-route database
     - routed repair, before routing again
     - +16.5 (flow, repaired; -6.8 at detailed route)
     - 0
     - +6.0 (flow)
     - 0 (global route)
     - 0 (router, detailed route)
     - not measured
   * - ``release_1_0_1.rst``
     - top-29
     - de4ad51, run port-22's final views, 6 threads, working checkout
     - GDS; sign-off failed only on two stale pending rows and the recorded wire length
     - +8.8 at sign-off; flat +8.8
     - 0
     - +5.9 at sign-off; flat +1.9
     - 0 (global route)
     - 0 (router)
     - 4,234 um2 (sign-off, the top's own cells)
   * - ``release_1_0_1.rst``
     - port-23
     - de4ad51, ``make signoff`` in a clean clone; signed off again at 70998af on the same build
     - GDS and views; SIGNOFF PASS (28 passed at de4ad51, lock not applicable; 29 passed at 70998af)
     - +12.9 at sign-off
     - 0
     - +1.9 at sign-off
     - 0 (global route)
     - 0 (router and sign-off)
     - 5,077 um2 (sign-off)
   * - ``release_1_0_1.rst``
     - top-30
     - de4ad51, the same ``make signoff``, run port-23's views; signed off again at 70998af on the same build
     - GDS; SIGNOFF FAIL at de4ad51 (two stale pending rows, wire length); SIGNOFF PASS (30 passed) at 70998af
     - +12.8 at sign-off; flat +12.8
     - 0
     - +6.7 at sign-off; flat +1.9
     - 0 (global route)
     - 0 (router and sign-off)
     - 4,234 um2 (sign-off, the top's own cells)
   * - ``release_1_0_2.rst``
     - port-24
     - 9d46f5b, ``make signoff`` in a clean clone (the partition's RTL unchanged)
     - GDS and views; SIGNOFF PASS (29 passed); the same byte for byte as port-23
     - +12.9 at sign-off
     - 0
     - +1.9 at sign-off
     - 0 (global route)
     - 0 (router and sign-off)
     - 5,077 um2 (sign-off)
   * - ``release_1_0_2.rst``
     - top-31
     - 9d46f5b, the same ``make signoff``, run port-24's views
     - GDS; SIGNOFF FAIL on the record item only (cell area 5.2% over top-30's); SIGNOFF PASS (30 passed) on the same build at 0ea1ba3, after ``signoff run --record``
     - +7.9 at sign-off; flat +7.9
     - 0
     - +6.9 at sign-off; flat +1.9
     - 0 (global route)
     - 0 (router and sign-off)
     - 4,453 um2 (sign-off, the top's own cells)
   * - ``port25_top32.rst``
     - port-25
     - 5987f8f, ``make signoff`` in a clean clone on a second machine type, stopped after the top's final database
     - GDS and views; SIGNOFF PASS (29 passed, record 19 of 19) by ``signoff run`` on the same build; repeats port-19
     - +9.1 at sign-off
     - 0
     - +2.9 at sign-off
     - 0 (global route)
     - 0 (router and sign-off)
     - 5,080 um2 (sign-off)
   * - ``port25_top32.rst``
     - top-32
     - 5987f8f, the same ``make signoff``, run port-25's views
     - final database; not signed off (the run was stopped)
     - +2.6 in the flow, no cell swapped
     - 0
     - +1.4 in the flow
     - 0 (global route)
     - 0 (router)
     - not read
   * - ``port25_top32.rst``
     - top-32 trial
     - run top-32's clock-tree database, global-route hold margin of at least 16 ps, 4 threads
     - global route
     - +11.2
     - 0
     - +8.0
     - 0
     - not routed
     - 3.3% over top-32's at global route

Release 1.0
-----------

The record `Release 1.0 <release_1_0.rst>`_ gives how the release's ``make signoff`` ran in two parts
(runs port-19 and top-23), the commits between the parts, the earlier sign-offs, the RTL's changes
since its freeze and the times of ``make signoff`` and ``make ci``.

The record `Release 1.0.1 <release_1_0_1.rst>`_ gives the release's ``make signoff`` in two parts (runs
port-23 and top-30, at de4ad51 and at 70998af on the same build), the trial run top-29, and the first
candidate's whole ``make signoff`` of 98201c3 (runs port-21 and top-26), which did not sign off the top.

The record `Release 1.0.2 <release_1_0_2.rst>`_ gives the whole ``make signoff`` of 9d46f5b (runs
port-24 and top-31), with the core-reset change of the root ports, and the top's sign-off with
``--record`` that followed it on the same build.

The record `Runs port-22, top-27 and top-28 <reset_port_views.rst>`_ gives the trials of the changes
since then, on a new machine.

The record `Runs port-25 and top-32 <port25_top32.rst>`_ gives a whole ``make signoff`` of 5987f8f on a
second machine type, which was stopped after the top's final database, and the trial of the top's global-route
hold margin that followed from it.

Pictures
--------

Each picture in this folder shows one run. ``make top-image`` draws ``pfu_top_layout.png`` again from
the top's final database in hand, and ``make port-image`` draws ``pfu_port_placed.png`` again from the
placed partition in hand, so a new copy of either shows another run.

.. list-table::
   :header-rows: 1

   * - picture
     - run
     - record
   * - ``pfu_port_placed.png``
     - port-6, detailed placement
     - pfu_port trial synthesis and placement
   * - ``pfu_port9_placed.png``
     - port-9, detailed placement
     - pfu_port first full pass
   * - ``pfu_port_routed.png``
     - port-10, routed
     - pfu_port first full pass
   * - ``pfu_top_placed.png``
     - top-3, placement
     - pfu_top floorplan, power grid, placement and global route
   * - ``pfu_top_congestion.png``
     - top-3, global route
     - pfu_top floorplan, power grid, placement and global route
   * - ``pfu_top4_placed.png``
     - top-4, placement
     - pfu_top placement and global route at two ways
   * - ``pfu_top4_congestion.png``
     - top-4, global route
     - pfu_top placement and global route at two ways
   * - ``pfu_top9_congestion.png``
     - top-9, global route
     - pfu_top clock tree and routing
   * - ``pfu_top_layout.png``
     - top-31, final database
     - the README; Release 1.0.2
