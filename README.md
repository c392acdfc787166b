# Jindabyne-PFU

Jindabyne-PFU is the PASID redirect and filtering unit for the four PCIe Gen5 x16 root ports of a server processor, which carries two of these blocks. Each request header is looked up by its function number and PASID. It is then sent upstream with its PASID replaced by a domain, redirected to a peer root port, or sent to the error path. The design is built in ASAP7 at 1.0 GHz as two levels: the partition `pfu_port`, hardened once and placed four times, and the top `pfu_top`, which holds the shared second-level cache, the table walker, the invalidation path and the register port.

![pfu_top, run top-18](runs/pfu_top_layout.png)

The top of run top-18 as `make top-image` draws it: the four partitions as their abstracts with their signal pins, the six macros of the centre column (orange) and the top's own cells (blue) in the column and along the south band.

Both levels are signed off. Release 1.0 is commit f74f762 (tag `v1.0`). Its figures come from `make signoff` in the working checkout with an empty `build/` folder (runs port-14 and top-18; the top's flow read the files of db546d5, and the partition's files have not changed from cbd8ae3 to the release), followed on the same GDS by `signoff run --record` at each level with the release's pending list and its assertion fix (86ec315): `SIGNOFF PASS pfu_port: 28 passed` and `SIGNOFF PASS pfu_top: 29 passed`. A `make signoff` of the same files in a clean clone (runs port-15 and top-19) did not sign off: the partition missed setup by 2.5 ps on 2 endpoints and one pin of the top read 320.7 ps of slew against 320 ps. The flow's multithreaded steps do not repeat exactly, and its margins are smaller than the spread between two runs; this stays open. On the release run flat timing meets every budget at every instance's ports at both corners (the clean clone's run missed `u_port3`'s east-edge inputs by 6.0 ps at SS), and `make flat-timing` still fails on one top-level input path (-3.7 ps, `signoff/pending`). The two levels' drops add to 2.08% (VDD) and 2.52% (VSS) against 3%.

## Targets and results

Slack is at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% derates, 10% on the typical-only SRAM views and 30 ps of setup uncertainty, so every timing figure is an estimate. Sign-off's figures come from `signoff run` on the named run's GDS and are recorded in `runs/signoff.csv` (runs port-14 and top-18). Runs are described in [runs/index.rst](runs/index.rst). The commit is the one whose files built the run or ran the check: runs port-14 and top-18 were built by `make signoff` from the files of db546d5, and their sign-off with `--record` and the project's checks ran at f74f762.

| target | specification | result | run | commit |
|---|---|---|---|---|
| headers per 1,000 cycles, four ports | at least 3,990 (one a cycle a port) | 4,000 | bench `test=workload`, sign-off on port-14 and top-18 | f74f762 |
| hit latency, south to north | at most 8 cycles | 6 cycles | bench `test=workload`, sign-off on port-14 and top-18 | f74f762 |
| SRAM macros | 42 at four ways, 34 at `CONTEXT_WAYS` = 2 | 34 (7 in each partition, 6 in the top) | final netlists of port-14 and top-18 | db546d5 |
| partition cells | about 24,000 | 28,380 logic cells after synthesis, 34,217 placed | sign-off on port-14, `make slvt` | db546d5 |
| top's own cells | about 15,000 | 26,602 cells after synthesis (23,964 without buffers and ties), 30,892 placed | sign-off and `make slvt` on top-18 | db546d5 |
| cells over the chip (top and four partitions) | about 111,000 placed | 167,760 placed | `make slvt` on port-14 and top-18 | db546d5 |
| SLVT share | at most 25% | 0% (LVT and RVT only) | `make slvt` on port-14 and top-18 | db546d5 |
| partition utilization | 52% | 51.66% | sign-off on port-14 | f74f762 |
| partition outline | at most 14,700 um2 | 76.788 x 191.43 um, 14,699.5 um2 | sign-off on port-14 | f74f762 |
| top outline | at most 90,000 um2 | 412.032 x 217.92 um, 89,790 um2 | sign-off on top-18 | f74f762 |
| partition setup slack at SS | at least 0 | +7.4 ps (-2.5 ps on port-15, the clean clone) | sign-off on port-14 and port-15 | f74f762, db546d5 |
| partition hold slack at FF | at least 0 | +1.0 ps | sign-off on port-14 | f74f762 |
| top setup slack at SS | at least 0 | +15.9 ps | sign-off on top-18 | f74f762 |
| top hold slack at FF | at least 0 | +4.5 ps | sign-off on top-18 | f74f762 |
| data slew, top | at most Liberty's 320 ps | 306.5 ps (320.7 ps on one pin of top-19, the clean clone) | sign-off on top-18 and top-19 | f74f762, db546d5 |
| flat slack at the partition ports, SS | at least 0 at every instance | setup +11.8 ps (east inputs of `u_port3`), hold +78.1 ps; every group met (-6.0 ps at the same group on port-15 and top-19) | `make flat-timing` on port-14 and top-18, and on port-15 and top-19 | db546d5 |
| flat slack at the partition ports, FF | at least 0 at every instance | setup +214.0 ps, hold +29.0 ps; every group met | `make flat-timing` on port-14 and top-18 | db546d5 |
| flat slack over the whole design, SS | | -3.7 ps at the top input `axi_rvalid` (no partition port; +16.4 ps in the top's sign-off) | `make flat-timing` on port-14 and top-18 | db546d5 |
| clock offset between the levels | | the top's facing registers from 0.7 ps late (`u_port0`, SS) to 24.9 ps early (`u_port2`, FF) | `make top-clock-report TOP_CLOCK_STAGE=final` on top-18 | f74f762 |
| static IR drop, partition | at most 1.0% | 0.70% (VDD), 0.80% (VSS) | sign-off on port-14 | f74f762 |
| static IR drop, top | at most 2.0% | 1.38% (VDD), 1.72% (VSS) | sign-off on top-18 | f74f762 |
| static IR drop, both levels added | at most 3% | 2.08% (VDD), 2.52% (VSS) | `make ir-split` on port-14 and top-18 | db546d5 |
| DRC, LVS and routing, partition | clean | pass (LVS traces metal, as ASAP7 has no deck) | sign-off on port-14 | f74f762 |
| DRC, LVS and routing, top | clean | pass | sign-off on top-18 | f74f762 |
| mutants caught, all modules (top's draw) | 26 of 30 | 29 | sign-off on top-18, and in CI | f74f762 |
| mutants caught, control logic (top's draw) | 14 of 20 | 17 | sign-off on top-18, and in CI | f74f762 |
| mutants caught, all modules (partition's draw) | 26 of 30 | 26 | sign-off on port-14 | f74f762 |
| mutants caught, control logic (partition's draw) | 14 of 20 | 20 | sign-off on port-14 | f74f762 |
| line and branch coverage, partition | 90% each | 100% and 100% | sign-off on port-14 | f74f762 |
| line and branch coverage, top | 90% each | 99.83% and 99.80% | sign-off on top-18 | f74f762 |
| scan shift, partition | every bit of every chain right | 8 chains, 6,363 flops, passes | `make scan-sim-port` on port-14 | db546d5 |
| scan shift, top | every bit of every chain right | 36 chains, 29,468 flops, passes | `make scan-sim-top` on top-18 with port-14 | db546d5 |
| scan inputs reach only SI pins | proof of the functional-mode exception | passes at both levels (8 and 36 ports) | `make scan-reach` on port-14 and top-18 | db546d5 |
| four-state simulation | no unknown control output after reset | passes (RTL and netlist forms) | `make xcheck` | 86ec315 |

## Status

Closed: the specification, interface manual, integration notes and review tables in `doc/`; both Murphi models (`make model`); the Python reference model; the RTL of both levels at full size with `CONTEXT_WAYS` = 2; the self-checking top-level bench with twelve runs, coverage and mutants in CI; the four-state simulation (`make xcheck`, in CI); the constraints by mode for both levels, with the partition's budgets set once more from the first flat run and reviewed (`doc/design_review.rst`); both flows to GDS and views; the scan shift simulation and the scan-input proof on the final netlists; a full `signoff run` with SIGNOFF PASS at both levels; `make handoff`, which writes the views for chip integration (27 files on runs port-14 and top-18, Liberty check within 1.7 ps); the integration notes with the release run's figures.

Open: `make signoff` does not repeat exactly, and a clean clone of the release's files missed by 2.5 ps (partition setup) and 0.7 ps (one pin's slew at the top), so the margins of the partition's routed repair and the top's slew repair need to grow with the spread between runs. `make flat-timing` fails on the top input `axi_rvalid` (-3.7 ps; its row in `signoff/pending` gives the cause). The east partitions' clock pins stand 20 ps after the west ones', which one delay chain cannot balance. The register port's reset rule fails with the core clock below the management clock's rate, outside the specified clocks (`make bench-slow-core`, `doc/verification.rst`). The mutants that survive are listed in `doc/verification.rst`.

RTL freeze: the RTL was frozen at e9b1f63. Three changes have since been made, each with its reason in the commit: f6d9388 registers the east-edge ready signals at the top's side and lets `out_ready` only select at the north port's registers (the first flat run), 082f1bd holds the second-level valid bits in a vector (the synthesis log), and ce7b91f gives the second-level compare stage its valid bits from a register loaded at the issue stage (the top's sign-off report of run top-17, where every failing path ran through the 256-way select). The first two were proved equivalent or checked by the bench as their commits say; the third moves no cycle, is checked every cycle by an RTL assertion in the bench (86ec315 fixed its condition for the four-state simulation), and passed the bench, coverage and the mutants.

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and the sign-off tool `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off. `make model` also needs Rumur (Debian package `rumur`) and a C compiler. Yosys has once stopped with a heap error during the top's synthesis and passed on the next try with the same inputs, so the Makefile runs a failed synthesis once more at either level.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the reference model's self-test; `signoff run --only lock,design,bench,coverage,mutants` on `pfu_top` and `--only lock,design,bench,coverage` on `pfu_port`; the four-state simulation in Icarus (`make xcheck`); the partition flow through detailed placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan check on the placed partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist. On clean clones with an empty HOME and a bare environment it took 9 minutes 22 s (b888ce6, while a partition run used 8 of the 15 cores) and 12 minutes 10 s (1cec087, beside a top sign-off on 6 cores); the top's synthesis now takes under 2 minutes.

`make signoff` rebuilds both levels from the committed files to GDS and views, runs the full `signoff run` on each, then the scan shift simulation at both levels, the four-state simulation, the SLVT share, the sum of the two levels' IR drops, flat timing across the hierarchy and the clock report. It runs outside CI. In the working checkout with an empty `build/` it gave runs port-14 and top-18 (the release's figures); in a clean clone of the same files beside it, it took 3 hours 24 minutes on 15 cores and gave runs port-15 and top-19, which did not sign off (above). The top's clock report target rebuilds the top from synthesis when an RTL file is newer than its netlist, even by its date alone. No row of `signoff/pending` starts with `tool:`, as no check of the command itself was found wrong.

Other targets (`make help` lists them): `make model` (Murphi models, outside CI), `make reference`, `make port-place`, `make port-gds`, `make port-views`, `make top-gds`, `make scan-sim-port`, `make scan-sim-top`, `make flat-timing`, `make slvt`, `make ir-split`, `make top-clock-report`, `make scan-reach`, `make handoff` (the views for chip integration in `build/handoff`, about 3 minutes), `make top-image` (the picture above, from the top's final database, in about 6 s) and `make bench-slow-core`, the register-port run outside the specified clocks, which fails.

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
