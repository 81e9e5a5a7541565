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
Integration notes). The RTL is frozen at commit `89b0e0b`; after it an RTL
change needs a reason from a report, a review or a failing test, named in its
commit. The first revision is signed off: the partition's whole sign-off run
gave `SIGNOFF PASS` on commit `5c0781e` and the top's on commit `13cb8a0`, and
every one of the project's own checks passes on that layout.
The change-order revision is signed off as well: its whole sign-off run gave
`SIGNOFF PASS` on the ECO of commit `13cb8a0`.

## Targets and results

Figures are from the runs named in the last column, at the commits given
there; each run's record is in `runs/`, and `runs/signoff.csv` holds the
recorded sign-off figures.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Clock at SS, partition | 1.176 ns | setup slack +48.6 ps (routed, extracted, 5% OCV) | whole sign-off run, commit `5c0781e` |
| Clock at SS, top | 1.176 ns | setup slack +143.8 ps (partitions by their views) | whole sign-off run, commit `13cb8a0` |
| Clock, flat across the hierarchy | 1.176 ns, hold met | setup +40.0 ps at SS, hold +16.0 ps at FF (func), in both revisions | `make flat-timing` and `make flat-timing-eco` with `CHECK_STAGE=final`, layout of commit `13cb8a0` |
| Hold at FF | met | partition +16.8 ps, top +16.8 ps | whole sign-off runs |
| Accumulate phase (`bench_step_cycles`) | at most 700 | 646 | sign-off bench check, `+test=workload` |
| Timestep period (`period_cycles`) | none | 710 | same run |
| Cells, partition | plan 26,000 (ceiling 52,000) | 27,868 (LANES = 5) | sign-off size check |
| Cells, top's own logic | plan 14,000 (ceiling 28,000) | 10,779 synthesized, 14,565 routed | sign-off size check, `make vt-share` |
| SLVT share | at most 32% | 0% at both levels (RVT and LVT only) | `make vt-share` |
| Partition utilisation | 53% | 53.53% (cells, taps and macros over the core) | `make floorplan-check` |
| Outline | six to one; die area at most 173,600 um2 (top) and 36,840 um2 (partition), locked goals | 1015.85 x 169.29 um, 6.001 to 1, 171,973 um2; partition 237.82 x 153.36 um, 36,471 um2 | `make floorplan-check`; die area from the whole sign-off run of the top, commit `13cb8a0` |
| Channels between partitions | at most 10 um | 9.99 north, 5.94 south, 4.06 between | `make floorplan-check` |
| Port budgets | sensor and spike 470 ps, APB 4.5 ns | held by the SDCs, every port path with positive slack | sign-off sdc and slack checks |
| Static IR drop, partition | 1.0% | 0.54% | whole sign-off run, commit `5c0781e` |
| Static IR drop, top | 2.0% | 1.59% VDD, 1.63% VSS (each partition at its run's 79.4 mW) | whole sign-off run, commit `13cb8a0` |
| Power | none | partition 79.4 mW, whole block 331.3 mW, at TT on the workload | sign-off power checks |
| Clock slew at TT | at most 60 ps | partition 39.0 ps, top 32.9 ps | sign-off clocks checks |
| DRC, LVS, routing | clean | clean at both levels (the command's sampled DRC windows: 77 of 384 in the partition, 347 of 1,734 in the top) | sign-off drc, lvs, routing checks |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.1% and 98.9% | sign-off coverage checks |
| Mutants | 26 of 30, 14 of 20 control | partition 30 of 30 and 20 of 20 (commit `ab938bc`), top 29 of 30 and 20 of 20 | sign-off mutant checks |
| Gate-level simulation, equivalence | pass | pass at both levels | sign-off gatesim, equiv and rtl checks |
| Scan shift through every chain | every chain shifts | 2 partition chains and 10 top chains, 0 wrong bits | `make scan-shift CHECK_STAGE=final` |
| Four-state reset | no control output unknown | pass | `make fourstate` |
| Change order: spike pins in the east third | close to its west end | 683.23 to 690.24 um (the third starts at 677.23) | `make floorplan-check-eco` |
| Change order: instances added or moved | at most 2% | 32 added and 53 moved of 14,561 logic cells (85 against 291); no clock cell changed | ECO stage, sign-off frozen check and goal |
| Change order: budgets 590 ps (sensor) and 645 ps (spike) | met | setup slack +34.4 ps at SS, hold +16.8 ps at FF; +40.0 ps and +16.0 ps flat | ECO whole sign-off run and `make flat-timing-eco`, commit `13cb8a0` |
| Change order: proof against the unchanged RTL | equivalent | equivalent | `make equiv-eco-elmshorn_snf` and the sign-off equiv check |

## What is closed and what is open

Closed: the specification and interface, the review table, the reference model
and its generated cases, the two Murphi models (`make model`) and the lane
proofs (`make proofs`), the full RTL of both levels (frozen), the
self-checking testbench (twelve runs in sign-off), the constraints of both
modes, the flow of both levels to GDS with their hand-off views, scan flop swap
and stitching, the change-order ECO as a stage on the top's database with its
own constraints, proof and sign-off configuration, the project's own checks
(floorplan, scan shift, flat timing, SLVT share, four-state reset) and CI. The
partition has passed a whole sign-off run (`SIGNOFF PASS`, commit `5c0781e`).
The top has passed a whole sign-off run (`SIGNOFF PASS`, commit `13cb8a0`),
with the partition's run as its levels check, and so has the change-order
revision (`SIGNOFF PASS`, 30 checks with frozen and its goal, ECO of commit
`13cb8a0`).

Open and known weaknesses:

- The sign-off command holds the change-order revision's functional SDC only
  to the locked 470 ps stream budgets, since an entry can only tighten a locked
  one of the same name. It holds 590 and 645 ps in the shift mode. The
  revision's functional SDC sets 590 and 645 ps, and its slack is timed with
  them.
- One mutant of the top's draw survives (a lane's `words_left` stuck at 1 in
  its merge condition). No input reaches it, which `make proofs` shows on the
  RTL.
- The arbitration run catches a starved queue among queues 0 to 15 of a bank;
  a fault that starves only queues 16 to 18 would pass it. The documents do
  not state how queues are numbered.
- DRC runs on the windows that the sign-off command samples, not the whole
  die. SRAM power comes from the specification's 3.0 and 0.8 mW, and paths
  through the SRAMs rest on their typical-only models, so those figures are
  estimates.
- The scan ports carry 200 ps budgets until the chip's test plan gives
  theirs.
- Code that repeats: the checks at the end of the place, clock-tree, route
  and ECO stages, and the walk over free pin tracks in the ECO and the
  floorplans. The scripts of the signed-off revision stay as they are, so that
  make rebuilds its database, and the repetition stays with them.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's self-test, the sign-off command's function checks of the
top (lock, design, bench, coverage, mutants), the partition through global and
detailed placement with its proof against the RTL, early sign-off of both
levels, the top through placement, and `scripts/check_floorplan.py`. It takes
about 20 to 25 minutes.

Other targets: `make help` lists them. `make model` runs the Murphi models
(needs the Debian package rumur), and `make proofs` the lane proofs (needs
SymbiYosys). `make final-elmshorn_snf views-elmshorn_snf` builds the first
revision's GDS and hand-off views, and `make eco-final-elmshorn_snf
eco-views-elmshorn_snf` the change-order revision's from it. `make signoff`
rebuilds every level and the ECO to GDS from a clean checkout and runs the
sign-off command on the partition, the top and the ECO
(`signoff/elmshorn_snf_eco.toml`), then the project's own checks. It takes
about three hours and has not been run as one command; the figures above come
from the same sign-off runs made level by level from clean clones.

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
| `formal/` | the Murphi models and the lane proofs |
| `constraints/` | SDC by block and mode, and the change order's SDC of the top |
| `flow/`, `scripts/` | the layout flow and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and a record of each run that decided something |
