# ELMSHORN-SNF

ELMSHORN-SNF is the sparse spiking neuron fabric of an always-on sensor-fusion
processor: 1,024 neurons and 40,960 synapses in four identical hardened neuron
cores (`snf_core`) and a top (`elmshorn_snf`) that builds each timestep's event
list from a 32-bit AXI4-Stream sensor input, broadcasts it to the cores,
collects their spikes and sends them out on a 16-bit AXI4-Stream port. APB
configures it and loads the synapses. It is implemented in ASAP7 for 850 MHz at
the slow corner (SS, 0.63 V, 100 C), with five lanes a core (set by the trial
synthesis), 42 SRAMs of 256x128 and 16 register files of 32x46.

![Placed top: four partitions and the hub with the two event-list SRAMs](doc/images/elmshorn_snf_placed.png)

The design is specified in `doc/` (Specification, Interface, Design review,
Integration notes). It is **not signed off**: the partition and the top have
been placed at every target below, the partition has been routed, and no whole
sign-off run has passed yet.

## Targets and results

Figures are from commit `6e3e9ca` unless the row says otherwise, from the CI
run of that commit on a clean clone (`make ci`) and the runs in `runs/`.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Core clock at SS, placed, partition | 1.176 ns, WNS >= -59 ps | WNS 0, worst slack +22.4 ps | `make place-snf_core` |
| Core clock at SS, placed, top | 1.176 ns, WNS >= -59 ps | WNS 0, worst slack +61.0 ps | `make place-elmshorn_snf` |
| Window bus and credits across the top | one cycle each | worst +255 ps (window bus to core 3), +288 ps (credits) | placed top, `runs/` |
| Hold at FF | met | partition routed: +14.8 ps; top: not routed yet | `make route-snf_core` |
| Accumulate phase (`bench_step_cycles`) | at most 700 | 646 | sign-off bench run, `+test=workload` |
| Timestep period (`period_cycles`) | none | 710 | same run |
| Cells, partition | plan 26,000 (ceiling 52,000) | 27,865 (LANES = 5) | synthesis, `runs/2026-12-21-lanes-trial.rst` |
| Cells, top's own logic | plan 14,000 (ceiling 28,000) | 10,865 | synthesis of the top |
| SLVT share | at most 32% | 0% at both levels (RVT and LVT only) | placed summaries |
| Partition utilisation | 53% | 53.51% | `scripts/check_floorplan.py` |
| Outline | six to one | 1015.74 x 169.29 um, 6.000 to 1 | `scripts/check_floorplan.py` |
| Channels between partitions | at most 10 um | 9.99 north, 5.94 south, 4.05 between | `scripts/check_floorplan.py` |
| Port budgets | sensor and spike 470 ps, APB 4.5 ns | constraints pass the early sign-off check; placed slack positive on every port | `signoff run --early` |
| Coverage | 90% of lines and branches | 99.1% lines, 98.9% branches | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | sign-off mutant check |
| Equivalence, placed partition | proved | proved | `make eqcheck-snf_core` |
| Static IR drop | 1.0% partition, 2.0% top | not run yet | |
| DRC, LVS, antenna | clean | not run yet at five lanes | |
| Change order (east spike pins, 590/645 ps) | signed off | not started | |

## What is closed and what is open

Closed: the specification and interface, the review table, the reference model
and its generated cases, the two Murphi models (`make model`), the full RTL of
both levels, the self-checking testbench (twelve runs), the constraints of both
modes, the flow of both levels through placement with the partition's placed
timing view, scan flop swap and stitching, the partition's clock tree and
routing, the floorplan check and CI.

Open: the top's clock tree, routing and GDS; whole sign-off runs of both levels
(gate simulation, timing with extracted parasitics at every corner, IR drop,
DRC and LVS); flat timing across the hierarchy and the scan shift simulation;
RTL freeze; the change-order ECO. The pending list is `signoff/pending`.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's self-test, the sign-off command's function checks of the
top (lock, design, bench, coverage, mutants), the partition through global and
detailed placement with its proof against the RTL, early sign-off of both
levels, the top through placement, and `scripts/check_floorplan.py`. It takes
about 20 minutes.

Other targets: `make help` lists them. `make model` runs the Murphi models
(needs the Debian package rumur). `make signoff` rebuilds every level to GDS and
runs the whole sign-off.

Required tools: the installed sign-off command `signoff`, which is the
project's sign-off; the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`; OpenROAD, Yosys, Verilator and KLayout; the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds every result
and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchroniser wrappers), `core/`, `top/` |
| `tb/` | the testbench and simulation models of the macros |
| `model/` | the Python reference model |
| `tests/cases/` | the bench's cases and their generator |
| `formal/` | the Murphi models |
| `constraints/` | SDC by block and mode |
| `flow/`, `scripts/` | the layout flow and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
