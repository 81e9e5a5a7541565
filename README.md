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
Integration notes, Pins). The RTL is frozen at commit `89b0e0b`; after it an
RTL change needs a reason from a report, a review or a failing test, named in
its commit. Two revisions are delivered: the first, and the change-order
revision, an ECO on the first that moves the spike pins to the east third of
the south edge and widens the stream budgets.

## Release history

A clone of main may not carry the tags, so each release is named by its
commit as well.

| Release | Tag | Commit | Figures rebuilt from | Verdicts, with the release bars |
|---|---|---|---|---|
| 1.0 | `v1.0` | `617a57b` | `b5c8b37` | `SIGNOFF PASS` for `snf_core`, `elmshorn_snf` and `elmshorn_snf_eco`; every own check passed |
| 1.1 | `v1.1` | the commit tagged `v1.1`, whose message starts "Release 1.1" | `abc4973` | `SIGNOFF PASS` for `snf_core`, `elmshorn_snf` and `elmshorn_snf_eco`; every own check and `make handoff-sdc` passed |

Each release stays buildable from its own commit: check it out and run the
rebuild below from an empty build folder.

## Release 1.1

Release 1.1 is a new full-layer revision of both levels, with the RTL of 1.0.
Its layouts carry spare cells for a later fix in metal, its hand-off
constraints need nothing from the sign-off command, the top's abstract lists
only its M9 straps as supply pins, and the bench catches the survivors and the
arbitration fault that 1.0 left open. Its figures come from one clean rebuild
of commit `abc4973`, which differs from the release commit only in
documents (the README, the run records, the top's power in the recorded
figures, the generated tables and the change-order figures of the
Integration notes, the specification's spare-cell paragraph) and in the
hand-off manifests. From a fresh clone, with
`build/` a link to an empty folder, `make signoff SIGNOFF_FLAGS=--release`
built both levels and both revisions to GDS and ran the sign-off command with
the release bars on each level:

| Level | Verdict | Run |
|---|---|---|
| partition `snf_core` | `SIGNOFF PASS`, 31 checks (frozen, antenna and levels N/A) | `signoff/snf_core.toml`, 38 minutes at `-j 10` |
| top `elmshorn_snf`, first revision | `SIGNOFF PASS`, 31 checks (frozen, antenna and faults N/A) | `signoff/elmshorn_snf.toml`, 57 minutes at `-j 7` |
| top, change-order revision | `SIGNOFF PASS`, 32 checks (antenna and faults N/A) | `signoff/elmshorn_snf_eco.toml`, 57 minutes at `-j 7`, beside the top |

Every own check passed on the same build: scan shift, flat timing of both
revisions, the change order's stream budgets, SLVT share, four-state reset,
and the floorplan of both revisions with the spare cells. The whole rebuild
took 100 minutes from an empty build folder. Excerpts of the three
reports and the record of the rebuild are in
`runs/2026-12-22-release-1.1-rebuild.rst`, and the spare cells' record, with
the before-and-after table against 1.0, in `runs/2026-12-22-spare-cells.rst`.

`make handoff` then collected each revision for the chip into
`build/handoff/elmshorn_snf` and `build/handoff/elmshorn_snf_eco`, with the
constraints of every mode and corner written out, and `make handoff-sdc`, run
by it, found the hand-off and the source constraints within 0.001 ps of
each other at every level, mode, corner and port. The manifests of both
folders are committed in `handoff/`, and `make handoff-compare` passed against
them.

To rebuild both revisions and the hand-off from a clean checkout:

    mkdir -p /var/cache/elmshorn-build && ln -s /var/cache/elmshorn-build build
    make signoff SIGNOFF_FLAGS=--release
    make handoff
    make handoff-compare

`make signoff` runs the partition's sign-off beside the own checks, then the
top and the change-order revision side by side, at fixed thread counts (about
15 cores and 25 GB). Release 1.0 is rebuilt the same way from its own commit.

## Targets and results

Every figure below comes from the release rebuild of commit `abc4973`
(`runs/2026-12-22-release-1.1-rebuild.rst`): the sign-off runs with the
release bars, the own checks run by `make signoff` on the same build, and
`make handoff` after it. `runs/signoff.csv` holds the recorded sign-off
figures, which the runs' record checks matched. Release 1.0's figures are in
its own record and in the spare cells' before-and-after table.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Clock at SS, partition | 1.176 ns | setup slack +73.3 ps (routed, extracted, 5% OCV) | sign-off slack, `snf_core` |
| Clock at SS, top | 1.176 ns | setup slack +155.9 ps (partitions by their views) | sign-off slack, `elmshorn_snf` |
| Clock, flat across the hierarchy | 1.176 ns, hold met | setup +62.5 ps at SS, hold +16.3 ps at FF (func); change-order revision +50.6 ps and +16.3 ps | `make flat-timing` and `make flat-timing-eco` |
| Hold at FF | met | partition +10.6 ps, top +16.8 ps | sign-off slack |
| Accumulate phase (`bench_step_cycles`) | at most 700 | 646 | sign-off bench, `+test=workload` |
| Timestep period (`period_cycles`) | none | 710 | same run |
| Cells, partition | plan 26,000 (ceiling 52,000) | 27,865 synthesized (LANES = 5), 35,356 placed, 459 of them spares | sign-off size and `make vt-share` |
| Cells, top's own logic | plan 14,000 (ceiling 28,000) | 10,614 synthesized, 14,772 placed, 294 of them spares | sign-off size and `make vt-share` |
| Spare cells | a few gates and up to four flops within reach of all logic | partition 27 clusters (459 cells, 1.3%), top 15 and 3 at the ports (294 cells, 2.0%); every logic cell within 32.1 um (partition) and 28.0 um (top) of each kind, at most 40; every spare flop within 26.3 um of a clock leaf net, at most 30 | `make floorplan-check` |
| SLVT share | at most 32% | 0% at both levels (RVT and LVT only) | `make vt-share` |
| Partition utilisation | 53% | 53.73% (cells, spares, taps and macros over the core) | `make floorplan-check` |
| Outline | six to one; die area at most 173,600 um2 (top) and 36,840 um2 (partition), locked goals | 1015.85 x 169.29 um, 6.001 to 1, 171,973 um2; partition 237.82 x 153.36 um, 36,471 um2 | `make floorplan-check`, sign-off goals |
| Channels between partitions | at most 10 um | 9.99 north, 5.94 south, 4.06 between | `make floorplan-check` |
| Port budgets | sensor and spike 470 ps, APB 4.5 ns | held by the SDCs, every port path with positive slack | sign-off sdc and slack |
| Hand-off constraints | time alone as the source constraints, within 1 ps | every level, mode, corner and port within 0.001 ps | `make handoff-sdc`, run by `make handoff` |
| Static IR drop, partition | 1.0% | 0.52% VDD, 0.54% VSS | sign-off ir, `snf_core` |
| Static IR drop, top | 2.0% | 1.59% VDD, 1.63% VSS (each partition at its run's 79.35 mW) | sign-off ir, `elmshorn_snf` |
| Power | none | partition 79.35 mW, whole block 331.0 mW, at TT on the workload (each memory counted with its Liberty power and the specification's figure; the specification's case is 154.5 mW) | sign-off power; Integration notes, Power and IR drop |
| Clock slew at TT | at most 60 ps | partition 39.3 ps, top 35.6 ps | sign-off clocks |
| DRC, LVS, routing | clean | clean at both levels (sampled DRC windows: 77 of 384 in the partition, 347 of 1,734 in the top) | sign-off drc, lvs, routing |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.4% and 99.1% | sign-off coverage |
| Mutants, draw of record | 26 of 30, 14 of 20 control | partition 30 of 30 and 20 of 20, top 29 of 30 and 20 of 20 (the survivor is proved unreachable) | sign-off mutants, own bench only |
| Mutants, draws of seeds 1 and 2 | the same bars | partition 28 and 29 of 30 (17 and 19 of 20), top 29 and 28 of 30 (19 and 17 of 20) | `runs/2026-12-22-open-tests.rst` |
| Planted faults | caught | `starved_queue_17`, `passed_over_below_19` and `passed_over_below_19_bank1` caught by the arbitration run | sign-off faults, `snf_core`; `make fault-bench` for the third |
| Gate-level simulation, equivalence | pass | pass at both levels and in both revisions | sign-off gatesim, equiv and rtl |
| Committed views | equal to the rebuilt ones | equal at all three levels; the top's supply pins are its M9 straps only | sign-off rebuilt |
| Scan shift through every chain | every chain shifts | 2 partition chains and 10 top chains, 0 wrong bits; the spare flops on none | `make scan-shift` |
| Four-state reset | no control output unknown | pass | `make fourstate` |
| Change order: spike pins in the east third | close to its west end | 683.23 to 690.24 um (the third starts at 677.23) | `make floorplan-check-eco` |
| Change order: instances added or moved | at most 2% | 45 added and 55 moved of 14,772 cells (100 against 291); frozen ports, clock tree, logic and outline unchanged, no spare moved | ECO stage, sign-off frozen and goals, `elmshorn_snf_eco` |
| Change order: budgets 590 ps (sensor) and 645 ps (spike) | met | setup slack +49.1 ps at SS, hold +16.8 ps at FF; the SDC holds 590 and 645 ps | sign-off slack, `make flat-timing-eco`, `make eco-budgets` |
| Change order: proof against the unchanged RTL | equivalent | equivalent | `make equiv-eco-elmshorn_snf` and sign-off equiv |

## What is closed and what is open

Closed: the specification and interface, the review table with the findings
on the signed-off design and on release 1.0, the reference model and its
generated cases, the two Murphi models (`make model`) and the proofs of the
unreachable mutants (`make proofs`), the full RTL of both levels (frozen),
the self-checking testbench (twelve runs in sign-off, with the arbitration
run bounding the step time for every starved queue and timing pairs of
single-queue and two-queue floods at every bank), the constraints of both
modes, the flow of both levels to GDS with their views and spare cells, scan
flop swap and stitching, the change-order ECO as a stage on the top's
database with its own constraints, proof and sign-off configuration, the
project's own checks (floorplan with the spare cells, scan shift, flat
timing, SLVT share, four-state reset, the change order's stream budgets, the
hand-off constraints), the hand-off of both revisions with constraints that
need no sign-off helper and their manifests, the committed views, CI, and one
clean `make signoff` with the release bars at every level.

Open and known weaknesses:

- The sign-off command does not hold the change-order revision's functional
  SDC to its 590 and 645 ps stream budgets: with those entries in the
  functional mode, it still passed the first revision's 470 ps SDC (tried
  again for this release). `make eco-budgets` reads the revision's budgets
  back from its SDC and stands in, and `signoff/pending` lists the gap as a
  tool row of the project's own (`eco_port_budgets`).
- Two survivors of the review's mutant draws are argued in the testbench
  notes (Limits) but not proved: partition draw 1, #109, and top draw 2, #30.
  The draw of record leaves one survivor at the top, proved unreachable.
- The bench's twelve runs take about 35 s together, at the sign-off command's
  guide for gate-level and mutant runs.
- The partition's hold slack at FF is +10.6 ps (+16.8 ps in release
  1.0), on the path from `scan_in[0]`, met but with less in hand.
- DRC runs on the windows that the sign-off command samples, not the whole
  die: 77 of 384 windows in the partition and 347 of 1,734 in the top for
  each sample. Release 1.0 ran two more samples at each level with no
  violation (`runs/2026-12-21-review-draws.rst`); release 1.1 ran the default
  sample only.
- Power and IR drop count each memory with its Liberty power and the
  specification's figure together, because the sign-off checks add the two,
  so a register file counts 5.5 mW against the specification's 0.8 mW. The
  block is analysed at 331.0 mW against 154.5 mW in the specification's
  case, and the drops are a bound above that case. The Integration notes split
  each level's power. Paths through the memories rest on their typical-only
  models, so those figures are estimates.
- The scan ports carry 200 ps budgets until the chip's test plan gives
  theirs. The longest chain holds 2,983 flops, so a pattern takes 2,984 shift
  cycles (29.8 us at 100 MHz); the chains stay as they are for this release.
- The hand-off constraints differ by corner, since the register nearest the
  mean clock arrival does, so the chip must time each corner with its own
  file; they keep the source's one Tcl condition on `scan_en`. The
  partition's abstract, which only the top's flow reads, still lists the cut
  ends of its rails as supply pin shapes.
- The spare flops reach a clock leaf net within 30 um, not beside a leaf
  buffer; the gate clusters at the top's stream ports hold no flops.
- Code that repeats: the checks at the end of the place, clock-tree, route
  and ECO stages, the walk over free pin tracks in the ECO and the
  floorplans, the timing set-up of `make eco-budgets` and `make flat-timing`,
  the argument handling of the hand-off and manifest scripts, and the
  settings reader of the hand-off constraints' check and the floorplan check.
  They ran in the release rebuild as they are.

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's self-test, the sign-off command's function checks of the
top (lock, design, bench, coverage, mutants), the partition through global and
detailed placement with its proof against the RTL, early sign-off of both
levels, the top through placement, and `scripts/check_floorplan.py`. It takes
about 20 to 25 minutes.

Other targets: `make help` lists them. `make model` runs the Murphi models
(needs the Debian package rumur), and `make proofs` the proofs of the RTL
(needs SymbiYosys). `make final-elmshorn_snf views-elmshorn_snf` builds the
first revision's GDS and views, and `make eco-final-elmshorn_snf
eco-views-elmshorn_snf` the change-order revision's from it. `make signoff`
rebuilds every level and the ECO to GDS and runs the sign-off command on the
partition, the top and the change-order revision, and the project's own
checks; `make handoff`, which runs `make handoff-sdc`, and `make handoff-compare` follow it (see Release 1.1).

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
| `formal/` | the Murphi models and the proofs of the RTL |
| `constraints/` | SDC by block and mode, and the change order's SDC of the top |
| `flow/`, `scripts/` | the layout flow and the project's own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `tests/faults/` | the project's planted faults, which sign-off must catch |
| `doc/` | specification, interface, design review, integration notes, pins |
| `views/` | the LEF and Liberty views of the partition and of both revisions of the top |
| `handoff/` | the manifests of the release's hand-off folders |
| `runs/` | the run table and a record of each run that decided something |
