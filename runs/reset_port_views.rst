Runs port-22, top-27 and top-28: the core reset at the read port, scan enable and input slew
============================================================================================

These runs carry the changes made after the release 1.0.1 candidate (runs port-21 and top-26) on a new
machine with an empty build folder, in the working checkout. They are trials, and no ``make signoff``
ran on them.

What changed
------------

- The AXI4 read port closes as soon as ``core_rst_n`` is asserted (d5aabba). ``axi_arvalid`` and
  ``axi_rready``, and the walker's view of ``axi_arready`` and ``axi_rvalid``, are gated by the AND of
  the core reset synchroniser's output and the three stages of the reset tree. Before, the walker ran
  for three cycles after the memory side had been reset, and after a pulse shorter than that it issued
  a read that the memory, already out of reset, answered to the next walk with the same ID. The new
  phase of ``test=resets`` and the bench's reset check failed on 6743309 (a header of port 0 with
  destination 1000 where its own entry gave 0000, and ``axi_arvalid`` high at an edge with
  ``core_rst_n`` low) and pass since.
- The partition's shift mode times ``scan_en`` (4c01b50). The top's shift mode still holds it: left
  free, its paths into chain 35's ``mgmt_clk`` registers fall under the specification's 1 ns bound on
  the core to management crossings, and a bound of their own failed the early check in CI (5 ns over
  the 1 ns limit, and no such path before scan is inserted). The top's flow times it at 3.5 ns into
  both clocks' registers, where it had no setup before, and ``signoff/pending`` lists it.
- The partition's views time the east-edge inputs at 150 ps of slew for setup and limit them to
  150 ps (a955e17), and each east-edge input of a partition in a channel gets a BUFx4f in the strip
  below its pin (107c409).
- The swap stage leaves a path's endpoint register as it is and undoes a round that makes its own side
  worse (107c409).

Why the views' input arcs moved
-------------------------------

``write_timing_model`` gives each input one scalar setup arc and one hold arc, timed at the slew that
the session sets at the pin, and it leaves the derates out. On run port-22's global-route database at
SS, ``cfg_wdata[3]``'s setup arc read -74.0 / -57.8 ps (rise / fall) with the SDC's 5% derates, with
all derates at 1.0 and with a late derate of 1.5, and -28.6 / -11.1 ps with 200 ps of slew at the
inputs. A BUFx2 at SS takes 31.6 ps at 10 ps of input slew and 86.4 ps at 320 ps. The views had been
written at no slew, while the wires into the east-edge inputs reached 183 to 347 ps (run top-26), so
their arcs were kinder than flat timing by up to 55 ps (``u_port3``'s ``cfg_wdata``).

Run top-27 took every data input at 200 ps. Its global route missed by 19.4 ps on ``rp3_out_ready``
into ``u_port3``'s ``out_ready``, a path of the top's input buffer alone, where the pin saw 12 ps::

      500.00  967.84 v input external delay
       22.73  993.54 v input5981/Y (BUFx6f_ASAP7_75t_L)
        0.58  994.12 v u_port3/out_ready (pfu_port)
     -131.85  974.69   library setup time
               -19.43   slack (VIOLATED)

The slews at the partition pins on that global route were at most 115 ps on the east-edge inputs
(``fill_fault`` of ``u_port1``), 104 ps on ``scan_en``, 62 ps on ``rst_n``, 54 ps on ``in_hdr`` and
12 ps on ``out_ready``. Only the east-edge inputs are therefore timed at slew, at 150 ps, and the
others stay at none. Run top-27 was stopped after its global route, and run top-28 started again from the
floorplan with those views.

Run port-22
-----------

``make port-route`` and then ``make port-gds port-views``, 8 threads, at 6743309 for the stages up to
detailed routing and with the later flow files for the routed repair, the swaps and the views; the
partition's RTL, constraints and earlier stages are those of run port-21. Flow figures (ps):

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

From the same files as run port-21, this machine parted from it at the clock tree (-1.9 ps against
-2.0 ps) and ended 2.3 ps higher in setup and 0.2 ps higher in hold. Synthesis to detailed routing took
58 minutes and the routed repair 42.

``signoff run signoff/pfu_port.toml -j 6`` on its final database passed every check but the record,
with setup +12.9 ps at SS, hold +1.9 ps at FF and a cell area of 5,076.9 um2::

   FAIL  record       17 of 19 items passed, 0 s
           fail exceptions: 2, recorded as 3 (within 0.02)
           fail timed_endpoints: 33612, recorded as 27194 (within 544)
   SIGNOFF FAIL pfu_port (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Both figures moved with the shift mode, which no longer holds ``scan_en``: the case analysis was the
third exception, and with ``scan_en`` free the shift mode times the functional paths at the shift rate
too.
``signoff run signoff/pfu_port.toml -j 6 --record`` then wrote run port-22's figures into
``runs/signoff.csv`` and ended ``SIGNOFF PASS pfu_port: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, the shift mode timing ``scan_en`` to every SE pin and clock-gate
test enable (36 slack items passed). This signs off the partition of these commits, but it is no
release: the top was not signed off with it.

Run top-28
----------

``make top-gds TOP_THREADS=6`` at a955e17 with the views of run port-22's detailed-route database
(``TOP_PORT_ODB``), from synthesis of the RTL with the reset fix. Placement buffered 201 east-edge
partition outputs and 336 east-edge partition inputs in the strip (the other inputs are constants or
have no other load). Flow figures (ps, with the flow's 25 ps of extra setup at the partition clock
pins):

=====================================  ===============  ===============
stage                                  setup (SS)       hold (FF)
=====================================  ===============  ===============
placement                              -6.4             (not repaired)
clock tree and repair                  -6.6             +4.5
global route and repair                +16.1            +10.1
detailed route                         -6.8             +6.0
routed repair, before                  -8.4             +6.0
routed repair, repaired                +16.5            +6.0
=====================================  ===============  ===============

Global routing had no overflow, and detailed routing ended with no violation. The worst slew at a
partition input pin of each group, over the four instances, on the detailed-route database with its
extraction at SS (run top-26 reached 346.2 ps at ``u_port0``'s ``cfg_wdata[24]``):

======================  ==========================  ======================  ==========================
group                   slew (ps)                   group                   slew (ps)
======================  ==========================  ======================  ==========================
``cfg_wdata``           92.7 (``u_port3``)          ``fill_entry``          98.2 (``u_port1``)
``cfg_addr``            79.1 (``u_port0``)          ``fill_slot``           92.8 (``u_port1``)
``cfg_req``             79.9 (``u_port3``)          ``fill_fault``          95.8 (``u_port1``)
``inv_pasid``           93.6 (``u_port1``)          ``miss_ready``          90.8 (``u_port3``)
``inv_function``        97.8 (``u_port1``)          ``rst_n``               113.7 (``u_port1``)
``inv_kind``            94.8 (``u_port1``)          ``scan_in``             106.5 (``u_port2``)
``in_hdr``              53.9 (``u_port1``)          ``scan_en``             55.3 (``u_port2``)
``out_ready``           11.0 (``u_port1``)          ``core_clk``            26.8 (``u_port1``)
======================  ==========================  ======================  ==========================

The routed repair read the slew at 1,200 partition pins and found none within 30 ps of its limit, so
it upsized no driver; its timing repair resized three cells. Routing every signal wire again, the threshold swaps and the GDS had not ended when this record was written.

What was not run
----------------

No ``make signoff`` ran on these files, so release 1.0.1 is not cut, and release 1.0 (faf2398) stays
the signed-off release. The top was not signed off, and ``make flat-timing`` did not run on
these runs, so the views' new arcs were not compared with flat timing. The swap stage's new rule found
nothing to swap in run port-22 (hold +1.9 ps, above its 1 ps target). Run port-22's partition views
from its final database were written (``make port-views``), but run top-28 used the views of its
detailed-route database, so a top built on the final views may differ by the routed repair's hold
buffers.

No layout picture was drawn for these runs; the pictures in this folder show the runs that the run table names.
