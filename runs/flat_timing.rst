Flat timing across the hierarchy
================================

``make flat-timing`` timed run top-10's final netlist with run port-10's in its four places, each with
the parasitics that sign-off extracted from its own layout (the top's SPEF first, then the partition's
with ``-path u_portN``), under the top's functional constraints, one OpenSTA session a corner with
propagated clocks. No instance was left unlinked and no loaded net without parasitics. The partition's
SRAMs carry the partition's 10% derate. This is the first flat run, and its table is the "before" table
for sharing the port budgets out again between the levels: each cell gives the worst setup / hold slack
in ps of any path through that partition port group in that direction, beside the partition's budget
(the outside delay that ``signoff/pfu_port.toml`` grants, in ps).

::

   slow: setup WNS -291.1 ps TNS -72676.6 ps, hold WNS 2.2 ps TNS 0.0 ps
   fast: setup WNS -131.3 ps TNS -455.8 ps, hold WNS -19.5 ps TNS -3268.7 ps

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - direction
     - budget
     - u_port0
     - u_port1
     - u_port2
     - u_port3
   * - slow
     - ``in_*``
     - input
     - 420
     - +277.5 / +49.7
     - +279.7 / +47.3
     - +302.4 / +22.0
     - +298.6 / +26.3
   * - slow
     - ``in_*``
     - output
     - 420
     - +279.1 / +233.6
     - +277.2 / +235.5
     - +251.2 / +258.8
     - +255.9 / +254.6
   * - slow
     - ``rst_n``
     - input
     - 420
     - +616.5 / +178.1
     - +663.2 / +136.9
     - +663.3 / +131.9
     - +611.4 / +179.0
   * - slow
     - ``out_*``
     - input
     - 520
     - -114.6 / +145.8
     - -63.8 / +102.2
     - -46.6 / +81.8
     - -99.0 / +132.8
   * - slow
     - ``out_*``
     - output
     - 520
     - +232.4 / +114.0
     - +229.7 / +116.5
     - +204.4 / +139.3
     - +208.9 / +135.3
   * - slow
     - ``miss_*/fill_*/inv_*/cfg_*``
     - input
     - 550
     - +212.3 / +139.2
     - +347.0 / +63.1
     - +222.2 / +160.0
     - +123.3 / +261.8
   * - slow
     - ``miss_*/fill_*/inv_*/cfg_*``
     - output
     - 550
     - -194.9 / +339.8
     - -63.1 / +246.2
     - -124.1 / +345.4
     - -195.3 / +384.7
   * - slow
     - ``scan_*``
     - input
     - 500
     - -291.1 / +2.2
     - -145.5 / +243.6
     - -65.6 / +156.2
     - -95.5 / +165.8
   * - slow
     - ``scan_*``
     - output
     - 500
     - +182.5 / +105.0
     - +107.1 / +159.9
     - -23.9 / +262.4
     - +87.8 / +195.7
   * - fast
     - ``in_*``
     - input
     - 420
     - +422.5 / +2.0
     - +422.8 / +0.8
     - +440.4 / -19.5
     - +438.9 / -14.3
   * - fast
     - ``in_*``
     - output
     - 420
     - +398.4 / +130.0
     - +396.7 / +131.7
     - +376.1 / +150.0
     - +380.3 / +146.4
   * - fast
     - ``rst_n``
     - input
     - 420
     - +802.0 / +61.3
     - +831.4 / +35.0
     - +833.1 / +29.3
     - +799.0 / +60.6
   * - fast
     - ``out_*``
     - input
     - 520
     - +140.9 / +70.0
     - +175.9 / +35.1
     - +190.1 / +18.6
     - +137.0 / +71.0
   * - fast
     - ``out_*``
     - output
     - 520
     - +346.3 / +55.1
     - +344.3 / +57.1
     - +324.0 / +75.1
     - +328.1 / +71.6
   * - fast
     - ``miss_*/fill_*/inv_*/cfg_*``
     - input
     - 550
     - +577.6 / +23.0
     - +685.5 / -10.6
     - +593.0 / +33.8
     - +524.5 / +96.7
   * - fast
     - ``miss_*/fill_*/inv_*/cfg_*``
     - output
     - 550
     - +296.9 / +199.3
     - +407.9 / +138.6
     - +326.7 / +209.9
     - +280.0 / +223.8
   * - fast
     - ``scan_*``
     - input
     - 500
     - -131.3 / -8.3
     - -8.7 / +170.3
     - +71.4 / +92.8
     - +41.7 / +124.5
   * - fast
     - ``scan_*``
     - output
     - 500
     - +314.4 / +48.0
     - +267.1 / +86.9
     - +170.7 / +159.5
     - +248.1 / +112.7

Where the budgets do not hold
-----------------------------

- ``scan_in`` (u_port0 -291.1 ps at SS, -131.3 ps at FF): the partition chains' input ports stand at
  the north end and their wires run up to 200 um along the north margin with no repeater, since run
  top-10 had no rows there. The top's scripts of this landing add a strip of rows along the north margin
  for the port buffers; that run (top-11) was started and not finished.
- East-edge outputs (``fill_ready`` to a fill queue, -124.1 to -195.3 ps at SS): the 550 ps that the
  partition leaves outside is not enough for the band's wires of u_port0, u_port2 and u_port3 to the
  column, up to 220 um with repeaters in the strip, and the fill queue's own gates.
- ``out_ready`` inputs (-46.6 to -114.6 ps at SS): the top's 500 ps from the specification and the
  partition's 520 ps leave 20 ps for the wire from the north edge, and the top's registers stand 16 to
  43 ps ahead of the partitions' in this run (``make top-clock-report``).
- Header inputs at FF (u_port2 -19.5 ps, u_port3 -14.3 ps of hold): the partition assumes 0 ps of
  minimum outside delay, and the top's port-to-pin wire is short.

The figures and the worst path of every cell are in ``build/reports/flat_timing.csv``, which the make
target writes; they are not committed.

After the rebudget
------------------

``make flat-timing`` timed run top-13's final netlist with run port-11's in its four places, each with
sign-off's parasitics, in the same way. Both runs carry the new budgets (``doc/integration.rst``), the
registers at the top's side of the east-edge ready pins, the north port's prepared next states, and the
trunk balanced against the views' mean insertion delay. No instance was left unlinked (168,566 cells)
and no driver without parasitics. The budget column gives minimum / maximum::

   slow: setup WNS -87.7 ps TNS -2261.9 ps, hold WNS 14.9 ps TNS 0.0 ps
   fast: setup WNS 193.0 ps TNS 0.0 ps, hold WNS 1.0 ps TNS 0.0 ps
   FLAT TIMING FAILED: slow setup -87.7 ps; 2 of 72 port groups with negative slack

.. list-table::
   :header-rows: 1

   * - corner
     - ports
     - direction
     - budget
     - u_port0
     - u_port1
     - u_port2
     - u_port3
   * - slow
     - ``in_*``
     - input
     - -20 / 420
     - +156.8 / +128.8
     - +157.8 / +126.5
     - +170.3 / +121.9
     - +165.9 / +121.2
   * - slow
     - ``in_*``
     - output
     - 0 / 420
     - +250.8 / +257.2
     - +249.7 / +258.1
     - +240.7 / +266.8
     - +243.5 / +264.3
   * - slow
     - ``rst_n``
     - input
     - -20 / 420
     - +418.5 / +350.9
     - +467.0 / +307.6
     - +480.3 / +292.5
     - +428.2 / +338.0
   * - slow
     - ``out_*``
     - input
     - -20 / 560
     - +7.0 / +98.3
     - +9.6 / +95.4
     - +17.6 / +87.1
     - +14.4 / +90.6
   * - slow
     - ``out_*``
     - output
     - 0 / 520
     - +158.0 / +143.1
     - +154.9 / +145.8
     - +146.5 / +153.9
     - +150.0 / +150.7
   * - slow
     - ``miss_*/fill_*/inv_*/cfg_*``
     - input
     - -20 / 550
     - -13.6 / +290.2
     - +175.8 / +207.9
     - +1.8 / +303.4
     - -87.7 / +393.6
   * - slow
     - ``miss_*/fill_*/inv_*/cfg_*``
     - output
     - 0 / 550
     - +244.6 / +226.9
     - +379.9 / +139.6
     - +294.2 / +233.8
     - +168.5 / +349.3
   * - slow
     - ``scan_*``
     - input
     - -20 / 500
     - none / +70.7
     - none / +128.3
     - none / +231.0
     - none / +142.9
   * - slow
     - ``scan_*``
     - output
     - 0 / 500
     - +90.9 / +130.9
     - +34.6 / +207.3
     - +16.3 / +287.9
     - +28.3 / +216.3
   * - fast
     - ``in_*``
     - input
     - -20 / 420
     - +361.9 / +41.3
     - +362.8 / +40.2
     - +371.3 / +35.6
     - +367.5 / +37.7
   * - fast
     - ``in_*``
     - output
     - 0 / 420
     - +376.8 / +149.0
     - +375.4 / +150.3
     - +370.1 / +155.3
     - +372.9 / +152.8
   * - fast
     - ``rst_n``
     - input
     - -20 / 420
     - +692.4 / +159.8
     - +723.4 / +131.7
     - +726.9 / +127.9
     - +692.0 / +159.5
   * - fast
     - ``out_*``
     - input
     - -20 / 560
     - +193.0 / +38.8
     - +195.3 / +36.2
     - +200.0 / +31.4
     - +197.1 / +34.6
   * - fast
     - ``out_*``
     - output
     - 0 / 520
     - +310.6 / +70.7
     - +307.9 / +73.2
     - +303.0 / +77.8
     - +306.3 / +74.8
   * - fast
     - ``miss_*/fill_*/inv_*/cfg_*``
     - input
     - -20 / 550
     - +427.7 / +113.4
     - +571.5 / +72.6
     - +456.5 / +127.4
     - +393.3 / +183.1
   * - fast
     - ``miss_*/fill_*/inv_*/cfg_*``
     - output
     - 0 / 550
     - +541.0 / +132.0
     - +639.6 / +72.9
     - +570.4 / +137.3
     - +498.1 / +200.4
   * - fast
     - ``scan_*``
     - input
     - -20 / 500
     - none / +44.9
     - none / +72.8
     - none / +118.4
     - none / +75.4
   * - fast
     - ``scan_*``
     - output
     - 0 / 500
     - +264.1 / +65.5
     - +231.0 / +112.3
     - +201.6 / +166.1
     - +228.2 / +113.9


Hold holds at every port of every instance at both corners (the lowest is +1.0 ps at FF), and every
setup figure at FF is at least +193 ps. Of the 72 cells at SS, 70 meet their budget. The ``out_ready``
input went from -114.6 ps to +7.0 ps at ``u_port0``, the east-edge outputs from -195.3 ps to +168.5 ps at
``u_port3``, and the scan inputs' setup is no longer a path in the functional mode. ``scan_out`` of
``u_port2`` went from -23.9 ps to +16.3 ps.

Two cells still miss, both east-edge inputs, from the centre column to the outer partitions:

- ``u_port3``, -87.7 ps at SS, 25 of 144 pins (``inv_pasid`` and ``cfg_wdata``). The worst path leaves
  ``u_inv_unit.key[15]`` 22 ps after ``u_port3``'s capturing register, spends 650 ps in the top (a
  SDFHx1 driving five loads, a BUFx2 driving eight, and 300 um of repeated wire) against the 550 ps
  budget, and then 373 ps inside ``u_port3``, of which 280 ps are nine hold buffers behind the pin.
  The partition met its own setup budget with those buffers. Its clock tree stage added them for a hold
  miss of 83 ps at that register, whose leaf buffer (``clkbuf_leaf_250``) took 59 ps at FF against about
  20 ps elsewhere and left it 69 ps after the mean arrival.
- ``u_port0``, -13.6 ps at SS, 2 pins of ``cfg_wdata``, with 442 ps in the top and 475 ps inside the
  partition.

The top's own sign-off sees the same paths through the partition's Liberty view at -30.5 ps. The flat
run reads them 57 ps worse. About 19 ps of that is the partition's 5% derate on the 373 ps inside it,
which the view's setup arcs do not carry; the rest has not been traced.

The figures and the worst path of every cell, with every pin below zero, are in
``build/reports/flat_timing.csv`` and ``flat_paths_slow.txt`` / ``flat_paths_fast.txt``, which the make
target writes; they are not committed.

Runs port-13 and top-16: the release run
----------------------------------------

``make flat-timing`` within ``make signoff`` in the clean clone (runs port-13 and top-16), as the
script prints it (worst setup / hold slack in ps through each port group, beside its budget). It failed
on one group: the east-edge inputs of ``u_port3``, -24.1 ps at ``cfg_addr[1]`` (from
``u_reg_core.captured_address[1]`` across about 550 ps of the band's repeated wire, then five hold
buffers inside the partition). On run top-17 the same group read -5.2 ps, and every other group and
every hold at both corners met.

::

   slow: setup WNS -42.3 ps TNS -16609.1 ps, hold WNS 20.2 ps TNS 0.0 ps
     group                        dir    budget ps     u_port0 setup/hold ps     u_port1 setup/hold ps     u_port2 setup/hold ps     u_port3 setup/hold ps
     in_*                         inp          420               132.7/126.4               134.7/121.2               138.9/123.3               144.6/121.9
     in_*                         out          420               275.8/234.2               272.0/237.5               260.5/248.7               265.1/243.9
     rst_n                        inp          420               408.6/361.2               459.3/315.6               449.4/327.5               399.1/371.5
     out_*                        inp          560                 13.6/95.7                 18.5/90.3                 23.3/85.3                 24.1/84.1
     out_*                        out          520               167.6/137.4               161.9/142.7               157.0/147.6               155.7/148.6
     miss_*/fill_*/inv_*/cfg_*    inp          550                71.9/239.5               201.5/161.3                68.9/283.0               -24.1/353.0
     miss_*/fill_*/inv_*/cfg_*    out          550               269.3/260.7               330.1/163.3               324.7/248.1               140.0/352.2
     scan_*                       inp          500                 none/86.1                none/146.0                none/234.9                none/145.8
     scan_*                       out          500                99.9/144.1                38.8/207.1                87.7/151.4                33.8/216.1
   fast: setup WNS 166.8 ps TNS 0.0 ps, hold WNS 0.5 ps TNS 0.0 ps
     group                        dir    budget ps     u_port0 setup/hold ps     u_port1 setup/hold ps     u_port2 setup/hold ps     u_port3 setup/hold ps
     in_*                         inp          420                347.4/51.0                353.2/46.5                353.8/45.1                358.9/42.7
     in_*                         out          420               425.7/113.0               422.1/116.3               413.8/123.8               416.1/121.8
     rst_n                        inp          420               685.9/166.4               718.2/136.6               717.6/136.5               686.0/164.5
     out_*                        inp          560                203.6/42.8                207.9/38.1                212.1/33.6                212.9/32.6
     out_*                        out          520                315.0/65.7                310.1/69.8                305.7/74.1                304.6/75.1
     miss_*/fill_*/inv_*/cfg_*    inp          550               485.2/100.6                593.8/48.4               484.3/122.2               426.1/172.1
     miss_*/fill_*/inv_*/cfg_*    out          550               577.5/154.8                628.8/81.7               596.9/154.0               489.9/210.1
     scan_*                       inp          500                 none/44.7                 none/72.6                none/128.7                 none/74.2
     scan_*                       out          500                267.1/71.7               230.3/108.8                257.4/78.3               222.3/115.5

Runs port-14 and top-18: every port group met
---------------------------------------------

``make flat-timing`` within the ``make signoff`` of runs port-14 and top-18, as the script prints it
(worst setup / hold slack in ps through each port group, beside its budget). Every port group of every
instance meets its budget at both corners; the east-edge inputs of ``u_port3``, which missed on every
earlier run, read +11.8 ps at SS. The script still failed, on the design's worst setup path at SS:
-3.7 ps from the top's input ``axi_rvalid`` to ``u_walker.beat_data[0]``, one endpoint. That path
does not touch a partition. The top's own sign-off gives it +16.4 ps, with its 550 ps input budget
counted from the top's reference register (``u_walker.axi_araddr[41]``, clocked at 438.2 ps at SS). In
the flat run the SDC's mean-arrival reference is taken over the partitions' registers too, and the
register it chose (``u_port0/u_windows.g_window[4].base_high[8]``, at 458.3 ps) stands 20 ps later, so
every input budget of the top reads about 20 ps tighter there. The failure stands as the script gives
it; the top's port budgets are those of its own sign-off.

::

   slow: setup WNS -3.7 ps TNS -3.7 ps, hold WNS 19.8 ps TNS 0.0 ps
     group                        dir    budget ps     u_port0 setup/hold ps     u_port1 setup/hold ps     u_port2 setup/hold ps     u_port3 setup/hold ps
     in_*                         inp          420               119.8/136.0               123.2/128.6               144.1/112.1               139.6/115.8
     in_*                         out          420               285.8/226.2               279.6/231.6               261.1/248.2               264.8/244.9
     rst_n                        inp          420               358.8/404.3               414.9/354.5               446.2/322.6               391.3/371.1
     out_*                        inp          560                16.0/104.0                 22.5/96.5                 39.0/78.1                 35.0/82.6
     out_*                        out          520               176.7/129.4               168.9/135.8               150.6/152.6               155.0/148.7
     miss_*/fill_*/inv_*/cfg_*    inp          550                73.0/261.3               201.4/201.2                95.4/260.4                11.8/392.0
     miss_*/fill_*/inv_*/cfg_*    out          550               339.6/226.2               463.2/138.4               323.5/241.6               181.0/379.5
     scan_*                       inp          500                 none/92.7                none/150.5                none/215.7                none/142.8
     scan_*                       out          500               109.6/141.9                49.2/205.7                83.7/160.6                35.6/224.0
   fast: setup WNS 167.3 ps TNS 0.0 ps, hold WNS 1.0 ps TNS 0.0 ps
     group                        dir    budget ps     u_port0 setup/hold ps     u_port1 setup/hold ps     u_port2 setup/hold ps     u_port3 setup/hold ps
     in_*                         inp          420                339.1/58.8                344.7/52.6                358.6/38.5                357.1/41.0
     in_*                         out          420               433.1/105.6               427.3/110.7               411.7/124.8               414.9/121.9
     rst_n                        inp          420               650.9/197.9               689.4/162.3               715.4/136.0               679.3/168.9
     out_*                        inp          560                214.0/51.2                219.8/44.7                234.0/29.0                230.6/32.7
     out_*                        out          520                322.4/58.1                315.7/63.7                300.1/78.0                303.7/74.8
     miss_*/fill_*/inv_*/cfg_*    inp          550               460.5/113.9                585.3/74.3               491.3/100.2               440.7/193.2
     miss_*/fill_*/inv_*/cfg_*    out          550               595.0/123.3                700.8/67.9               592.0/142.0               512.5/220.1
     scan_*                       inp          500                 none/50.6                 none/77.1                none/112.1                 none/69.1
     scan_*                       out          500                274.8/68.1               230.1/108.5                252.8/85.5               220.4/120.0
   FLAT TIMING FAILED: slow setup -3.7 ps; 0 of 72 port groups with negative slack

On runs port-15 and top-19, the same files built again in a clean clone, the east-edge inputs of
``u_port3`` missed by 6.0 ps at SS (TNS -23.5 ps) and every other group met at both corners, so the
margin at that boundary is smaller than the spread between two runs of the flow.

Runs port-14 and top-18 again, with the top's own reference register
----------------------------------------------------------------------

The top's SDC counts its own ports' budgets (AXI, invalidation, root ports, registers) from the register
nearest the mean clock arrival of the registers, through signoff's ``at_mean_arrival``. In the top's
sign-off the partitions and the macros are views, so that mean is the top's 3,930 registers' alone.
In the flat run the partitions' registers joined it, and at_mean_arrival chose a partition register about
20 ps after the top's reference: the top input ``axi_rvalid`` then read -3.7 ps where the top's sign-off
gave the same path +16.4 ps. ``scripts/flat_timing.tcl`` now reads the SDC's text with that call
replaced by its own choice, made with signoff's own latencies and ranking over the registers outside
the partitions and the macros, and prints the register it chose; the run fails when the SDC calls no
``at_mean_arrival`` or the top has no register of a clock. With the bad case
``tests/cases/flat_sdc_no_mean_arrival.sdc`` (``--sdc``) it failed as it should::

   FLAT TIMING FAILED: cannot check: slow: sta stopped with 1: Error: flat_timing.tcl, 124 the SDC tests/cases/flat_sdc_no_mean_arrival.sdc calls no at_mean_arrival

On sign-off's netlists and parasitics of runs port-14 and top-18 (the same inputs as the table above) it
chose ``u_walker.axi_araddr[41]`` at SS, the register that the top's sign-off names, and
``u_walker.emit_slot[1]`` at FF. Only paths from or to the top's ports moved: the root-port header
inputs gained about 20 ps of setup at SS and lost as much hold (lowest +23.3 ps at FF, ``u_port2``), and
the ``out_*`` inputs gained setup and lost hold in the same way (lowest +13.8 ps at FF). Paths between
two registers read as before::

   slow: setup WNS 8.1 ps TNS 0.0 ps, hold WNS 19.8 ps TNS 0.0 ps
     in_*                         inp          420               139.9/122.4               143.3/115.0                164.2/98.5               159.7/102.2
     out_*                        inp          560                 36.1/90.4                 42.6/82.9                 59.1/64.5                 55.1/69.0
     miss_*/fill_*/inv_*/cfg_*    inp          550                73.0/261.3               201.4/201.2                95.4/260.4                11.8/392.0
   fast: setup WNS 185.5 ps TNS 0.0 ps, hold WNS 1.0 ps TNS 0.0 ps
     in_*                         inp          420                357.4/43.5                363.0/37.3                376.9/23.3                375.4/25.7
     out_*                        inp          560                232.3/36.0                238.1/29.4                252.2/13.8                248.9/17.5
   FLAT TIMING PASSED: 72 port groups

Runs port-17 and top-21: the release run
----------------------------------------

``make flat-timing`` within ``make signoff`` (``runs/pfu_top_closure.rst``), on sign-off's netlists and
parasitics of runs port-17 and top-21, with the top's own reference register. Every port group of
every instance meets its budget at both corners, and the design meets setup and hold::

   slow: setup WNS 9.1 ps TNS 0.0 ps, hold WNS 19.6 ps TNS 0.0 ps
     top port budgets of core_clk count from u_walker.walk_data[1][32]$_SDFFCE_PP0P_/CLK (nearest the mean of the top's 3930 registers)
     top port budgets of mgmt_clk count from u_reg_mgmt.request_wdata[25]$_DFFE_PP_/CLK (nearest the mean of the top's 90 registers)
     group                        dir    budget ps     u_port0 setup/hold ps     u_port1 setup/hold ps     u_port2 setup/hold ps     u_port3 setup/hold ps
     in_*                         inp          420               152.6/107.1               157.2/103.4               151.2/108.0               156.2/106.3
     in_*                         out          420               252.4/250.1               248.6/253.2               252.0/251.0               251.6/251.6
     rst_n                        inp          420               383.8/380.2               442.3/328.3               414.0/359.5               366.6/401.9
     out_*                        inp          560                 60.4/65.9                 64.8/60.6                 61.7/64.9                 62.7/64.1
     out_*                        out          520               138.4/158.0               133.4/161.9               137.5/159.4               136.7/160.5
     miss_*/fill_*/inv_*/cfg_*    inp          550                87.9/260.5               235.9/195.0               104.8/253.2                10.0/399.4
     miss_*/fill_*/inv_*/cfg_*    out          550               319.4/278.2               430.0/156.2               297.5/277.9               172.9/384.9
     scan_*                       inp          500                 none/63.4                none/123.6                none/211.6                none/133.5
     scan_*                       out          500                74.7/169.3                31.9/222.2                73.0/167.0                21.9/231.1
   fast: setup WNS 201.7 ps TNS 0.0 ps, hold WNS 3.5 ps TNS 0.0 ps
     top port budgets of core_clk count from u_walker.walk_data[1][34]$_SDFFCE_PP0P_/CLK (nearest the mean of the top's 3930 registers)
     top port budgets of mgmt_clk count from u_reg_mgmt.request_wdata[11]$_DFFE_PP_/CLK (nearest the mean of the top's 90 registers)
     group                        dir    budget ps     u_port0 setup/hold ps     u_port1 setup/hold ps     u_port2 setup/hold ps     u_port3 setup/hold ps
     in_*                         inp          420                366.6/29.9                370.6/26.8                364.0/33.0                368.1/30.7
     in_*                         out          420               402.2/132.2               398.5/135.3               403.7/131.0               403.0/131.9
     rst_n                        inp          420               664.6/182.6               704.6/145.9               693.3/157.8               664.2/183.9
     out_*                        inp          560                247.3/15.3                251.1/10.8                246.5/16.4                247.5/15.5
     out_*                        out          520                289.2/86.3                284.7/89.9                290.3/85.4                289.4/86.5
     miss_*/fill_*/inv_*/cfg_*    inp          550               492.6/104.4                607.7/66.6               492.4/108.3               435.3/199.6
     miss_*/fill_*/inv_*/cfg_*    out          550               599.4/155.9                675.1/74.7               595.3/155.6               505.0/211.8
     scan_*                       inp          500                 none/21.5                 none/50.0                none/106.5                 none/61.8
     scan_*                       out          500                244.2/95.7               212.6/127.1                245.0/92.7               205.9/129.7
   FLAT TIMING PASSED: 72 port groups

The lowest port slack is +10.0 ps of setup at ``u_port3``'s east-edge inputs at SS (-6.0 ps on runs
port-15 and top-19) and +10.8 ps of hold at ``u_port1``'s ``out_ready`` at FF. The design's worst paths
are +9.1 ps of setup at SS (the partitions' own worst, as in run port-17's sign-off) and +3.5 ps of hold
at FF.

Runs port-19 and top-23: the release run
----------------------------------------

``make flat-timing`` within the ``make signoff`` of the release (``runs/pfu_top_closure.rst``), on
sign-off's netlists and parasitics of runs port-19 and top-23 (after the top's threshold swap), with the
top's own reference register. Every port group of every instance meets its budget at both corners, and
the design meets setup and hold (the script's own lines)::

   slow: setup WNS 3.0 ps TNS 0.0 ps, hold WNS 19.6 ps TNS 0.0 ps
     top port budgets of core_clk count from u_l2_cache.valid_bits[259]$_SDFFE_PP0P_/CLK (nearest the mean of the top's 3930 registers)
     top port budgets of mgmt_clk count from u_reg_mgmt.request_wdata[1]$_DFFE_PP_/CLK (nearest the mean of the top's 90 registers)
     group                        dir    budget ps     u_port0 setup/hold ps     u_port1 setup/hold ps     u_port2 setup/hold ps     u_port3 setup/hold ps
     in_*                         inp          420               148.9/112.4               155.2/107.1                161.9/97.2                168.2/95.2
     in_*                         out          420               257.3/246.6               253.1/250.2               242.5/260.0               236.8/265.4
     rst_n                        inp          420               436.4/331.7               488.1/284.7               490.9/283.5               448.7/320.3
     out_*                        inp          560                 44.0/79.6                 48.9/74.0                 69.5/55.7                 75.0/50.4
     out_*                        out          520               143.4/154.6               137.5/159.4               126.9/169.5               123.3/173.0
     miss_*/fill_*/inv_*/cfg_*    inp          550                68.9/272.8               215.6/189.7                99.0/288.4                35.1/382.2
     miss_*/fill_*/inv_*/cfg_*    out          550               326.2/286.8               446.8/154.9               280.8/290.5               165.6/391.3
     scan_*                       inp          500                 none/68.6                none/128.2                none/197.1                none/116.0
     scan_*                       out          500                79.5/165.4                28.2/218.1                63.5/177.2                 3.0/253.1
   fast: setup WNS 180.9 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
     top port budgets of core_clk count from g_queue[0].u_fill_queue.storage[7][24]$_DFFE_PP_/CLK (nearest the mean of the top's 3930 registers)
     top port budgets of mgmt_clk count from u_reg_mgmt.request_wdata[1]$_DFFE_PP_/CLK (nearest the mean of the top's 90 registers)
     group                        dir    budget ps     u_port0 setup/hold ps     u_port1 setup/hold ps     u_port2 setup/hold ps     u_port3 setup/hold ps
     in_*                         inp          420                364.2/34.3                369.1/29.2                373.9/23.2                379.9/19.0
     in_*                         out          420               405.5/129.5               401.4/133.1               394.3/139.7               389.6/143.9
     rst_n                        inp          420               700.9/152.2               733.9/121.9               739.5/115.7               714.1/137.6
     out_*                        inp          560                238.6/24.5                243.0/19.6                 255.1/7.5                 259.1/3.2
     out_*                        out          520                292.5/83.7                287.4/87.9                280.3/94.7                276.8/97.9
     miss_*/fill_*/inv_*/cfg_*    inp          550               456.1/121.1                589.5/61.3               496.1/121.0               446.0/182.2
     miss_*/fill_*/inv_*/cfg_*    out          550               604.1/160.5                692.4/83.1               580.3/165.4               503.5/230.7
     scan_*                       inp          500                 none/25.3                 none/53.0                 none/94.1                 none/45.3
     scan_*                       out          500                247.4/92.8               215.2/124.5               235.6/102.2               196.2/146.5

The lowest port slack is +3.0 ps of setup at ``u_port3``'s scan outputs at SS, the path that missed by
1.9 ps in the top's first sign-off of run top-23 and that the swap stage mended (+8.2 ps in the top's
sign-off, which times the partition's view without the flat run's 5% on the partition's tree), and +3.2
ps of hold at ``u_port3``'s ``out_*`` inputs at FF. ``u_port3``'s east-edge inputs read +35.1 ps at SS
(+10.0 ps on run top-21). The design's worst paths are those two: +3.0 ps of setup at SS and +3.2 ps of
hold at FF.


Slew at the partition pins
--------------------------

Since 5dff77d, ``make flat-timing`` also reports, at both corners, the slew and load on the net of every
partition pin: the slew of the net's driver, the slew at the cell behind the pin nearest its own
Liberty limit, and the driver's load against its ``max_capacitance``. It fails when any cell on such a
net is over its limit. Before the views had pin limits (8ab405c), nothing judged these wires.

The highest slew at a cell behind a partition input pin, at SS, on the flow's own extraction of both
levels with run port-20 or port-21 (the same figures), the limit being 320 ps at every such cell:

====================  =============================  =============================  =============================
instance              top-25, views without limits   top-24, views with limits      top-26, views with limits
====================  =============================  =============================  =============================
``u_port0``           342.6 (``cfg_wdata[23]``)      313.2 (``inv_pasid[4]``)       346.9 (``cfg_wdata[24]``)
``u_port1``           115.6 (``miss_ready``)         203.2 (``cfg_addr[7]``)        194.7 (``miss_ready``)
``u_port2``           255.3 (``fill_slot[1]``)       263.6 (``fill_entry[28]``)     261.1 (``fill_fault``)
``u_port3``           221.7 (``scan_en``)            168.6 (``inv_pasid[13]``)      183.4 (``cfg_wdata[24]``)
====================  =============================  =============================  =============================

Run top-25 is release 1.0's top flow, and three of ``u_port0``'s ``cfg_wdata`` wires were over the
limit (322.4 to 342.6 ps). On run top-24, 98201c3's routed repair upsized the drivers of
four wires into ``u_port0`` that it read within 30 ps of the pin's limit, and after routing again every
cell behind a partition pin was within its limit. On run top-26, the release candidate, the same stage
upsized five drivers, but routing every signal wire again afterwards took three other ``cfg_wdata``
wires of ``u_port0`` over the limit (329.8 to 346.9 ps), which the stage had read below its 30 ps
margin. The fix holds only for the wires that it reads near the limit before the final routing, so it
is not yet enough: the wires into ``u_port0``'s east-edge inputs, the longest of the top, need their
repeaters sized before the top is routed, or a margin that covers the spread of routing again.

The check was seen to fail on bad inputs: ``make flat-timing-slew-case``, which puts 2 pF on the net
into ``u_port2``'s ``inv_valid``, failed naming the cells behind that pin (on run top-24's
detailed-route database with run port-20), ``make flat-timing-log-case`` failed on its canned logs, and
the real misses above failed the run.

Runs port-23 and top-30: release 1.0.1
---------------------------------------

Since 107c409 every east-edge input of a partition in a channel gets a BUFx4f in the strip below its
pin, as the outputs have a BUFx12f. Since a955e17 the views time those inputs at 150 ps of slew and limit
them to 150 ps. ``make flat-timing`` ran within part 1 of release 1.0.1's ``make signoff`` (record
"Release 1.0.1"), on sign-off's netlists and parasitics of runs port-23 and top-30::

   slow: setup WNS 12.8 ps TNS 0.0 ps, hold WNS 18.7 ps TNS 0.0 ps
   fast: setup WNS 201.9 ps TNS 0.0 ps, hold WNS 1.9 ps TNS 0.0 ps
   FLAT TIMING PASSED: 72 port groups
   FLAT SLEW PASSED: 2360 partition pins within max_transition and max_capacitance at 2 corners

The lowest slack of a port group is +15.3 ps of setup at SS (``u_port3``'s scan outputs) and +10.0 ps
of hold at FF (``u_port1``'s ``out_*`` inputs). ``u_port3``'s east-edge inputs read +43.0 ps of setup
at SS, where run top-26 read -29.6 ps. The design's lowest hold, +1.9 ps at FF (1.876 ps), equals the
partition's own sign-off figure.

The highest slew at a cell behind a partition input pin at SS, against the limit of 320 ps at every
such cell, before the fix (run top-26, the first candidate, on the flow's extraction) and after it (run
top-30, on sign-off's extraction):

====================  ===========================  ===========================
instance              top-26                       top-30
====================  ===========================  ===========================
``u_port0``           346.9 (``cfg_wdata[24]``)    94.0 (``inv_function[4]``)
``u_port1``           194.7 (``miss_ready``)       126.2 (``rst_n``)
``u_port2``           261.1 (``fill_fault``)       133.2 (``scan_en``)
``u_port3``           183.4 (``cfg_wdata[24]``)    96.8 (``cfg_wdata[20]``)
====================  ===========================  ===========================

On top-30 the highest slew at an east-edge input is 109 ps (``u_port1``'s ``miss_*/fill_*/inv_*/cfg_*``
group). The highest slew anywhere is on ``rst_n`` and ``scan_en``, whose wires come from the south band,
and on those the view sets no slew for the arcs. Part 2 of the release ran ``make flat-timing`` again on
the same build, with the result that its record gives.
