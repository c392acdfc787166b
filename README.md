# Jindabyne-PFU

Jindabyne-PFU is the PASID redirect and filtering unit for the four PCIe Gen5 x16 root ports of a server processor, which carries two of these blocks. Each request header is looked up by its function number and PASID. It is then sent upstream with its PASID replaced by a domain, redirected to a peer root port, or sent to the error path. The design is built in ASAP7 at 1.0 GHz as two levels: the partition `pfu_port`, hardened once and placed four times, and the top `pfu_top`, which holds the shared second-level cache, the table walker, the invalidation path and the register port.

![pfu_top, run top-13](runs/pfu_top_layout.png)

The top of run top-13 as `make top-image` draws it: the four partitions as their abstracts with their signal pins, the six macros of the centre column (orange) and the top's own cells (blue) in the column and along the south band.

The design is not signed off. Both levels have been through a second full pass, after the one rebudget of the partition's ports from the first flat run (`doc/integration.rst`, `runs/flat_timing.rst`). The partition's run (port-11) ends `SIGNOFF OPEN`: 25 of sign-off's checks pass, and three miss (setup by 2.5 ps at four endpoints, static drop 1.42% against 1.0%, utilization 52.42% against 52%). The top's run (top-13) ends `SIGNOFF OPEN` with 26 checks passing, among them those that failed in its first pass (port buffers, wells, drop), and misses setup by 30.5 ps at SS, hold by 2.4 ps at two inputs and clock slew by 1.4 ps. The two levels' drops add to 3.005% on VDD against 3%. Flat timing across both levels meets every budget at FF and 70 of 72 at SS; the two misses are east-edge inputs of the outer partitions. Every miss stands in `signoff/pending` with its figure and cause.

## Targets and results

Slack is at SS (0.63 V, 100 C) for setup and at FF for hold, with 5% derates, 10% on the typical-only SRAM views and 30 ps of setup uncertainty, so every timing figure is an estimate. Sign-off's figures come from `signoff run` on the named run's GDS and are recorded in `runs/signoff.csv`. Runs are described in [runs/index.rst](runs/index.rst). The commit is the one whose scripts and RTL built the run or ran the check: run port-11 was built from 15c535f (partition RTL of f6d9388) and run top-13 from b888ce6 (RTL of 082f1bd).

| target | specification | result | run | commit |
|---|---|---|---|---|
| headers per 1,000 cycles, four ports | at least 3,990 (one a cycle a port) | 4,000 | bench `test=workload`, sign-off on port-11 and top-13 | b888ce6 |
| hit latency, south to north | at most 8 cycles | 6 cycles | bench `test=workload`, sign-off on port-11 and top-13 | b888ce6 |
| SRAM macros | 42 at four ways, 34 at `CONTEXT_WAYS` = 2 | 34 (7 in each partition, 6 in the top) | final netlists of port-11 and top-13 | b888ce6 |
| partition cells | about 24,000 | 28,380 logic cells after synthesis, 34,277 placed | sign-off on port-11 | 15c535f |
| top's own cells | about 15,000 | 26,368 cells after synthesis, 31,424 placed | sign-off on top-13 | b888ce6 |
| cells over the chip (top and four partitions) | about 111,000 placed | 168,532 placed | `make slvt` on port-11 and top-13 | b888ce6 |
| SLVT share | at most 25% | 0% (LVT and RVT only) | `make slvt` on port-11 and top-13 | b888ce6 |
| partition utilization | 52% | 52.42% | sign-off on port-11 | 15c535f |
| partition outline | at most 14,700 um2 | 76.788 x 190.89 um, 14,658 um2 | sign-off on port-11 | 15c535f |
| top outline | at most 90,000 um2 | 412.032 x 217.92 um, 89,790 um2 | sign-off on top-13 | b888ce6 |
| partition setup slack at SS | at least 0 | -2.5 ps (4 endpoints) | sign-off on port-11 | 15c535f |
| partition hold slack at FF | at least 0 | +0.4 ps | sign-off on port-11 | 15c535f |
| top setup slack at SS | at least 0 | -30.5 ps (193 endpoints) | sign-off on top-13 | b888ce6 |
| top hold slack at FF | at least 0 | -2.4 ps (2 endpoints) | sign-off on top-13 | b888ce6 |
| flat slack at the partition ports, SS | at least 0 at every instance | setup -87.7 ps (east inputs of `u_port3`; `u_port0` -13.6 ps, every other group met), hold +14.9 ps | `make flat-timing` on port-11 and top-13 (`runs/flat_timing.rst`) | b888ce6 |
| flat slack at the partition ports, FF | at least 0 at every instance | setup +193.0 ps, hold +1.0 ps | `make flat-timing` on port-11 and top-13 | b888ce6 |
| clock offset between the levels | | top's facing registers 12.3 ps early to 1.6 ps late | `make top-clock-report` on top-13 | b888ce6 |
| static IR drop, partition | at most 1.0% | 1.42% (VDD), 0.69% (VSS); 0.70% with the grid of the present scripts on the same database | sign-off on port-11 | 15c535f |
| static IR drop, top | at most 2.0% | 1.59% (VDD), 1.93% (VSS) | sign-off on top-13 | b888ce6 |
| static IR drop, both levels added | at most 3% | 3.005% (VDD), 2.618% (VSS); 2.29% on VDD with the partition grid of the present scripts, shown on port-11's database only | `make ir-split` on port-11 and top-13 | b888ce6 |
| DRC, LVS and routing, partition | clean | pass (LVS traces metal, as ASAP7 has no deck) | sign-off on port-11 | 15c535f |
| DRC, LVS and routing, top | clean | pass | sign-off on top-13 | b888ce6 |
| mutants caught, all modules (top's draw) | 26 of 30 | 29 | sign-off on top-13, and in CI | b888ce6 |
| mutants caught, control logic (top's draw) | 14 of 20 | 17 | sign-off on top-13, and in CI | b888ce6 |
| mutants caught, all modules (partition's draw) | 26 of 30 | 26 | sign-off on port-11 | 15c535f |
| mutants caught, control logic (partition's draw) | 14 of 20 | 20 | sign-off on port-11 | 15c535f |
| line and branch coverage, partition | 90% each | 100% and 100% | sign-off on port-11 | 15c535f |
| line and branch coverage, top | 90% each | 99.83% and 99.80% | sign-off on top-13 | b888ce6 |
| scan shift, partition | every bit of every chain right | 8 chains, 6,363 flops, 2,053 bits compared, passes | `make scan-sim-port` on port-11 | b888ce6 |
| scan shift, top | every bit of every chain right | 36 chains, 29,456 flops, 26,776 bits compared, passes | `make scan-sim-top` on top-13 with port-11 | b888ce6 |
| scan inputs reach only SI pins | proof of the functional-mode exception | passes at both levels (8 and 36 ports) | `make scan-reach` on port-11 and top-13 | b888ce6 |

## Status

Closed: the specification, interface manual, integration notes and review tables in `doc/`; both Murphi models (`make model`); the Python reference model; the RTL of both levels at full size with `CONTEXT_WAYS` = 2; the self-checking top-level bench with twelve runs, coverage and mutants in CI; the four-state simulation (`make xcheck`, in CI); the constraints by mode for both levels, with the partition's budgets set once more from the first flat run and reviewed (`doc/design_review.rst`); both flows to GDS and views; the scan shift simulation and the scan-input proof on the final netlists; a full `signoff run` at both levels; `make handoff`, which writes the views for chip integration.

Open, each with its row in `signoff/pending`: the partition's setup (2.5 ps at four `out_hdr` registers), its drop (1.42%, fixed in the scripts and shown on run port-11's database, but in no finished run) and its utilization (52.42%); the top's setup (-30.5 ps, worst on the column's long wires to the outer partitions' east edge), two hold endpoints (-2.4 ps) and one clock leaf's slew (61.4 ps at TT against 60 ps); levels, until the partition passes. Flat timing misses at two east-edge input groups, where `u_port3` carries up to nine hold buffers behind a pin, because one slow leaf of its clock tree left the registers behind those pins 69 ps after the mean arrival at FF. A repair stage on the routed top stopped three times with a segmentation fault in OpenROAD's resizer (`runs/pfu_top_closure.rst`). The register port's reset rule fails with the core clock below the management clock's rate, outside the specified clocks (`make bench-slow-core`, `doc/verification.rst`). The mutants that survive are listed in `doc/verification.rst`.

RTL freeze: the RTL was frozen at e9b1f63. Two changes have since been made, each with its reason in the commit: f6d9388 registers the east-edge ready signals at the top's side and lets `out_ready` only select at the north port's registers (the first flat run), and 082f1bd holds the second-level valid bits in a vector (the synthesis log). Both were proved equivalent or checked by the bench as their commits say.

## Tools

The project needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 and the sign-off tool `signoff`, which is the project's sign-off: only its SIGNOFF PASS signs a level off. `make model` also needs Rumur (Debian package `rumur`) and a C compiler. Yosys has once stopped with a heap error during the top's synthesis and passed on the next try with the same inputs, so the Makefile runs a failed synthesis once more at either level.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the reference model's self-test; `signoff run --only lock,design,bench,coverage,mutants` on `pfu_top` and `--only lock,design,bench,coverage` on `pfu_port`; the four-state simulation in Icarus (`make xcheck`); the partition flow through detailed placement, which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply; the floorplan and scan check on the placed partition; and `signoff run --early` on the placed partition and on the top's synthesized netlist. On clean clones with an empty HOME and a bare environment it took 9 minutes 22 s (b888ce6, while a partition run used 8 of the 15 cores) and 12 minutes 10 s (1cec087, beside a top sign-off on 6 cores); the top's synthesis now takes under 2 minutes.

`make signoff` rebuilds both levels from the committed files to GDS and views, runs the full `signoff run` on each, then the scan shift simulation at both levels, the four-state simulation, the SLVT share, the sum of the two levels' IR drops, flat timing across the hierarchy and the clock report. It runs outside CI and takes about four hours on 15 cores; it also runs `make scan-reach`. It has not yet been run end to end from a clean checkout: its parts were run one by one for runs port-11 and top-13, so release 1.0 is not yet named. What sign-off does not pass stands in `signoff/pending` with its figure and reason; no row there starts with `tool:`, as no check of the command itself was found wrong.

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
