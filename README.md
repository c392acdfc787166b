# Jindabyne-PFU

Jindabyne-PFU is the PASID redirect and filtering unit for the four PCIe Gen5 x16 root ports of a server processor. Every request header is looked up by function number and PASID, then sent upstream with its PASID replaced by a domain, redirected to a peer root port, or sent to the error path. It is built in ASAP7 at 1.0 GHz as two levels: the partition `pfu_port`, hardened once and placed four times, and the top `pfu_top` with the shared second-level cache, the table walker, the invalidation path and the register port.

![pfu_port routed, run port-10](runs/pfu_port_routed.png)

The design is not signed off. Both levels have been taken through a first full pass to a routed GDS and a full `signoff run`. The partition's run (port-10) ends `SIGNOFF OPEN`: 26 of sign-off's checks pass, and three miss by small margins; the top's run (top-10) also ends `SIGNOFF OPEN`: 25 checks pass and five miss, mostly on timing at its ports and across the partition boundary, where the two levels' port budgets are still those of the plan. Every miss stands in `signoff/pending` with its figure. The RTL is frozen.

## Targets and results

Slack is at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% derates, 10% on the typical-only SRAM views and 30 ps of setup uncertainty, so every timing figure is an estimate. Sign-off's figures come from `signoff run` on the named run's GDS. Runs are recorded in [runs/index.rst](runs/index.rst).

| target | specification | result | run | commit |
|---|---|---|---|---|
| headers per 1,000 cycles, four ports | at least 3,990 | 4,000 | bench `test=workload` (sign-off on port-10) | 5cb411e |
| hit latency, south to north | at most 8 cycles | 6 | bench `test=workload` | 5cb411e |
| partition logic cells, synthesis | about 24,000 | 27,314 | sign-off on port-10 | 5cb411e |
| partition setup slack at SS, sign-off | met | -2.4 ps (1 endpoint) | port-10 | 5cb411e |
| partition hold slack at FF, sign-off | met | -5.2 ps (7 endpoints) | port-10 | 5cb411e |
| partition utilization | 52% | 52.02% | sign-off on port-10 | 5cb411e |
| partition static IR drop | at most 1.0% | passes (sign-off's ir) | port-10 | 5cb411e |
| partition router violations, DRC | none | 0, drc passes | port-10 | 5cb411e |
| partition power, bench workload | | 53.7 mW (43.5 mW the SRAMs' own figures) | sign-off on port-10 | 5cb411e |
| south band global-route overflow (R8) | none | 0 | top-10 | 524f8eb, see `runs/index.rst` |
| top setup slack at SS, sign-off | met | -54.1 ps (1,150 endpoints) | top-10 | 524f8eb, see `runs/index.rst` |
| top hold slack at FF, sign-off | met | -31.9 ps (473 endpoints) | top-10 | 524f8eb, see `runs/index.rst` |
| top router violations, DRC | none | 0, drc passes | top-10 | 524f8eb, see `runs/index.rst` |
| top static IR drop | at most 2.0% | 2.76% at the directory-pointer table | top-10 | 524f8eb, see `runs/index.rst` |
| static IR drop, both levels added | at most 3% | 3.55% (VDD), 3.49% (VSS) | `make ir-split` on port-10 and top-10 | 57adcff |
| top's own cells | about 15,000 | 29,990 placed | sign-off on top-10 | 524f8eb |
| cells over the chip | about 111,000 | 160,890 (top and four partitions) | `make slvt` on port-10 and top-10 | 57adcff |
| flat timing across both levels | port budgets hold | setup -291.1 ps at SS, hold -19.5 ps at FF (`runs/flat_timing.rst`) | `make flat-timing` on port-10 and top-10 | this landing |
| scan shift through every chain | every bit right | 8 chains of the partition, 36 of the top | `make scan-sim-port`, `make scan-sim-top` on port-10 and top-10 | 57adcff |
| clock skew at the top's registers | | 41.6 ps at SS; partitions' registers 16 to 43 ps after the top's facing ones | `make top-clock-report` on top-10 | 57adcff |
| mutants caught, all modules (top's draw) | 26 of 30 | 29 | `signoff --only mutants` on the top, in CI | 8cb90ee |
| mutants caught, control logic (top's draw) | 14 of 20 | 17 | `signoff --only mutants` on the top, in CI | 8cb90ee |
| mutants caught, all modules (partition's draw) | 26 of 30 | 27 | sign-off on port-10 | 5cb411e |
| mutants caught, control logic (partition's draw) | 14 of 20 | 20 | sign-off on port-10 | 5cb411e |
| line and branch coverage | 90% each | 99.65% and 99.57% | `signoff --only coverage` on the top | 381be9e |
| SLVT share | at most 25% | 0% (LVT and RVT only) | `make slvt` on port-10 and top-10 | 57adcff |

## Status

Closed: the specification, interface manual, integration notes and review table in `doc/`; both Murphi models (`make model`); the Python reference model; the RTL of both levels at full size with `CONTEXT_WAYS` = 2, now frozen; the self-checking top-level bench with twelve runs, coverage and mutants in CI; the four-state simulation (`make xcheck`, in CI); the constraints by mode for both levels; the partition flow from synthesis to GDS and views, with a repair stage on the routed database (`runs/pfu_port_final.rst`); the top flow from synthesis to GDS with its clock trunk (`runs/pfu_top_route.rst`); the scan shift simulation on the final netlists; a full `signoff run` at both levels.

Open: the partition's four pending misses (setup 2.4 ps at one endpoint, hold 5.2 ps at seven scan inputs, one pin at 343 ps of slew, utilization 52.02%); the top's timing at its ports and across the partition boundary, which needs the port budgets of both levels shared out again (the flat run's table in `runs/flat_timing.rst` is the starting point); the top's port buffers and the drop at its directory-pointer table, whose fixes (a strip of rows along the north edge, `buffer_ports`, denser M5 straps over its macros) are in the scripts but in no finished run; the n-well finding along `u_port2`'s centre line in the top's lvs, whose cause is not known; the sum of the two levels' drops (3.55% against 3%). The register port's reset rule fails with the core clock below the management clock's rate, outside the specified clocks (`make bench-slow-core`, `doc/verification.rst`). The partition is larger than the plan's estimate (`runs/pfu_port_trial.rst`), so its outline (76.8 x 188.7 um) and the top's die (412.0 x 215.8 um) are larger than the plan's. The mutants that survive, and why, are listed in `doc/verification.rst`.

RTL freeze: the RTL is frozen at the state of e9b1f63, which the first full pass took to GDS at both levels. A later change to it needs a reason from a sign-off report, a review or a failing test, named in its commit.

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and the sign-off tool `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off. `make model` also needs Rumur (Debian package `rumur`) and a C compiler. Yosys has once stopped with a heap error during the top's synthesis and passed on the next try with the same inputs, so the Makefile runs a failed synthesis once more at either level.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the reference model's self-test; `signoff run --only lock,design,bench,coverage,mutants` on `pfu_top` and `--only lock,design,bench,coverage` on `pfu_port`; the four-state simulation in Icarus (`make xcheck`); the partition flow through detailed placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan check on the placed partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist. On a clean clone of 00cd3a6 it took 24 minutes on 15 cores, with an empty HOME and a bare environment, most of it in the top's synthesis and the mutants.

`make signoff` rebuilds both levels from the committed files to GDS and views, runs the full `signoff run` on each, then the scan shift simulation at both levels, the four-state simulation, the SLVT share, the sum of the two levels' IR drops, flat timing across the hierarchy and the clock report. It runs outside CI and takes about four hours on 15 cores. What sign-off does not pass stands in `signoff/pending` with its figure and reason; no row there starts with `tool:`, as no check of the command itself was found wrong.

Other targets (`make help` lists them): `make model` (Murphi models, outside CI), `make reference`, `make port-place`, `make port-gds`, `make port-views`, `make top-gds`, `make scan-sim-port`, `make scan-sim-top`, `make flat-timing`, `make slvt`, `make ir-split`, `make top-clock-report` and `make bench-slow-core`, the register-port run outside the specified clocks, which fails.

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
