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
its commit. The top is delivered in four revisions: the first; the
change-order revision, an ECO on the first that moves the spike pins to the
east third of the south edge and widens the stream budgets; and each of them
again with release 1.2's fix, `STATUS.DROPPED`, made in the metal layers
alone on its release 1.1 database.

## Release history

A clone of main may not carry the tags, so each release is named by its
commit as well.

| Release | Tag | Commit | Figures rebuilt from | Verdicts, with the release bars |
|---|---|---|---|---|
| 1.0 | `v1.0` | `617a57b` | `b5c8b37` | `SIGNOFF PASS` for `snf_core`, `elmshorn_snf` and `elmshorn_snf_eco`; every own check passed |
| 1.1 | `v1.1` | `ce07018` | `abc4973` | `SIGNOFF PASS` for `snf_core`, `elmshorn_snf` and `elmshorn_snf_eco`; every own check and `make handoff-sdc` passed |
| 1.2 | `v1.2` | the commit tagged `v1.2`, whose message starts "Release 1.2" | `5640079` | `SIGNOFF PASS` for `snf_core`, `elmshorn_snf`, `elmshorn_snf_eco`, `elmshorn_snf_fix` and `elmshorn_snf_eco_fix`; every own check, `make handoff-sdc` and `make handoff-compare` passed |

Each release stays buildable from its own commit: check it out and run the
rebuild below from an empty build folder. Release 1.2 leaves the sources of
1.1 as they are, so its commit rebuilds the 1.1 databases byte for byte.

## Release 1.2

Release 1.2 adds bit 5 of `STATUS`, `DROPPED`, which reads 1 exactly while
one of the three drop counters is nonzero, so that firmware learns from one
read a timestep whether sensor events were lost. The base layers of release
1.1 are taken as taped out, so the bit is made in the metal layers alone,
from the spare cells that 1.1 put in, in both revisions of the top:
`elmshorn_snf_fix` (the first revision with the fix) and
`elmshorn_snf_eco_fix` (the change-order revision with it). The partitions
are those of 1.1.

The change to the sources is a set of patches in `eco/` (RTL, reference
model, cases, bench, and the Interface and Specification text of the bit),
which `make fix-source` applies to a copy in `build/fix_source`; `rtl/`,
`tb/`, `model/` and `tests/` stay those of 1.1. The patch in the layout is
the scripted stage `flow/elmshorn_snf/fix.tcl`, run by `make
fix-elmshorn_snf` and `make eco-fix-elmshorn_snf` on each revision's routed
1.1 database once that database's GDS and the partition's equal the 1.1
hand-off manifests. It picks the spares nearest the nets they mend by query,
hangs the flag's flop on a leaf of the ungated core clock, splices it into
scan chain 8, routes only the changed nets while every other net's wiring
is held, and writes the GDS, with every cell of the base in its place and no
other net's wiring changed. The run record
`runs/2026-12-22-dropped-fix.rst` gives the patch gate by gate.

![The fix's region: the spares it used and their new wires](doc/images/fix_region.png)

Every figure of release 1.2 comes from one clean `make signoff
SIGNOFF_FLAGS=--release` on commit `5640079`, from an empty build folder
(`runs/2026-12-22-release-1.2-rebuild.rst`), followed by `make handoff` and
`make handoff-compare`. It ended:

    snf_core: SIGNOFF PASS snf_core: 31 passed; not applicable: frozen, antenna, levels
    elmshorn_snf: SIGNOFF PASS elmshorn_snf: 31 passed; not applicable: frozen, antenna, faults
    elmshorn_snf_eco: SIGNOFF PASS elmshorn_snf_eco: 32 passed; not applicable: antenna, faults
    elmshorn_snf_fix: SIGNOFF PASS elmshorn_snf_fix: 33 passed; not applicable: antenna
    elmshorn_snf_eco_fix: SIGNOFF PASS elmshorn_snf_eco_fix: 33 passed; not applicable: antenna

with all twenty own checks passing. From the fixed revisions' reports,
abridged:

    PASS  frozen       10 of 10 items passed
            base_layers : 0 changes
            clock_tree : 0 changes          (frozen.except allows 1: the flag's flop)
            layer/M8, layer/M9, layer/V7, layer/V8 : 0 changes
    PASS  slack        36 of 36 items passed
            setup/func/SS : 0.15588 ns (0.049131 ns in elmshorn_snf_eco_fix)
            hold/func/FF : 0.016862 ns (0.016916 ns)
    PASS  faults       2 of 2 items passed
            dropped_drop_beats_clear : caught by bench:run/test=sensor_errors
            dropped_overflow_ignored : caught by bench:run/test=sensor_errors

The partition's and both base revisions' GDS equal the release 1.1 hand-off,
and each fixed revision's GDS is the same in a development build of the same
commit. To rebuild the release:

    mkdir -p /var/cache/elmshorn-build && ln -s /var/cache/elmshorn-build build
    make signoff SIGNOFF_FLAGS=--release     # about 1 h 45 min on 15 cores alone
    make handoff                             # about 15 min
    make handoff-compare

Before and after the fix (first revision / change-order revision; every
figure from the rebuild above):

| Figure | 1.1 base | 1.2 fix | Where from |
|---|---|---|---|
| Setup slack at SS, sign-off | +155.9 / +49.1 ps | +155.9 / +49.1 ps | sign-off slack |
| Hold slack at FF, sign-off | +16.8 / +16.8 ps | +16.9 / +16.9 ps | sign-off slack |
| Flat timing, func setup at SS and hold at FF | +62.5 and +16.3 / +50.6 and +16.3 ps | the same | `make flat-timing`, `flat-timing-fix` and the change-order twins |
| Power at TT, workload | 331.0 mW | 331.0 mW | sign-off power |
| Static IR drop | 1.593% VDD, 1.627% VSS | the same | sign-off ir |
| Spare cells used | none of 294 | 11 (five NAND2, three NOR2, one AO21, one OA21, one `SDFHx1` flop); 283 left | fix stage, `make floorplan-check-fix` |
| Layers changed | - | M1 to M6 and V1 to V5 (M1 by via landings only); M7 to M9, V6 to V8 and every layer below M1 unchanged | `scripts/fix_masks.py` |
| Nets changed | - | the fix's 29 (11 added, 18 reconnected); no other net | `scripts/fix_nets.py` |
| Scan chain 8 | 2,831 flops, inverting | 2,832 flops, not inverting | `make scan-shift-fix` and `scan-shift-eco-fix` |
| DRC, fix windows | - | 13 of 14 checked in each revision (release sample, seeds 1 and 2), all clean; 51,1 unchecked | `make fix-drc-windows` |

The same release also gives banks 1 and 3 their single-queue and two-queue
flood pairs in the bench's arbitration run (a test change of the frozen
design, in `tb/` and `tests/`), with a planted arbiter fault in bank 1 that
only those pairs catch (`runs/2026-12-22-flood-pairs.rst`).

## Release 1.1

Release 1.1 was a new full-layer revision of both levels, with the RTL of
1.0, whose layouts carry the spare cells that release 1.2 uses. Its figures
came from one clean rebuild of commit `abc4973`
(`runs/2026-12-22-release-1.1-rebuild.rst`), and its hand-off manifests are
those of commit `ce07018`. Release 1.2's manifests of the two revisions
replace them in `handoff/`: their GDS, netlists, SPEF, views and
constraints are the same bytes, and they differ in one file,
`signoff/snf_core.toml`, which gained the bank-1 planted fault. The fix
stages hold each base GDS to these lines.

## Targets and results

Every figure below comes from the release rebuild of commit `5640079`
(`runs/2026-12-22-release-1.2-rebuild.rst`): the sign-off runs with the
release bars on all five levels, the own checks run by `make signoff` on the
same build, and `make handoff` after it. The partition and both base
revisions of the top rebuilt to the same GDS as release 1.1, and their
figures are those of 1.1. `runs/signoff.csv` holds the recorded sign-off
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
| Gate-level simulation, equivalence | pass | pass at both levels and in all four revisions (the fixed ones against the patched RTL) | sign-off gatesim, equiv and rtl |
| Committed views | equal to the rebuilt ones | equal at all five levels; the top's supply pins are its M9 straps only | sign-off rebuilt |
| Scan shift through every chain | every chain shifts | 2 partition chains and 10 top chains, 0 wrong bits; the spare flops on none | `make scan-shift` |
| Four-state reset | no control output unknown | pass | `make fourstate` |
| Change order: spike pins in the east third | close to its west end | 683.23 to 690.24 um (the third starts at 677.23) | `make floorplan-check-eco` |
| Change order: instances added or moved | at most 2% | 45 added and 55 moved of 14,772 cells (100 against 291); frozen ports, clock tree, logic and outline unchanged, no spare moved | ECO stage, sign-off frozen and goals, `elmshorn_snf_eco` |
| Change order: budgets 590 ps (sensor) and 645 ps (spike) | met | setup slack +49.1 ps at SS, hold +16.8 ps at FF; the SDC holds 590 and 645 ps | sign-off slack, `make flat-timing-eco`, `make eco-budgets` |
| Change order: proof against the unchanged RTL | equivalent | equivalent | `make equiv-eco-elmshorn_snf` and sign-off equiv |
| Fix: metal and via layers only | every cell in place; M8, M9, V7 and V8 kept | base layers, ports, pins, outline and clock tree unchanged but for the flag's flop; M1 to M6 and V1 to V5 changed, M7 to M9 and V6 to V8 not; no net but the fix's 29 | sign-off frozen of both fixed revisions, `scripts/fix_masks.py`, `scripts/fix_nets.py` |
| Fix: setup at SS and hold at FF | met in every mode | +155.9 and +16.9 ps (first revision), +49.1 and +16.9 ps (change order); flat +62.5 and +16.3 ps, +50.6 and +16.3 ps | sign-off slack, `make flat-timing-fix` and `flat-timing-eco-fix` |
| Fix: change order's budgets 590 and 645 ps | held | held in the change-order revision with the fix | `make eco-budgets-eco-fix` |
| Fix: IR drop, LVS, antenna | as in 1.1 | 1.593% VDD and 1.627% VSS; 0 shorts, 0 of 14,974 and of 15,006 nets open; antenna not applicable (the kit has no antenna rules), as in 1.1 | sign-off ir, lvs, antenna |
| Fix: spares left | reach on what is left, the used ones reported | 283 left in 18 clusters; every logic cell within 28.0 um with the used spares counted; of those left, NAND2 49.5 um and NOR2 40.7 um at most | `make floorplan-check-fix` and `floorplan-check-eco-fix` |
| Fix: proof against the patched RTL | equivalent | equivalent in both revisions, 2,918 registers | sign-off equiv and rtl, `make equiv-fix-elmshorn_snf` and `equiv-eco-fix-elmshorn_snf` |
| Fix: planted faults of the flag | caught by the patched bench | `dropped_drop_beats_clear` and `dropped_overflow_ignored` caught in both revisions | sign-off faults of both fixed revisions |
| Fix: flag's clock leaf and the held wiring | a core-domain leaf; base wiring held | `clknet_leaf_32_clk`, the refused cases refused; the held base streams to the base's GDS | `make fix-clock-check` and `make fix-hold-check` |

## What is closed and what is open

Closed: the specification and interface, the review table with the findings
on the signed-off design and on releases 1.0 to 1.2, the reference model and
its generated cases, the two Murphi models (`make model`) and the proofs of
the unreachable mutants and of the `DROPPED` flag (`make proofs`), the full
RTL of both levels (frozen), the self-checking testbench (twelve runs in
sign-off, with the arbitration run bounding the step time for every starved
queue and timing pairs of single-queue and two-queue floods at all four
banks), the constraints of both modes, the flow of both levels to GDS with
their views and spare cells, scan flop swap and stitching, the change-order
ECO as a stage on the top's database, the metal-only fix of release 1.2 as
a stage on both revisions' 1.1 databases with its patches, proofs, sign-off
configurations and masks report, routed with every other net's wiring held,
the project's own checks (floorplan with the spare cells, scan shift, flat
timing, SLVT share, four-state reset, the change order's stream budgets, the
hand-off constraints, the fix's clock leaf and its hold of the base's
wiring) on every revision, the hand-off of all four revisions with their
manifests, the committed views, CI, and one clean `make signoff` with the
release bars at every level.

Open and known weaknesses:

- The sign-off command does not hold the change-order revisions' functional
  SDC to their 590 and 645 ps stream budgets: with those entries in the
  functional mode, it still passed the first revision's 470 ps SDC (tried
  again for release 1.2). `make eco-budgets` and `make eco-budgets-eco-fix`
  read the budgets back from the SDC and stand in, and `signoff/pending`
  lists the gap as a tool row of the project's own (`eco_port_budgets`).
- The fix changes M1 to M6 and V1 to V5 (M1 only by via landings). Its
  routing may use the base's range, M2 to M7: limited to M5 it left over
  2,000 router violations against the base's own upper wiring.
- The sign-off command's drc samples 347 of the top's 1,734 windows. The
  release run's sample and those of seeds 1 and 2 checked 13 of the 14
  windows that the fix changed in each revision, all clean; window 51,1,
  whose only change is one M5 wire, was checked by none of them.
- With the spares that the fix used gone, 242 logic cells of the top lie
  farther than 40 um from the nearest NAND2 spare left (49.5 um at most) and
  7 from the nearest NOR2 (40.7 um). The floorplan check holds the bar on
  the spares as placed and prints the reach of those left.
- The `DROPPED` proof covers the sensor filter; the read path into `STATUS`
  is checked by the bench and the equivalence proofs, not by its own proof.
  Bounded model checking does not reach the saturation of a counter, which
  the k-induction proof covers.
- Two survivors of the review's mutant draws are argued in the testbench
  notes (Limits) but not proved: partition draw 1, #109, and top draw 2, #30.
  The draw of record leaves one survivor at the top, proved unreachable.
- The arbitration run's planted fault is in bank 1 only; bank 3's pairs
  have no planted fault of their own.
- The partition's hold slack at FF is +10.6 ps (+16.8 ps in release
  1.0), on the path from `scan_in[0]`, met but with less in hand.
- Power and IR drop count each memory with its Liberty power and the
  specification's figure together, because the sign-off checks add the two,
  so a register file counts 5.5 mW against the specification's 0.8 mW. The
  block is analysed at 331.0 mW against 154.5 mW in the specification's
  case, and the drops are a bound above that case. The Integration notes split
  each level's power. Paths through the memories rest on their typical-only
  models, so those figures are estimates.
- The scan ports carry 200 ps budgets until the chip's test plan gives
  theirs. The longest chain holds 2,983 flops, so a pattern takes 2,984 shift
  cycles (29.8 us at 100 MHz); the fix makes the top's chain 8 one flop
  longer (2,832) and no longer inverting.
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
  the argument handling of the hand-off and manifest scripts, the settings
  reader of the hand-off constraints' check and the floorplan check, the
  set and read sides of the fix's patch, and the clock-net driver search of
  the fix's clock leaf, which repeats one in the change-order ECO stage;
  that stage belongs to release 1.1 and stays as it is. They ran in the
  release rebuild as they are.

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
eco-views-elmshorn_snf` the change-order revision's from it. `make
fix-elmshorn_snf` and `make eco-fix-elmshorn_snf` make release 1.2's fix on
each of them (`fix-views-` and `eco-fix-views-elmshorn_snf` their views,
`equiv-fix-` and `equiv-eco-fix-elmshorn_snf` their proofs against the
patched RTL), and `make fix-source` writes the patched copy of the sources.
`make signoff` rebuilds every level, the ECO and the fix to GDS and runs the
sign-off command on the partition and the four revisions of the top, and the
project's own checks; `make handoff`, which runs `make handoff-sdc`, and
`make handoff-compare` follow it (see Release 1.2).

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
| `eco/` | release 1.2's patches of the sources, the fix levels' design description and their planted faults |
| `tests/faults/` | the project's planted faults, which sign-off must catch |
| `doc/` | specification, interface, design review, integration notes, pins |
| `views/` | the LEF and Liberty views of the partition and of the four revisions of the top |
| `handoff/` | the manifests of the release's hand-off folders |
| `runs/` | the run table and a record of each run that decided something |
