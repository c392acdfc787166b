Release 1.0
===========

Release 1.0 is commit faf2398. Its design files (RTL, constraints, flow scripts and sign-off
configuration) are those of ebcc69e, and the two commits after it change records and documents only.
Both levels are signed off on runs port-19 and top-23, which one ``make signoff PORT_THREADS=8
TOP_THREADS=8 SIGNOFF_JOBS=6`` built in a clean clone of the repository with an empty build folder, on a
machine of 15 cores. The runs themselves are recorded in "pfu_port closure run", section "Run
port-19: the release run", and "pfu_top closure runs", section "Run top-23: the release run", and
their flat timing in "Flat timing across the hierarchy", section "Runs port-19 and top-23: the release
run".

The make signoff in two parts
-----------------------------

The ``make signoff`` ran in two parts in the same clone. The first part, at 3f78d96, built both levels
to GDS and views and ran both sign-offs. The partition passed (29 passed), and the top failed on two
checks::

   SIGNOFF FAIL pfu_top (not signed off): 28 passed; failed: slack, record

The top missed setup by 1.9 ps at one output (``u_port3/scan_out[7]`` to ``scan_out[31]``), which its
flow had read at +13.2 ps after the routed repair and at -2.1 ps after routing every signal wire again.
Its record item found the top's cell area and wire length moved by the denser placement of d49eec8
(4,191.6 um2 and 350,203 um against 4,397.7 um2 and 360,554 um). The first part was then stopped during
the project's checks, which the second part ran again.

Two commits came between the parts:

- 4485dad adds a threshold-swap stage after the top's routed repair (``flow/pfu_top/touchup.tcl``). On a
  copy of the routed repair's database it swapped the one repeater of the failing path to LVT, which
  gave +8.0 ps in the flow.
- ebcc69e renews the top's cell area and wire length in ``runs/signoff.csv`` with ``signoff run
  signoff/pfu_top.toml -j 6 --only placement,routing --record`` on the first part's GDS.

After ``git pull``, the second part rebuilt nothing of the partition. It ran the top's new stage, the
finish and the GDS, then both sign-offs and every project check, and ``make signoff`` ended with status
0::

   SIGNOFF PASS pfu_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS pfu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

On the same GDS of both levels, in the same clone at 8b43057, ``signoff run --release`` ended
``SIGNOFF PASS pfu_port: 29 passed`` and ``SIGNOFF PASS pfu_top: 30 passed`` with nothing open.
faf2398 records that.

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - result
     - time
   * - partition, synthesis to views (run port-19)
     - 3f78d96
     - flow setup +9.1 ps, hold +2.9 ps after the swaps
     - 85 minutes
   * - top, views to the first GDS (run top-23)
     - 3f78d96
     - flow setup -2.1 ps after routing again
     - about 50 minutes
   * - both sign-offs, first part
     - 3f78d96
     - pfu_port PASS (29 passed); pfu_top FAIL (slack, record)
     - about 40 minutes
   * - record of the top's cell area and wire length
     - ebcc69e
     - two figures renewed in ``runs/signoff.csv``
     - 
   * - top's swap stage to GDS, both sign-offs, every project check
     - ebcc69e
     - pfu_port PASS (29 passed); pfu_top PASS (30 passed); every check passes; exit 0
     - 52 minutes
   * - ``signoff run --release`` at both levels
     - 8b43057
     - PASS at both levels, nothing open
     - 

Because of the pull between the parts, no one ``make signoff`` built both levels from the release's
own files from start to end. The partition's stages ran at 3f78d96, whose partition files are those of
ebcc69e, and the top's last stages, both sign-offs and the checks ran at ebcc69e.

Earlier sign-offs
-----------------

Earlier versions of the README named other commits as release 1.0. The first, da5efbe, had the
partition signed off on run port-13 and the top open on run top-16. The next two named pairs of runs
that were each signed off by ``signoff run --record`` on the GDS of a ``make signoff`` whose own top
sign-off had missed:

.. list-table::
   :header-rows: 1

   * - runs
     - commit that named the release
     - what the make signoff's top sign-off missed
   * - port-14 and top-18
     - f74f762
     - two pending rows under which nothing failed any more, and the record of run top-17's figures
   * - port-17 and top-21
     - 1805bc6
     - the record item, on the top's cell area with the 201 channel buffers

Runs port-15 and top-19, built from the files of runs port-14 and top-18 in a clean clone, did not sign
off: the partition missed setup by 2.5 ps, and one pin of the top stood 0.7 ps over the slew limit.
Runs port-18 and top-22 were lost with their machine while the top was in its routed repair, after
run port-18 had passed its own sign-off.

RTL since its freeze
--------------------

The RTL was frozen at e9b1f63. Three changes have been made since, each with its reason in its commit.
f6d9388 registers the east-edge ready signals at the top's side and lets ``out_ready`` only select at
the north port's registers (the first flat run). 082f1bd holds the second-level valid bits in a vector
(the synthesis log). ce7b91f gives the second-level compare stage its valid bits from a register loaded
at the issue stage (run top-17's sign-off, where every failing path ran through the 256-way select).
The first two were proved equivalent or checked by the bench as their commits say. The third moves no
cycle, is checked every cycle by an RTL assertion in the bench (86ec315 fixed its condition for the
four-state simulation), and passed the bench, coverage and the mutants.

Times
-----

``make ci`` on clean clones with an empty ``HOME`` and a bare environment took 9 minutes 32 s at
3f78d96, while the release's partition run used 8 of the 15 cores, and 8 minutes 58 s at 8b43057,
beside two sign-off runs. The top's synthesis takes under 2 minutes.

Notes
-----

- Yosys once stopped with a heap error during the top's synthesis and passed on the next try with the
  same inputs, so the Makefile runs a failed synthesis once more at either level. In CI at 3f78d96 the
  top's synthesis stopped once more, when the flow's memory report read an empty JSON file that Yosys
  had just written, and the second try passed. The cause was not found.
- ``make top-clock-report`` rebuilds the top from synthesis when an RTL file is newer than its netlist,
  even by its date alone (run top-18's step was stopped for that reason).
- No row of ``signoff/pending`` starts with ``tool:``, as no check of the sign-off command itself was
  found wrong.
