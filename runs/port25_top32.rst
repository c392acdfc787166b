Runs port-25 and top-32: a whole rebuild on a second machine type
=================================================================

One ``make signoff PORT_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6`` was started in a clean clone of
5987f8f beside the lock files, with an empty build folder and nothing changed during the run. That
commit holds the design of release 1.0.2 and run top-31's figures in ``runs/signoff.csv``, so a whole
run that repeated runs port-24 and top-31 would have passed both levels with the record compared. The
machine was of another type than the one that built runs port-22 to port-24 and top-27 to top-31, and it
was slower: the partition took 3 hours 33 minutes to its views, against 106 minutes on run port-24, in
part because bench and mutant runs shared the machine for its first three hours. The run was stopped
after the top's final database, before the top's sign-off and the project checks, so it gave no verdict
of its own.

Run port-25
-----------

Run port-25 parted from port-24 at global routing and repeated run port-19, the partition of release
1.0, to the tenth of a ps at every stage (ps, setup at SS and hold at FF):

=====================================  ===============  ===============
stage                                  port-25          port-24
=====================================  ===============  ===============
clock tree and repair                  -1.9 / +4.1      -1.9 / +4.1
global route and repair                +0.3 / +3.2      -0.7 / +3.0
detailed route                         +0.9 / -11.0     +2.5 / -11.4
routed repair, before                  -6.3 / +0.2      -4.3 / +0.7
routed repair, repaired                +18.1 / +10.1    +16.2 / +10.0
routed again                           +9.1 / -1.2      +13.2 / +1.9
threshold swaps                        +9.1 / +2.9      +13.2 / +1.9
=====================================  ===============  ===============

The threshold-swap stage swapped 2 cells. On the same build, ``signoff run signoff/pfu_port.toml -j 6``
with its own output folder took 28 minutes beside the top's flow and passed, the record included::

   PASS  record       19 of 19 items passed, 0 s
   figures: ... synth_cells=31052 die_area_um2=14700 core_area_um2=14125 cell_area_um2=5079.8
            wire_length_um=2.4902e+05 power_mw=53.044 period_ns=1 setup_slack_ns=0.009067
            hold_slack_ns=0.002912 timed_endpoints=33612 exceptions=2 excepted_endpoints=8
   SIGNOFF PASS pfu_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its draw of mutants, on the bench of 5987f8f, caught 26 of 30 and 20 of 20, with survivors 0, 2, 20 and
24. The bench of the commits after it catches mutant 0 (the verification manual, section Mutants).

Run top-32
----------

Run top-32 is the top of 5987f8f on run port-25's views, on 8 threads (ps):

=====================================  ===============  ===============
stage                                  top-32           top-31
=====================================  ===============  ===============
placement (repair)                     -22.9 / -14.0    -9.7 / -13.6
clock tree and repair                  -8.7 / +1.1      -15.2 / +3.7
global route and repair                +4.3 / +3.1      +8.2 / +12.5
detailed route                         -13.0 / +1.3     -9.2 / +9.8
routed repair, repaired                +14.1 / +5.4     +23.3 / -3.8
routed again                           +2.6 / +1.4      +7.9 / +6.9
threshold swaps                        +2.6 / +1.4      +7.9 / +6.9
=====================================  ===============  ===============

Detailed routing, and routing again after the routed repair, both ended with no violation. The swap
stage found no cell to swap, since no path was short.

Global routing left no overflow. The reference register that the port budgets count from lay on the
mean of the facing registers at both corners (0.0 ps), against 5.8 ps after it at FF on run top-31, so
the global-route repair held hold to 10 ps where top-31 held it to 15.8 ps. It placed 437 and then 24
hold buffers, against 2,124 on top-31 and 447 on top-30. The top's sign-off record holds run top-31's
cell area (4,453.2 um2, to within 2%), and run top-30, whose offset was also 0, came to 4,233.6 um2,
4.9% below it. A whole run on this machine type would therefore most likely have failed the top's
record, as release 1.0.2's failed it the other way. This was not measured, because the run was stopped
before the top's sign-off.

The global-route margin
-----------------------

The hold margin of the top's global-route repair is now at least 16 ps: 10 ps and the largest offset
seen at FF (5.8 ps, run top-31). A trial of the global-route stage alone on run top-32's clock-tree
database, on 4 threads, read:

===========================  ==============  ==============
                             top-32          trial, 16 ps
===========================  ==============  ==============
hold margin                  10.0 ps         16.0 ps
hold buffers placed          437 + 24        1,662 + 39
setup at SS                  +4.3            +11.2
hold at FF                   +3.1            +8.0
standard-cell area           100%            103.3%
===========================  ==============  ==============

The area is the standard cells' without the macros and partitions, read from each global-route
database. A machine whose offset is 5.8 ps gets 15.8 ps, as before, so both machine types now repair
hold to within 0.2 ps of the same margin. The change was not run past global routing, and a whole
``make signoff`` with it was not run.

What was not run
----------------

- The top's sign-off and the project checks of runs port-25 and top-32.
- The top's GDS and its sign-off.
- A whole ``make signoff`` with the new global-route margin, on either machine type.
