# ELMSHORN-SNF

ELMSHORN-SNF is the sparse spiking neuron fabric of an always-on sensor-fusion
processor: 1,024 neurons and 40,960 synapses in four identical hardened neuron
cores (`snf_core`) and a top (`elmshorn_snf`) that builds each timestep's event
list from a 32-bit AXI4-Stream sensor input, broadcasts it to the cores,
collects their spikes and sends them out on a 16-bit AXI4-Stream port. APB
configures it and loads the synapses. It is implemented in ASAP7 for 850 MHz at
the slow corner (SS, 0.63 V, 100 C), with five lanes a core (set by the trial
synthesis), 42 SRAMs of 256x128 and 16 register files of 32x46.

![Routed top: four partitions and the hub with the two event-list SRAMs](doc/images/elmshorn_snf.png)

The design is specified in `doc/` (Specification, Interface, Design review,
Integration notes). It is **not signed off**. Both levels have been routed to
GDS. The partition's whole sign-off run failed three checks, which were then
fixed and passed again with `--only` (the run record's row is still missing),
and the top has passed seven of its checks. No whole run has passed yet.

## Targets and results

Figures are from commit `e2cbecc` and the runs named in the last column; each
run's record is in `runs/`.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Clock at SS, partition | 1.176 ns | setup slack +48.6 ps (routed, extracted, 5% OCV) | sign-off slack check, `runs/2026-12-21-snf_core-first-pass.rst` |
| Clock at SS, top | 1.176 ns | setup slack +152.2 ps (routed, partitions by their views) | sign-off slack check, `runs/2026-12-21-top-first-pass.rst` |
| Clock, flat across the hierarchy | 1.176 ns, hold met | setup +66.2 ps at SS, hold +16.1 ps at FF (func) | `make flat-timing` on the final results of 10:00 |
| Hold at FF | met | partition +16.8 ps, top +17.3 ps | sign-off slack check |
| Placed timing at SS (first-pass goal) | WNS >= -59 ps | WNS 0 at both levels (worst +22.4 and +61.0 ps) | CI run of commit `6e3e9ca` |
| Accumulate phase (`bench_step_cycles`) | at most 700 | 646 | sign-off bench check, `+test=workload` |
| Timestep period (`period_cycles`) | none | 710 | same run |
| Cells, partition | plan 26,000 (ceiling 52,000) | 27,865 (LANES = 5) | sign-off size check, `runs/2026-12-21-lanes-trial.rst` |
| Cells, top's own logic | plan 14,000 (ceiling 28,000) | 10,865 | synthesis of the top |
| SLVT share | at most 32% | 0% at both levels (RVT and LVT only) | `make vt-share` |
| Partition utilisation | 53% | 53.51% placed, 54.6% routed | `scripts/check_floorplan.py`, sign-off placement check |
| Outline | six to one | 1015.74 x 169.29 um, 6.000 to 1 | `scripts/check_floorplan.py` |
| Channels between partitions | at most 10 um | 9.99 north, 5.94 south, about 4.05 between | `scripts/check_floorplan.py` |
| Port budgets | sensor and spike 470 ps, APB 4.5 ns | SDCs pass the sign-off sdc check; every port path has positive slack | sign-off sdc and slack checks |
| Static IR drop, partition | 1.0% | 0.54% (after the strap and pin fix; 2.6% in the first run) | sign-off ir check |
| Static IR drop, top | 2.0% | not run yet | |
| Clock slew at TT | at most 60 ps | partition 39.0 ps, top 33.2 ps | sign-off clocks check |
| DRC, LVS, routing | clean | partition clean; top routing clean, its DRC and LVS not run yet | sign-off drc, lvs, routing checks |
| Coverage | 90% of lines and branches | 99.1% lines, 98.9% branches | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 control | 28 of 30, 20 of 20 | sign-off mutant check |
| Gate-level simulation, equivalence | pass | partition: gatesim, equiv and rtl pass; top: not run yet | sign-off checks |
| Scan shift through every chain | every chain shifts | 2 partition chains and 10 top chains, 0 wrong bits | `make scan-shift` |
| Four-state reset | no control output unknown | pass | `make fourstate` |
| Change order (east spike pins, 590/645 ps) | signed off | not started | |

## What is closed and what is open

Closed: the specification and interface, the review table, the reference model
and its generated cases, the two Murphi models (`make model`), the full RTL of
both levels, the self-checking testbench (twelve runs), the constraints of both
modes, the flow of both levels to GDS with the partition's views, scan flop
swap and stitching, the project's own checks (floorplan, scan shift, flat
timing, SLVT share, four-state reset) and CI.

Open: a whole sign-off run of the partition that passes with its record row
(`runs/signoff.csv`), a whole sign-off run of the top (gate simulation,
equivalence, crossings, power, IR drop, DRC and LVS of the top have not run),
RTL freeze, and the change-order ECO. `signoff/pending` lists the open items
that the sign-off command reports.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's self-test, the sign-off command's function checks of the
top (lock, design, bench, coverage, mutants), the partition through global and
detailed placement with its proof against the RTL, early sign-off of both
levels, the top through placement, and `scripts/check_floorplan.py`. It takes
about 20 to 25 minutes.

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
