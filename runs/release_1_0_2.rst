Release 1.0.2
=============

Release 1.0.2 is built from commit 9d46f5b. It adds to release 1.0.1 the core-reset change of the root
ports and the invalidation port: from the assertion of ``core_rst_n`` until the core domain has left
reset, ``rp{i}_in_ready`` and ``inv_ready`` are low, and each partition's ``in_valid`` is held low with
them. Before, each root port took headers for up to three cycles after ``core_rst_n`` fell, and those
headers were lost. ``test=resets`` has two new phases for it, which failed on the RTL before the change
(``root port 0 took serial 9237 at a core_clk edge 1 after core_rst_n rose, before the core domain has
left reset``) and pass after it. The partition's RTL did not change.

The commit after it holds the top's figures of run top-31 in ``runs/signoff.csv`` and these records.
Neither is a source of any stage.

The run
-------

One ``make signoff PORT_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6`` ran in a clean clone of 9d46f5b
beside the lock files, with an empty build folder and nothing changed during the run. It built runs
port-24 and top-31 to GDS and views, ran both sign-offs and every project check, and ended with status
2 after 244 minutes, because the top's ``record`` item failed:

::

   FAIL  record       18 of 20 items passed, 0 s
           fail cell_area_um2: 4453.2, recorded as 4233.6 (within 84.7)
           fail wire_length_um: 3.6727e+05, recorded as 3.5895e+05 (within 7.18e+03)
   SIGNOFF FAIL pfu_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

Every other item of both levels passed, and so did every project check. The recorded figures were run
top-30's, from the RTL before the change. The top's cell area rose by 5.2%, nearly all of it hold
buffers of the global-route repair (2,124 against 447 on run top-30). That repair's hold margin is
10 ps plus the offset of the reference register that the port budgets count from, and that register
lay 5.8 ps after the mean at FF on top-31 and on the mean on top-30, so 2,155 endpoints fell under the
margin against 459.

Afterwards, in the same clone on the same build, ``signoff run signoff/pfu_top.toml -j 6 --record``
(with its own output folder) wrote the top's 18 figures to ``runs/signoff.csv`` and passed every other
item again::

   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

In a clone of 0ea1ba3, the commit that holds those figures, ``signoff run signoff/pfu_top.toml -j 6``
(with its own output folder) then judged the same build with the record compared, in 31 minutes::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS pfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release therefore has its SIGNOFF PASS of the top from runs after the whole ``make signoff``, on
its build. A whole ``make signoff`` of the commit that holds the new figures was not run.

==================================================  ===============================================  ========
step                                                result                                           time
==================================================  ===============================================  ========
partition, synthesis to views (run port-24)         flow setup +13.2 ps, hold +1.9 ps                106 min
top, views to GDS (run top-31)                      flow setup +7.9 ps, hold +6.9 ps                 74 min
``signoff run`` on ``pfu_port``                     ``SIGNOFF PASS pfu_port: 29 passed``             14 min
``signoff run`` on ``pfu_top``                      ``SIGNOFF FAIL pfu_top``: record only            37 min
project checks                                      all pass                                         14 min
``signoff run --record`` on ``pfu_top``             ``SIGNOFF PASS pfu_top: 29 passed``              38 min
``signoff run`` on ``pfu_top`` at 0ea1ba3           ``SIGNOFF PASS pfu_top: 30 passed``              31 min
``make handoff``                                    ``HANDOFF PASSED``, 48 arcs within 3 ps          3 min
==================================================  ===============================================  ========

Run port-24
-----------

Run port-24 repeated run port-23: all 29 of its stage reports and its LEF and three Liberty views are
the same byte for byte. Its sign-off::

   SIGNOFF PASS pfu_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... synth_cells=31052 die_area_um2=14700 core_area_um2=14125 cell_area_um2=5076.9
            wire_length_um=2.4893e+05 power_mw=53.04 period_ns=1 setup_slack_ns=0.012914
            hold_slack_ns=0.001876 timed_endpoints=33612 exceptions=2 excepted_endpoints=8

Run top-31
----------

Run top-31 is the top of 9d46f5b on run port-24's views, on 8 threads. Flow figures (ps):

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
placement (repair)                     -9.7             -13.6 (not repaired)
clock tree and repair                  -15.2            +3.7
global route and repair                +8.2             +12.5
detailed route                         -9.2             +9.8
routed repair, before                  -9.2             +9.7
routed repair, repaired                +23.3            -3.8 (before routing)
routed again                           +7.9             +6.9
threshold swaps                        +7.9             +6.9 (no cell swapped)
=====================================  ===============  ===============

Global routing left no overflow, and the routed repair read the slew at 1,200 partition pins and
upsized no driver. Sign-off, with ``--record``::

   figures: ... synth_cells=26858 die_area_um2=89790 core_area_um2=88419 cell_area_um2=4453.2
            wire_length_um=3.6727e+05 power_mw=263.37 period_ns=1 setup_slack_ns=0.007912
            hold_slack_ns=0.006862 timed_endpoints=20996 exceptions=15 excepted_endpoints=380

The worst setup path runs from ``u_walker.walk_busy[6]`` to ``u_l2_cache.issue_slot[2]``. The slew at
the partition pins read at most 105.9 ps (``u_port1/inv_pasid[15]``, SS) against the views' 150 ps.
The static drop of the top was 1.53% on VDD and 1.72% on VSS (1.34% and 1.25% on run top-30). Line and
branch coverage were 99.83% and 99.80%, and the top's draw of mutants caught 29 of 30 and 17 of 20, the
survivors being mutants 12, 93, 94 and 98 as before.

Project checks
--------------

=============================  =====================================================================
check                          result on runs port-24 and top-31
=============================  =====================================================================
``make scan-sim-port``         pass, 8 chains
``make scan-sim-top``          pass, 36 chains
``make scan-reach``            pass at both levels (8 and 36 ports)
``make xcheck``                pass, RTL and netlist forms
``make slvt``                  0.00% SLVT over 170,496 cells
``make ir-split``              2.323% on VDD, 2.521% on VSS, against 3%
``make flat-timing``           setup +7.9 ps at SS, hold +1.9 ps at FF; 72 port groups met, lowest
                               +25.6 ps setup (``u_port1`` scan outputs, SS) and +14.1 ps hold
                               (``u_port3`` ``out_*`` inputs, FF); 2,360 partition pins within
                               their limits, at most 106 ps behind an input
``make top-clock-report``      written at the clock tree; afterwards, with ``TOP_CLOCK_STAGE=final``,
                               the top's facing registers 5.0 (``u_port2``, SS) to 17.6 ps
                               (``u_port3``, FF) early
=============================  =====================================================================

``make handoff`` in the same clone wrote its 27 files, and its Liberty check passed with 48 arcs within
1.3 ps. ``runs/pfu_top_layout.png`` is drawn from run top-31's final database by ``make top-image``.

``.ci/run`` passed on a clean clone of 9d46f5b with an empty HOME and a bare environment in 8 minutes
12 s. The function checks at that commit (``make ci-function``) passed with the same four survivors of
the top's draw.

What was not run
----------------

- A whole ``make signoff`` of the commit that holds run top-31's figures. On this machine at 8 threads
  the partition has now repeated three times byte for byte, and the top's stages have inputs of the
  same content, but the top's repeat was not measured.
- The records' other figures of the partition (``runs/signoff.csv``) are still run port-22's, which
  port-23 and port-24 repeated.
