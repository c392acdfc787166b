Release 1.0.1 candidate
=======================

Commit 98201c3 was the candidate for release 1.0.1. It adds to release 1.0 (faf2398):

- limits at every pin of the partition's views (``flow/view_limits.tcl``, 8ab405c): an input pin's
  ``max_transition`` from the cells behind it less the partition's wire, an output pin's
  ``max_capacitance`` and ``max_transition`` from its output buffer;
- the slew and load on the net of every partition pin in ``make flat-timing`` (5dff77d), with its two
  failing cases;
- stages redone when their sources' content changes, not their dates (2c28adb), and one file of
  threshold-swap procedures for both levels (3fadbe0);
- the corrections of the records (3aef9db to cac961d);
- the top's routed repair upsizing the drivers of wires into partition pins that come within 30 ps of
  the pin's limit, after the timing repair (98201c3).

One ``make signoff PORT_THREADS=8 TOP_THREADS=8 SIGNOFF_JOBS=6`` ran in a clean clone of 98201c3 with an
empty build folder, with nothing changed during the run (runs port-21 and top-26). The top's trial runs
top-24 and top-25 and a CI run shared the machine during its partition stages.

=================================================  ==========================================  ==============
step                                               result                                      time
=================================================  ==========================================  ==============
partition, synthesis to views (run port-21)        flow setup +10.9 ps, hold +1.7 ps           about 112 min
top, views to GDS (run top-26)                     flow setup +1.5 ps, hold +3.3 ps            about 58 min
``signoff run signoff/pfu_port.toml -j 6``         ``SIGNOFF PASS pfu_port: 29 passed``        about 21 min
``signoff run signoff/pfu_top.toml -j 6``          ``SIGNOFF FAIL pfu_top``: electrical        about 28 min
project checks                                     all but flat timing pass                    about 10 min
=================================================  ==========================================  ==============

Run port-21 repeated run port-20 to the tenth of a ps at every stage (``runs/pfu_port_closure.rst``).
Its sign-off passed with setup +10.9 ps at SS and hold +1.7 ps at FF, a cell area of 5,079.2 um2 and
31,052 cells after synthesis, the record item passing against run port-17's figures.

The top's sign-off judged the wires into the partition pins for the first time, and failed there::

   FAIL  electrical   11 of 13 items passed, 116 s
           fail slew/func/SS: 3 pins over; worst u_port0/cfg_wdata[24] 0.3462 ns (at most 0.3192), u_port0/cfg_wdata[18] 0.3357 ns (at most 0.319)
           fail slew/shift/SS: 3 pins over; worst u_port0/cfg_wdata[24] 0.3462 ns (at most 0.3192), u_port0/cfg_wdata[18] 0.3357 ns (at most 0.319)

The top's other 29 items passed, among them slack (setup +15.3 ps at SS, hold +3.3 ps at FF), lock,
levels and the record (cell area 4,220 um2 and wire length 354,890 um, within 2% of the figures in ``runs/signoff.csv``)::

   SIGNOFF FAIL pfu_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults

The top's routed repair had read five wires into ``u_port0`` within 30 ps of
their limit and upsized their drivers::

   eco: u_port0/cfg_wdata[17] at 325.1 ps against 318.9
   eco: u_port0/cfg_wdata[20] at 329.1 ps against 319.1
   eco: u_port0/cfg_wdata[23] at 334.7 ps against 318.9
   eco: u_port0/cfg_wdata[28] at 300.8 ps against 319.2
   eco: u_port0/inv_pasid[3] at 304.6 ps against 319.0
   eco: 5 slew drivers upsized

It then routed every signal wire again, which took ``cfg_wdata[24]``, ``[18]`` and ``[3]``, all read
below the margin before, over the limit. On these wires most of the slew is the wire's own (on
``cfg_wdata[24]`` the driver's output has 156 ps and the cell behind the pin 347 ps, flat timing on
the flow's extraction), so a stronger driver alone does not mend them either. The east-edge inputs of
``u_port0`` need a repeater placed from the pin's position and the wire's length before the top is
routed, as the band's repeaters of the partitions' east-edge outputs are, and the routed repair needs a
margin that covers routing again. Neither is done.

Of the project's checks, the scan shift simulation at both levels, the scan-input proof, the four-state
simulation, the SLVT share (0%), the IR split (2.145% on VDD and 2.057% on VSS against 3%) and the clock
report passed. Flat timing failed on the same three wires and on one path::

   FLAT TIMING FAILED: slow setup -29.6 ps; 1 of 72 port groups with negative slack; 3 slew or load limits missed on the partition pins' nets, first slow: u_port0/cfg_wdata[24]: u_port0/hold8179/A slew 346.9 ps over its max_transition 320.0 ps

The setup miss is at ``u_port3``'s east-edge inputs (``cfg_wdata``), where run port-21, as run port-20,
has hold buffers of its routed repair behind the pin. The view's setup arc carries neither the
partition's 5% derate nor the wire's slew into those buffers as flat timing sees it, and the top's flow
asks only 25 ps more setup at the partitions' clock pins, so the top was closed about 55 ps short there
(run top-25 gives the same path: +21.9 ps in the flow, -8.3 ps flat). On run port-19 the same group
read +35.1 ps. ``make signoff`` ended with status 2 after 227 minutes.

In the same clone afterwards, ``make handoff`` wrote its 27 files, the partition's Liberty views among
them with their pin limits (555 pins with a ``max_transition`` and 254 with a ``max_capacitance`` in each
corner's view), and its Liberty check passed (48 arcs within its 3 ps).

Release 1.0 (faf2398, runs port-19 and top-23) therefore remains the signed-off release, and
``signoff/pending`` lists the candidate's misses with their figures.

``.ci/run`` (``make ci``) passed on clean clones with an empty HOME and a bare environment at 98201c3 in
11 minutes 33 s, beside the candidate's partition run, and at 7e2ec69 in 6 minutes 20 s on an idle
machine.
