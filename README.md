# Jindabyne-PFU

Jindabyne-PFU is the PASID redirect and filtering unit for the four PCIe Gen5 x16 root ports of a server processor, which carries two of these blocks. Each request header is looked up by its function number and PASID. It is then sent upstream with its PASID replaced by a domain, redirected to a peer root port, or sent to the error path. The design is built in ASAP7 at 1.0 GHz as two levels: the partition `pfu_port`, hardened once and placed four times, and the top `pfu_top`, which holds the shared second-level cache, the table walker, the invalidation path and the register port.

![pfu_top, run top-31](runs/pfu_top_layout.png)

The top of run top-31 as `make top-image` draws it. It shows the four partitions as their abstracts with their signal pins, the six macros of the centre column (orange) and the top's own cells (blue). The top's cells stand in the column and along the south band, where the buffers of the partitions' east-edge pins are.

Release 1.0.2 is built from commit 9d46f5b, which closes the root ports and the invalidation port from the assertion of `core_rst_n` until the core domain has left reset. One whole `make signoff` in a clean clone of 9d46f5b, with an empty build folder, built runs port-24 and top-31 and passed every project check. The partition's sign-off ended `SIGNOFF PASS pfu_port: 29 passed`. The top's failed only its record item, since the change moved the top's cell area 5.2% from the recorded figures. `signoff run --record` on the same build then wrote the new figures, and at the commit that holds them (0ea1ba3) `signoff run` on that build ended `SIGNOFF PASS pfu_top: 30 passed`. The record [Release 1.0.2](runs/release_1_0_2.rst) gives the run.

Release 1.0.1 (0a2d538, runs port-23 and top-30, record [Release 1.0.1](runs/release_1_0_1.rst)) and release 1.0 (faf2398, record [Release 1.0](runs/release_1_0.rst)) came before it. The table below is release 1.0.2's.

## Targets and results

Slack is at SS (0.63 V, 100 C) for setup and at FF for hold. It is taken with 5% derates, 10% on the typical-only SRAM views and 30 ps of setup uncertainty, so every timing figure is an estimate.

Sign-off's figures come from `signoff run` on the GDS of runs port-24 and top-31, and the project's checks from the same `make signoff`. `runs/signoff.csv` holds the figures that the record item compares: the partition's are run port-22's, which runs port-23 and port-24 repeated, and the top's are run top-31's.

Every run is listed in [Runs](runs/index.rst).

| target | specification | result | run |
|---|---|---|---|
| headers per 1,000 cycles, four ports | at least 3,990 (one a cycle a port) | 4,000 | bench `test=workload`, sign-off on port-24 and top-31 |
| hit latency, south to north | at most 8 cycles | 6 cycles | bench `test=workload`, sign-off on port-24 and top-31 |
| SRAM macros | 42 at four ways, 34 at `CONTEXT_WAYS` = 2 | 34 (7 in each partition, 6 in the top) | final netlists of port-24 and top-31 |
| partition cells | about 24,000 | 31,052 after synthesis (sign-off's `synth_cells`), 34,181 placed (without spacers, taps and macros) | sign-off and `make slvt` on port-24 |
| top's own cells | about 15,000 | 26,858 after synthesis, 33,772 placed | sign-off and `make slvt` on top-31 |
| cells over the chip (top and four partitions) | about 111,000 placed | 170,496 placed | `make slvt` on port-24 and top-31 |
| SLVT share | at most 25% | 0% (LVT and RVT only) | `make slvt` on port-24 and top-31 |
| partition utilization | 52% | 51.64% | sign-off on port-24 |
| partition outline | at most 14,700 um2 | 76.788 x 191.43 um, 14,699.5 um2 | sign-off on port-24 |
| top outline | at most 90,000 um2 | 412.032 x 217.92 um, 89,790 um2 | sign-off on top-31 |
| partition setup slack at SS | at least 0 | +12.9 ps | sign-off on port-24 |
| partition hold slack at FF | at least 0 | +1.9 ps (no threshold swap) | sign-off on port-24 |
| top setup slack at SS | at least 0 | +7.9 ps (no threshold swap) | sign-off on top-31 |
| top hold slack at FF | at least 0 | +6.9 ps | sign-off on top-31 |
| data slew, top | at most Liberty's 320 ps; at most the views' 150 ps at the partitions' east-edge inputs | no pin over its limit; nearest it 105.9 ps at `u_port1/inv_pasid[15]` against 150 ps (SS) | sign-off on top-31 |
| flat slack at the partition ports, SS | at least 0 at every instance | setup +25.6 ps (scan outputs of `u_port1`), hold +62.2 ps; every group met | `make flat-timing` on port-24 and top-31 |
| flat slack at the partition ports, FF | at least 0 at every instance | setup +212.6 ps, hold +14.1 ps (`out_*` inputs of `u_port3`); every group met | `make flat-timing` on port-24 and top-31 |
| flat slack over the whole design |  | setup +7.9 ps at SS, hold +1.9 ps at FF (the figure of the partition's own sign-off) | `make flat-timing` on port-24 and top-31 |
| slew at the partition pins, flat | within each cell's max_transition and max_capacitance | 2,360 pins within; at most 106 ps behind an input (`u_port1/inv_pasid[15]`, SS) | `make flat-timing` on port-24 and top-31 |
| clock offset between the levels |  | the top's facing registers 5.0 (`u_port2`, SS) to 17.6 ps (`u_port3`, FF) early | `make top-clock-report TOP_CLOCK_STAGE=final` on top-31 |
| static IR drop, partition | at most 1.0% | 0.79% (VDD), 0.80% (VSS) | sign-off on port-24 |
| static IR drop, top | at most 2.0% | 1.53% (VDD), 1.72% (VSS) | sign-off on top-31 |
| static IR drop, both levels added | at most 3% | 2.32% (VDD), 2.52% (VSS) | `make ir-split` on port-24 and top-31 |
| DRC, LVS and routing, partition | clean | pass (LVS traces metal, as ASAP7 has no deck) | sign-off on port-24 |
| DRC, LVS and routing, top | clean | pass | sign-off on top-31 |
| mutants caught, all modules (top's draw) | 26 of 30 | 29 | sign-off on top-31, and in CI |
| mutants caught, control logic (top's draw) | 14 of 20 | 17 | sign-off on top-31, and in CI |
| mutants caught, all modules (partition's draw) | 26 of 30 | 27 on the bench after 5987f8f; 26 on the bench of 9d46f5b and 5987f8f, whose runs missed mutant 0 | `signoff run --only bench,coverage,mutants` on main's bench; sign-off on port-25 |
| mutants caught, control logic (partition's draw) | 14 of 20 | 20 | sign-off on port-24 |
| line and branch coverage, partition | 90% each | 100% and 100% | sign-off on port-24 |
| line and branch coverage, top | 90% each | 99.83% and 99.80% | sign-off on top-31 |
| scan shift, partition | every bit of every chain right | 8 chains, 6,363 flops, passes | `make scan-sim-port` on port-24 |
| scan shift, top | every bit of every chain right | 36 chains, 4,016 flops of the top's and 25,452 of the partitions', passes | `make scan-sim-top` on top-31 with port-24 |
| scan inputs reach only SI pins | proof of the functional-mode exception | passes at both levels (8 and 36 ports) | `make scan-reach` on port-24 and top-31 |
| four-state simulation | no unknown control output after reset | passes (RTL and netlist forms) | `make xcheck` within `make signoff` |

## Status

Closed:

- the specification, interface manual, integration notes and design review;
- both Murphi models (`make model`) and the Python reference model;
- the RTL of both levels at full size with `CONTEXT_WAYS` = 2;
- the self-checking top-level bench, with coverage and mutants in CI, and the four-state simulation (`make xcheck`, in CI);
- the constraints by mode for both levels;
- both flows to GDS and views;
- the scan shift simulation and the scan-input proof on the final netlists;
- release 1.0.2, with the core-reset change of the root ports and the invalidation port, built by one whole `make signoff` and signed off at both levels, with every project check passing;
- flat timing and slew with no violation at any instance's ports;
- `make handoff`, which writes the views for chip integration.

Open (`signoff/pending` lists what sign-off sees):

- **The top's SIGNOFF PASS came from a second run.** The whole `make signoff` of 9d46f5b failed the top's record item, because the change moved its cell area, and the top's pass came from `signoff run` on the same build once the new figures were recorded (0ea1ba3).
- **No whole `make signoff` of the recorded figures has finished.** One of 5987f8f, on a second, slower machine type, was stopped after the top's final database (record [Runs port-25 and top-32](runs/port25_top32.rst)). Its partition repeated run port-19 and gave `SIGNOFF PASS pfu_port: 29 passed` with the record. Its top's hold repair placed about 450 buffers where top-31's placed 2,124, because the reference register's offset at FF was 0 there and 5.8 ps on top-31, so the top's record would most likely have failed. Its top reached +2.6 ps of setup and +1.4 ps of hold in the flow. The top's global-route hold margin is now at least 16 ps on every machine. That change was tried to global routing only, and no whole run has used it.
- **Main is ahead of the release.** After 5987f8f the bench gained the throughput count with fills in the window and the context-set invalidation phase, the second-level victim phase draws no repeated key, and the top's global-route margin changed. The release's figures are those of 9d46f5b's build.
- **`scan_en` is not timed in the top's sign-off.** The top's sign-off holds it in both modes: chain 35 shifts on `mgmt_clk`, and those paths fall under the 1 ns bound of the register port's crossings. The top's flow times it.
- **The partition's views carry no derate.** `write_timing_model` leaves it out, so the top's flow asks 25 ps more setup at each partition clock pin.
- **Only the east-edge inputs are timed at slew in the views.** The other inputs are timed at none.
- **`cfg_ack` is faster than the interface manual says.** The manual gives it two to eight cycles after `cfg_req`, and the partition always answers in two.
- **The lowest margins are small.** They are +1.9 ps of partition hold and +1.9 ps of flat hold. On run top-30, routing every wire again after the routed repair cost 31.5 ps of setup, which the threshold swaps won back, and on run top-31 it cost 15.4 ps. The flow does not always repeat between machines. The integration notes give the spread seen between builds (section "Margins and repeatability").
- **The register port's reset rule fails with the core clock below the management clock's rate.** That is outside the specified clocks (`make bench-slow-core`, verification manual).
- **Some mutants survive.** The verification manual lists them.

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and the sign-off tool `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off. `make model` also needs Rumur (Debian package `rumur`) and a C compiler. The top's synthesis has twice stopped on inputs that passed on the next try, so the Makefile runs a failed synthesis once more at either level.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the reference model's self-test; `signoff run --only lock,design,bench,coverage,mutants` on `pfu_top` and `--only lock,design,bench,coverage` on `pfu_port`; the four-state simulation in Icarus (`make xcheck`); the partition flow through detailed placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan check on the placed partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist. The run record "Release 1.0" gives its measured times.

`make signoff` rebuilds both levels from the committed files to GDS and views, runs the full `signoff run` on each, then the scan shift simulation at both levels, the four-state simulation, the SLVT share, the sum of the two levels' IR drops, flat timing across the hierarchy and the clock report. It takes hours, so it runs outside CI. A stage is redone when the content of its committed sources changes, not their dates: the sha256 sums of each stage's sources are kept in a stamp in `build/stamps`.

Other targets (`make help` lists them): `make model` (Murphi models, outside CI), `make reference`, `make port-place`, `make port-gds`, `make port-views`, `make top-gds`, `make scan-sim-port`, `make scan-sim-top`, `make flat-timing`, `make slvt`, `make ir-split`, `make top-clock-report`, `make scan-reach`, `make handoff` (the views for chip integration in `build/handoff`, about 3 minutes), `make top-image` (the picture above, from the top's final database, in about 6 s), `make port-touchup` and `make top-touchup` (each level's threshold-swap stage), `make flat-timing-slew-case` and `make flat-timing-log-case` (flat timing's slew check on an overloaded net and on canned logs, each of which must fail) and `make bench-slow-core`, the register-port run outside the specified clocks, which fails.

## Layout

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchronizer wrappers), `port/` (partition), `top/` |
| `tb/` | top-level testbench, AXI4 memory model, behavioural models of the SRAMs, four-state bench |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis settings and the Tcl stages of each level, make fragments |
| `signoff/`, `designs/` | sign-off configuration, pending misses and design descriptions |
| `model/` | Murphi models and the Python reference model |
| `doc/` | specification, interface manual, integration notes, design review, model checking |
| `runs/` | table of runs, a record of each decisive run, and sign-off's recorded figures (`signoff.csv`) |
| `scripts/` | floorplan and scan check, scan shift simulation, flat timing, SLVT share, IR-drop sum, clock report, layout pictures |
| `tests/` | test inputs (`cases/`) and the unit smoke benches |
