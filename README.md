# Jindabyne-PFU

Jindabyne-PFU is the PASID redirect and filtering unit for the four PCIe Gen5 x16 root ports of a server processor, which carries two of these blocks. Each request header is looked up by its function number and PASID. It is then sent upstream with its PASID replaced by a domain, redirected to a peer root port, or sent to the error path. The design is built in ASAP7 at 1.0 GHz as two levels: the partition `pfu_port`, hardened once and placed four times, and the top `pfu_top`, which holds the shared second-level cache, the table walker, the invalidation path and the register port.

![pfu_top, run top-23](runs/pfu_top_layout.png)

The top of run top-23 as `make top-image` draws it: the four partitions as their abstracts with their signal pins, the six macros of the centre column (orange) and the top's own cells (blue) in the column and along the south band.

Release 1.0, commit faf2398 (design files of ebcc69e), is signed off: one `make signoff` in a clean clone built runs port-19 and top-23, on which `signoff run` ended `SIGNOFF PASS pfu_port: 29 passed` and `SIGNOFF PASS pfu_top: 30 passed` and every project check passed, as the run record [Release 1.0](runs/release_1_0.rst) gives. The table below is that release's.

The commits after it are not signed off, and release 1.0.1 is not cut. Its first candidate, 98201c3 (runs port-21 and top-26, record [Release 1.0.1 candidate](runs/release_1_0_1.rst)), failed the top's sign-off on slew at three of `u_port0`'s input pins and flat timing at `u_port3`'s east-edge inputs. The commits since then close the AXI4 read port as soon as `core_rst_n` is asserted (d5aabba, with a testbench phase of short reset pulses that fails on the earlier RTL), time `scan_en` in the partition's shift mode and in the top's flow, buffer every east-edge partition input in the strip below its pin, time those inputs in the partition's views at 150 ps of slew, keep the swap stage off endpoint registers, and add the interface manual's missing rules. The partition of these commits passed its sign-off on run port-22 (`SIGNOFF PASS pfu_port: 28 passed`, setup +12.9 ps, hold +1.9 ps), and the top ran as a trial on that partition's detailed-route views to its routed repair (run top-28, slew at every partition input at most 114 ps, against 346 ps on run top-26), without sign-off or flat timing (record [Runs port-22, top-27 and top-28](runs/reset_port_views.rst)). No whole `make signoff` ran on them. `signoff/pending` lists each miss.

## Targets and results

Slack is at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% derates, 10% on the typical-only SRAM views and 30 ps of setup uncertainty, so every timing figure is an estimate. Sign-off's figures come from `signoff run` within the release's `make signoff`, on the named run's GDS. `runs/signoff.csv` holds the figures that the record item compares: the partition's from run port-22 (release 1.0's run port-19 matched run port-17's, which they replace since the shift mode now times `scan_en`), and the top's from run top-21 but for its cell area and wire length, which come from run top-23's first GDS (the threshold swap changed neither). Every run is listed in [Runs](runs/index.rst). The commit is the one whose files built the run or ran the check: the partition's stages of run port-19 ran at 3f78d96, whose partition files are those of ebcc69e, and the top's last stages, both sign-offs and the checks at ebcc69e.

| target | specification | result | run | commit |
|---|---|---|---|---|
| headers per 1,000 cycles, four ports | at least 3,990 (one a cycle a port) | 4,000 | bench `test=workload`, sign-off on port-19 and top-23 | ebcc69e |
| hit latency, south to north | at most 8 cycles | 6 cycles | bench `test=workload`, sign-off on port-19 and top-23 | ebcc69e |
| SRAM macros | 42 at four ways, 34 at `CONTEXT_WAYS` = 2 | 34 (7 in each partition, 6 in the top) | final netlists of port-19 and top-23 | ebcc69e |
| partition cells | about 24,000 | 31,052 cells after synthesis (28,380 without buffers and ties), 34,217 placed | sign-off on port-19, `make slvt` | ebcc69e |
| top's own cells | about 15,000 | 26,602 cells after synthesis (23,964 without buffers and ties), 30,950 placed | sign-off and `make slvt` on top-23 | ebcc69e |
| cells over the chip (top and four partitions) | about 111,000 placed | 167,818 placed | `make slvt` on port-19 and top-23 | ebcc69e |
| SLVT share | at most 25% | 0% (LVT and RVT only) | `make slvt` on port-19 and top-23 | ebcc69e |
| partition utilization | 52% | 51.66% | sign-off on port-19 | ebcc69e |
| partition outline | at most 14,700 um2 | 76.788 x 191.43 um, 14,699.5 um2 | sign-off on port-19 | ebcc69e |
| top outline | at most 90,000 um2 | 412.032 x 217.92 um, 89,790 um2 | sign-off on top-23 | ebcc69e |
| partition setup slack at SS | at least 0 | +9.1 ps | sign-off on port-19 | ebcc69e |
| partition hold slack at FF | at least 0 | +2.9 ps (-1.2 ps before the threshold swaps) | sign-off on port-19 | ebcc69e |
| top setup slack at SS | at least 0 | +8.2 ps (-1.9 ps before the threshold swap) | sign-off on top-23 | ebcc69e |
| top hold slack at FF | at least 0 | +3.4 ps | sign-off on top-23 | ebcc69e |
| data slew, top | at most Liberty's 320 ps | 293.0 ps | sign-off on top-23 | ebcc69e |
| flat slack at the partition ports, SS | at least 0 at every instance | setup +3.0 ps (scan outputs of `u_port3`), hold +50.4 ps; every group met | `make flat-timing` on port-19 and top-23 | ebcc69e |
| flat slack at the partition ports, FF | at least 0 at every instance | setup +196.2 ps, hold +3.2 ps (`out_*` inputs of `u_port3`); every group met | `make flat-timing` on port-19 and top-23 | ebcc69e |
| flat slack over the whole design |  | setup +3.0 ps at SS, hold +3.2 ps at FF | `make flat-timing` on port-19 and top-23 | ebcc69e |
| clock offset between the levels |  | the top's facing registers 10.7 (`u_port0`, SS) to 29.6 ps (`u_port3`, SS) early | `make top-clock-report TOP_CLOCK_STAGE=final` on top-23 | ebcc69e |
| static IR drop, partition | at most 1.0% | 0.70% (VDD), 0.80% (VSS) | sign-off on port-19 | ebcc69e |
| static IR drop, top | at most 2.0% | 1.44% (VDD), 1.63% (VSS) | sign-off on top-23 | ebcc69e |
| static IR drop, both levels added | at most 3% | 2.14% (VDD), 2.43% (VSS) | `make ir-split` on port-19 and top-23 | ebcc69e |
| DRC, LVS and routing, partition | clean | pass (LVS traces metal, as ASAP7 has no deck) | sign-off on port-19 | ebcc69e |
| DRC, LVS and routing, top | clean | pass | sign-off on top-23 | ebcc69e |
| mutants caught, all modules (top's draw) | 26 of 30 | 29 | sign-off on top-23, and in CI | ebcc69e |
| mutants caught, control logic (top's draw) | 14 of 20 | 17 | sign-off on top-23, and in CI | ebcc69e |
| mutants caught, all modules (partition's draw) | 26 of 30 | 27 | sign-off on port-19 | ebcc69e |
| mutants caught, control logic (partition's draw) | 14 of 20 | 20 | sign-off on port-19 | ebcc69e |
| line and branch coverage, partition | 90% each | 100% and 100% | sign-off on port-19 | ebcc69e |
| line and branch coverage, top | 90% each | 99.83% and 99.80% | sign-off on top-23 | ebcc69e |
| scan shift, partition | every bit of every chain right | 8 chains, 6,363 flops, passes | `make scan-sim-port` on port-19 | ebcc69e |
| scan shift, top | every bit of every chain right | 36 chains, 29,468 flops with the partitions', passes | `make scan-sim-top` on top-23 with port-19 | ebcc69e |
| scan inputs reach only SI pins | proof of the functional-mode exception | passes at both levels (8 and 36 ports) | `make scan-reach` on port-19 and top-23 | ebcc69e |
| four-state simulation | no unknown control output after reset | passes (RTL and netlist forms) | `make xcheck` within `make signoff` | ebcc69e |

## Status

Closed: the specification, interface manual, integration notes and design review; both Murphi models (`make model`) and the Python reference model; the RTL of both levels at full size with `CONTEXT_WAYS` = 2, frozen at e9b1f63 with the three later changes that the run record "Release 1.0" lists; the self-checking top-level bench with twelve runs, coverage and mutants in CI; the four-state simulation (`make xcheck`, in CI); the constraints by mode for both levels, with the partition's budgets set once more from the first flat run and reviewed; both flows to GDS and views; the scan shift simulation and the scan-input proof on the final netlists; the release's `make signoff` with SIGNOFF PASS at both levels and every project check passing; flat timing with no violation at any instance's ports; `make handoff`, which writes the views for chip integration (27 files on runs port-19 and top-23, Liberty check within 1.2 ps).

Open: release 1.0.1 needs one whole `make signoff` in a clean clone of the commits above (about four hours), which has not run. The top's sign-off does not time `scan_en`, because chain 35 shifts on `mgmt_clk` and those paths fall under the 1 ns bound of the register port's crossings; the top's flow times it (`signoff/pending`). The partition's views carry no derate, which `write_timing_model` leaves out, so the top's flow asks 25 ps more setup at each partition clock pin; inputs other than the east edge are timed at no slew. A root port's `rp{i}_in_ready` can take headers for up to three cycles after `core_rst_n` falls, before the partitions' reset acts, and those headers are dropped; no test covers it. The interface manual gives the configuration channel's `cfg_ack` two to eight cycles after `cfg_req`, and the partition always answers in two. The flow does not always repeat between machines, and the lowest margins of release 1.0 are small (+2.9 ps of partition hold, +3.0 ps of flat setup and +3.2 ps of flat hold); the integration notes give the spread seen between builds (section "Margins and repeatability"). The register port's reset rule fails with the core clock below the management clock's rate, outside the specified clocks (`make bench-slow-core`, verification manual). A throughput count with fills inside the measured window was not run. The mutants that survive are listed in the verification manual.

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
