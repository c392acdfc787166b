# Jindabyne-PFU

Jindabyne-PFU is the PASID redirect and filtering unit for the four PCIe Gen5 x16 root ports of a server processor, which carries two of these blocks. Each request header is looked up by its function number and PASID. It is then sent upstream with its PASID replaced by a domain, redirected to a peer root port, or sent to the error path. The design is built in ASAP7 at 1.0 GHz as two levels: the partition `pfu_port`, hardened once and placed four times, and the top `pfu_top`, which holds the shared second-level cache, the table walker, the invalidation path and the register port.

![pfu_top, run top-10](runs/pfu_top_layout.png)

The top of run top-10 as `make top-image` draws it: the four partitions as their abstracts with their signal pins, the six macros of the centre column (orange) and the top's own cells (blue) in the column and along the south band.

The design is not signed off. Both levels have been taken through a first full pass to a routed GDS and a full `signoff run`. The partition's run (port-10) ends `SIGNOFF OPEN`: 26 of sign-off's checks pass, and three miss by small margins. The top's run (top-10) also ends `SIGNOFF OPEN`: 25 checks pass and five miss, mostly on timing at its ports and across the partition boundary, where the two levels' port budgets are still those of the plan. Every miss stands in `signoff/pending` with its figure. The RTL is frozen.

## Targets and results

Slack is at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% derates, 10% on the typical-only SRAM views and 30 ps of setup uncertainty, so every timing figure is an estimate. Sign-off's figures come from `signoff run` on the named run's GDS and are recorded in `runs/signoff.csv`. Runs are described in [runs/index.rst](runs/index.rst). The commit is the one whose scripts built the run or ran the check. Run top-10 used the top scripts of 524f8eb before their north strip, port buffers and denser macro straps.

| target | specification | result | run | commit |
|---|---|---|---|---|
| headers per 1,000 cycles, four ports | at least 3,990 (one a cycle a port) | 4,000 | bench `test=workload`, sign-off on port-10 and top-10 | 5cb411e |
| hit latency, south to north | at most 8 cycles | 6 cycles | bench `test=workload`, sign-off on port-10 and top-10 | 5cb411e |
| SRAM macros | 42 at four ways, 34 at `CONTEXT_WAYS` = 2 | 34 (7 in each partition, 6 in the top) | final netlists of port-10 and top-10 | 5cb411e, 524f8eb |
| partition cells | about 24,000 | 27,314 logic cells after synthesis, 32,725 placed | sign-off on port-10 | 5cb411e |
| top's own cells | about 15,000 | 24,206 logic cells after synthesis, 29,990 placed | sign-off on top-10 | 524f8eb |
| cells over the chip (top and four partitions) | about 111,000 placed | 160,890 placed, 133,462 logic cells after synthesis | `make slvt` on port-10 and top-10 | 57adcff |
| SLVT share | at most 25% | 0% (LVT and RVT only) | `make slvt` on port-10 and top-10 | 57adcff |
| partition utilization | 52% | 52.02% | sign-off on port-10 | 5cb411e |
| partition setup slack at SS | at least 0 | -2.4 ps (1 endpoint) | sign-off on port-10 | 5cb411e |
| partition hold slack at FF | at least 0 | -5.2 ps (7 endpoints) | sign-off on port-10 | 5cb411e |
| top setup slack at SS | at least 0 | -54.1 ps (1,150 endpoints) | sign-off on top-10 | 524f8eb |
| top hold slack at FF | at least 0 | -31.9 ps (473 endpoints) | sign-off on top-10 | 524f8eb |
| flat slack at the partition ports, SS | at least 0 at every instance | setup -291.1 ps, hold +2.2 ps | `make flat-timing` on port-10 and top-10 (`runs/flat_timing.rst`) | 25af873 |
| flat slack at the partition ports, FF | at least 0 at every instance | setup -131.3 ps, hold -19.5 ps | `make flat-timing` on port-10 and top-10 (`runs/flat_timing.rst`) | 25af873 |
| static IR drop, partition | at most 1.0% | 0.79% (VDD), 0.89% (VSS) | sign-off on port-10 | 5cb411e |
| static IR drop, top | at most 2.0% | 2.76% (VDD), 2.60% (VSS), at the directory-pointer table | sign-off on top-10 | 524f8eb |
| static IR drop, both levels added | at most 3% | 3.55% (VDD), 3.49% (VSS) | `make ir-split` on port-10 and top-10 | 57adcff |
| DRC, LVS and routing, partition | clean | passes (LVS traces metal, as ASAP7 has no deck) | sign-off on port-10 | 5cb411e |
| DRC, LVS and routing, top | clean | DRC and routing pass, LVS fails (2,000 n-wells without a tap along `u_port2`'s centre line) | sign-off on top-10 | 524f8eb |
| mutants caught, all modules (top's draw) | 26 of 30 | 29 | `signoff --only mutants` on the top, in CI | 8cb90ee |
| mutants caught, control logic (top's draw) | 14 of 20 | 17 | `signoff --only mutants` on the top, in CI | 8cb90ee |
| mutants caught, all modules (partition's draw) | 26 of 30 | 27 | sign-off on port-10 | 5cb411e |
| mutants caught, control logic (partition's draw) | 14 of 20 | 20 | sign-off on port-10 | 5cb411e |
| line and branch coverage, top | 90% each | 99.65% and 99.57% | `signoff --only coverage` on the top | 381be9e |
| line and branch coverage, partition | 90% each | 100% and 100% | sign-off on port-10 | 5cb411e |
| scan shift, partition | every bit of every chain right | 8 chains, 6,363 flops, 2,053 bits compared, passes | `make scan-sim-port` on port-10 | 57adcff |
| scan shift, top | every bit of every chain right | 36 chains, 29,456 flops, 26,776 bits compared, passes | `make scan-sim-top` on top-10 with port-10 | 57adcff |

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

Other targets (`make help` lists them): `make model` (Murphi models, outside CI), `make reference`, `make port-place`, `make port-gds`, `make port-views`, `make top-gds`, `make scan-sim-port`, `make scan-sim-top`, `make flat-timing`, `make slvt`, `make ir-split`, `make top-clock-report`, `make top-image` (the picture above, from the top's final database, in about 6 s) and `make bench-slow-core`, the register-port run outside the specified clocks, which fails.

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
