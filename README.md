# ELMSHORN-SNF

ELMSHORN-SNF is the sparse spiking neuron fabric of an always-on sensor-fusion
processor: 1,024 neurons and 40,960 synapses in four identical hardened neuron
cores (`snf_core`) and a top (`elmshorn_snf`) that builds each timestep's event
list from a 32-bit AXI4-Stream sensor input, broadcasts it to the cores,
collects their spikes and sends them out on a 16-bit AXI4-Stream port. APB
configures it and loads the synapses. It is implemented in ASAP7 for 850 MHz at
the slow corner (SS, 0.63 V, 100 C), with five lanes a core (set by the trial
synthesis), 42 SRAMs of 256x128 and 16 register files of 32x46. Every memory
clock pin is behind a clock gate of its own, so an idle memory sees no clock
edge.

![Routed top: four partitions and the hub with the two event-list SRAMs](doc/images/elmshorn_snf.png)

The design is specified in `doc/` (Specification, Interface, Design review,
Integration notes, Pins). The RTL was frozen at commit `89b0e0b`; after it an
RTL change needs a reason from a report, a review or a failing test, named in
its commit. The top is delivered in two revisions: the first, and the
change-order revision, an ECO on the first that moves the spike pins to the
east third of the south edge and widens the stream budgets.

## Release history

A clone of main may not carry the tags, so each release is named by its
commit as well.

| Release | Tag | Commit | Figures rebuilt from | Verdicts, with the release bars |
|---|---|---|---|---|
| 1.0 | `v1.0` | `617a57b` | `b5c8b37` | `SIGNOFF PASS` for `snf_core`, `elmshorn_snf` and `elmshorn_snf_eco`; every own check passed |
| 1.1 | `v1.1` | `ce07018` | `abc4973` | `SIGNOFF PASS` for `snf_core`, `elmshorn_snf` and `elmshorn_snf_eco`; every own check and `make handoff-sdc` passed |
| 1.2 | `v1.2` | `c6f67e6` | `5640079` | `SIGNOFF PASS` for `snf_core`, `elmshorn_snf`, `elmshorn_snf_eco`, `elmshorn_snf_fix` and `elmshorn_snf_eco_fix`; every own check, `make handoff-sdc` and `make handoff-compare` passed |
| 1.3 | `v1.3` | the commit tagged `v1.3`, whose message starts "Release 1.3" | `06657bb` | `SIGNOFF PASS` for `snf_core`, `elmshorn_snf` and `elmshorn_snf_eco`; every own check, `make idle-power`, `make handoff-sdc` and `make handoff-compare` passed |

Each release builds from its own commit: check it out and run the rebuild
below from an empty build folder. Release 1.2's metal-only fix, its two fixed
revisions, `make fix-source` and the fix stage belong to commit `c6f67e6`;
main no longer carries them. The testbench and its cases are now locked with
the limits, so an earlier release rebuilt today fails its `lock` check, since
its bench is not the locked one; its other checks are as released.

## Release 1.3

Release 1.3 is a new full-layer revision of both levels with the function of
release 1.2 (`STATUS.DROPPED` is now in the RTL itself) and less power, above
all while the always-on engine waits between timesteps. Power is judged in
three windows of the workload run, found at the ports (Specification, section
Power windows): the steps, where timesteps run without a pause; idle, with the
fabric configured and stopped and `clk` running; and the whole run, as
release 1.2 was signed off. Sign-off now takes its power, and the IR drop, over
the steps.

We measured release 1.2 in the three windows first, built from its own commit
(`make measure-release-1.2`), and changed what the measurement pointed at
(`runs/2026-12-23-release-1.3-power.rst`):

- The memory clock pins took 169 mW of the block in every window, idle
  included. Each SRAM clock pin and each register file's read and write clock
  pins now have a clock gate of their own, enabled exactly in the cycles that
  access that port, with the test enable on `scan_en` and the gate held open
  in reset.
- The partition's idle register power was almost all in the twenty match
  queues, clocked in every cycle. Their entries are now clocked only on a push
  or pop, and the window broadcast's prefetch entries and window register at
  the top only when written. The gated share of flops rose from 69.7% to
  90.9% in the partition and from 42.7% to 58.9% at the top.
- Both levels' clock-tree stages now fail unless every memory clock pin is
  behind a gate of its own, give each gated pin a buffer beside it, and fail
  on a memory clock slew over 60 ps. The top hangs each event-list gate's clock
  pin on the nearest ungated leaf, with the SRAM behind its gate.
- The change-order ECO runs as before on the new top database, and may now
  also resize the 26 cells between `spike_tready` and its first registers, and
  clone gates and swap like pins: without them it missed setup by 25.8 ps on
  the gated top.
- Cell leakage is 0.05 mW of the block at TT, so no threshold voltage was
  changed.

Power at TT, release 1.2 against release 1.3 (the whole block is four
partitions and the top's own cells and SRAMs; sign-off adds the
specification's fixed 138.8 mW of memory figures to the block and 33.2 mW to
a partition in every window, and the idle figures leave them out):

| Window and figure | Block, 1.2 | Block, 1.3 | Partition, 1.2 | Partition, 1.3 |
|---|---|---|---|---|
| Steps, sign-off power | 359.48 mW | 255.95 mW (-28.8%) | 86.30 mW | 61.51 mW (-28.7%) |
| Steps, standard cells | 42.87 mW | 35.87 mW (-16.3%) | 9.85 mW | 8.23 mW (-16.5%) |
| Idle, cells and memories by Liberty | 191.76 mW | 13.78 mW (7.2% of 1.2) | 46.05 mW | 2.87 mW (6.2%) |
| Idle, standard cells | 15.08 mW | 6.31 mW (-58.2%) | 3.09 mW | 1.06 mW (-65.6%) |
| Whole run, sign-off power | 331.00 mW | 153.36 mW (-53.7%) | 79.35 mW | 36.25 mW (-54.3%) |

The Integration notes (Power and IR drop) give every group in all three
windows.

Every figure of release 1.3 comes from one clean `make signoff
SIGNOFF_FLAGS=--release` on commit `06657bb`, from an empty build folder
(`runs/2026-12-23-release-1.3-rebuild.rst`), with `make power-report` and
`make idle-power` on the same build, followed by `make handoff` and `make
handoff-compare`. It ended:

    snf_core: SIGNOFF PASS snf_core: 30 passed; not applicable: lock, frozen, antenna, levels
    elmshorn_snf: SIGNOFF PASS elmshorn_snf: 31 passed; not applicable: lock, frozen, antenna
    elmshorn_snf_eco: SIGNOFF PASS elmshorn_snf_eco: 31 passed; not applicable: lock, antenna, faults

with all nine own checks passing, and `make idle-power` passing for both
revisions. The release clone lay outside the workspace, where the sign-off
command finds no lock to compare, so each run's lock item read N/A; the same
commit cloned inside the workspace passes `signoff lock` and each
configuration's lock item. The hand-off GDS are `e9d8eb840ff41cbe`
(first revision), `5aa0408feda04026` (change order) and `b187837c628c4842`
(partition), the first 16 hex digits of their SHA-256 in the committed
manifests, which `make handoff-compare` matched.

To rebuild the release:

    mkdir -p /var/cache/elmshorn-build && ln -s /var/cache/elmshorn-build build
    make signoff SIGNOFF_FLAGS=--release     # about 2 h on 15 cores with the power runs beside it
    make power-report && make idle-power     # idle and whole-run power
    make handoff && make handoff-compare
    make measure-release-1.2                 # release 1.2's power, for the comparison

Before and after (release 1.2's first revision against release 1.3's; the
change-order revision after the slash where it differs):

| Figure | Release 1.2 | Release 1.3 | Where from |
|---|---|---|---|
| Memory clock pins, block, steps / idle | 169.45 / 169.20 mW | 73.14 / 0.00 mW | `scripts/power_compare.py` |
| Registers, block, steps / idle | 17.61 / 8.81 mW | 12.94 / 3.05 mW | `scripts/power_compare.py` |
| Clock tree, block, steps / idle / whole run | 9.61 / 6.22 / 6.28 mW | 7.97 / 3.21 / 3.28 mW | `scripts/power_compare.py` |
| Logic, block, steps | 15.61 mW | 14.92 mW | `scripts/power_compare.py` |
| Cell leakage, block, idle | 0.055 mW | 0.051 mW | `scripts/power_compare.py` |
| Clock gates, partition / top | 19 / 7 | 57 / 13 | `scripts/gating_share.py` |
| Flops behind a gate, partition / top / block | 69.7% / 42.7% / 66.8% | 90.9% / 58.9% / 87.4% | `scripts/gating_share.py` |
| Setup slack at SS, sign-off, partition / top / change order | +73.3 / +155.9 / +49.1 ps | +68.1 / +118.3 / +95.0 ps | sign-off slack |
| Hold slack at FF, sign-off, partition / top / change order | +10.6 / +16.9 / +16.9 ps | +17.4 / +12.6 / +12.7 ps | sign-off slack |
| Flat timing, func setup at SS and hold at FF | +62.5 and +16.3 / +50.6 and +16.3 ps | +61.5 and +12.5 ps, the same in both revisions | `make flat-timing`, `make flat-timing-eco` |
| Static IR drop, partition / top (worst rail) | 0.54% / 1.63%, at the whole run's power | 0.37% / 1.49%, at the steps' power | sign-off ir |
| Cells placed, partition / top | 35,356 / 14,772 | 35,851 / 16,251 | sign-off size |
| Die area, top / partition | 171,973 / 36,471 um2 | 172,531 / 36,527 um2 | sign-off goals |
| Change order: cells added and moved | 45 and 55 (of 291 allowed) | 44 and 74 | sign-off frozen and goals |

## Earlier releases

Release 1.2 added bit 5 of `STATUS`, `DROPPED`, in the metal layers of
release 1.1's layouts alone, as two fixed revisions (`elmshorn_snf_fix` and
`elmshorn_snf_eco_fix`) made from the spare cells that release 1.1 put in.
Its run records give the patch and its sign-off
(`runs/2026-12-22-dropped-fix.rst`, `runs/2026-12-22-release-1.2-rebuild.rst`).
Release 1.1 was a new full-layer revision of both levels with the RTL of 1.0
and the spare cells. The manifests in `handoff/` are release 1.3's; those of
earlier releases stay in their own commits.

## Targets and results

Every figure below comes from the release rebuild of commit `06657bb`
(`runs/2026-12-23-release-1.3-rebuild.rst`): the sign-off runs with the
release bars on all three levels, the own checks run by `make signoff` on the
same build, `make power-report` and `make idle-power` on it, and `make
handoff` after it. Release 1.2's power comes from `make
measure-release-1.2`, which rebuilt release 1.2's commit `c6f67e6` in a
folder of its own. `runs/signoff.csv` holds the recorded sign-off figures,
which the runs' record checks matched. The clustered run's two rows were added
after the release, from `runs/signoff.csv`; the sign-off bench check, run
again on commit `04a1d4f`, whose RTL and bench equal `06657bb`'s, printed the
same four bench figures.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| Clock at SS, partition | 1.176 ns | setup slack +68.1 ps (routed, extracted, 5% OCV) | sign-off slack, `snf_core` |
| Clock at SS, top | 1.176 ns | setup slack +118.3 ps (partitions by their views) | sign-off slack, `elmshorn_snf` |
| Clock, flat across the hierarchy | 1.176 ns, hold met | setup +61.5 ps at SS, hold +12.5 ps at FF (func), the same in the change-order revision | `make flat-timing` and `make flat-timing-eco` |
| Hold at FF | met | partition +17.4 ps, top +12.6 ps | sign-off slack |
| Power over the steps | at least 15% below release 1.2's in the same window (`[[goal]]` on `power_mw`) | partition 61.51 mW against 86.30 (-28.7%, goal 73.35), whole block 255.95 mW against 359.48 (-28.8%, goal 305.56) | sign-off power and goals, each level |
| Power at idle, cells and memories by Liberty | at most 10% of release 1.2's | 13.78 mW, 7.2% of release 1.2's 191.76 mW (both revisions) | `make idle-power` |
| Power at idle, standard cells | at least 30% below release 1.2's | 6.31 mW, 58.2% below release 1.2's 15.08 mW | `make idle-power` |
| Power over the whole run | reported | partition 36.25 mW against 79.35, whole block 153.36 mW against 331.00 (-53.7%) | `make power-report` |
| Memory clock gates | a gate of its own on every memory clock pin, slew at most 60 ps | 18 a core and 2 in the top; memory clock slew at most 33.7 ps (partition) and 37.2 ps (top) at SS in the tree stages | tree stage logs of both levels |
| Clock-gated flops | reported | partition 90.9% (5,514 of 6,065, 57 gates), top 58.9% (1,753 of 2,978, 13 gates), block 87.4% | `scripts/gating_share.py` |
| Accumulate phase (`bench_step_cycles`) | at most 700 | 646 | sign-off bench, `+test=workload` |
| Timestep period (`period_cycles`) | none | 710 | same run |
| Clustered run, accumulate phase (`bench_clustered_step_cycles`) | the group bound plus 20 cycles, 390 for its load | 252 (the reference model estimates 269) | sign-off bench, `+test=clustered` |
| Clustered run, timestep period (`bench_clustered_period_cycles`) | none | 306 | same run |
| Cells, partition | plan 26,000 (ceiling 52,000) | 28,215 synthesized (LANES = 5), 35,851 placed, 425 of them spares | sign-off size and `make vt-share` |
| Cells, top's own logic | plan 14,000 (ceiling 28,000) | 10,566 synthesized, 16,251 placed, 294 of them spares | sign-off size and `make vt-share` |
| Spare cells | a few gates and up to four flops within reach of all logic | partition 25 clusters (425 cells), top 15 over the logic and 3 at the ports (294 cells); every logic cell within 32.9 um (partition) and 28.6 um (top) of each kind, at most 40 | `make floorplan-check` |
| SLVT share | at most 32% | 0% at both levels (RVT and LVT only) | `make vt-share` |
| Partition utilisation | 53% | 53.76% (cells, spares, taps and macros over the core) | `make floorplan-check` |
| Outline | six to one; die area at most 173,600 um2 (top) and 36,840 um2 (partition), locked goals | 1017.52 x 169.56 um, 6.001 to 1, 172,531 um2; partition 237.76 x 153.63 um, 36,527 um2 | `make floorplan-check`, sign-off goals |
| Channels between partitions | at most 10 um | 9.99 north, 5.94 south, 4.06 between | `make floorplan-check` |
| Port budgets | sensor and spike 470 ps, APB 4.5 ns | held by the SDCs, every port path with positive slack | sign-off sdc and slack |
| Hand-off constraints | time alone as the source constraints, within 1 ps | every level, mode and corner of both revisions the same as the source (24 comparisons) | `make handoff-sdc`, run by `make handoff` |
| Static IR drop, partition | 1.0% | 0.36% VDD, 0.37% VSS over the steps | sign-off ir, `snf_core` |
| Static IR drop, top | 2.0% | 1.49% VDD, 1.26% VSS over the steps, each partition at its run's 61.51 mW | sign-off ir, `elmshorn_snf` |
| Clock slew at TT | at most 60 ps | partition 38.3 ps, top 31.6 ps | sign-off clocks |
| DRC, LVS, routing | clean | clean at both levels (sampled DRC windows: 77 of 384 in the partition, 347 of 1,734 in the top) | sign-off drc, lvs, routing |
| Coverage | 90% of lines and branches | partition 100% and 100%, top 99.4% and 99.2% | sign-off coverage |
| Mutants, draw of record | 26 of 30, 14 of 20 control | partition 30 of 30 and 20 of 20, top 28 of 30 and 20 of 20 (survivors below) | sign-off mutants, own bench only |
| Planted faults | caught | `starved_queue_17`, `passed_over_below_19` and `passed_over_below_19_bank1` caught by the arbitration run; `dropped_overflow_ignored` and `dropped_drop_beats_clear` by the sensor-error run | sign-off faults, `snf_core` and `elmshorn_snf` |
| Gate-level simulation, equivalence | pass | pass at both levels and in both revisions | sign-off gatesim, equiv and rtl |
| Committed views | equal to the rebuilt ones | equal at all three levels | sign-off rebuilt |
| Scan shift through every chain | every chain shifts | 2 partition chains and 10 top chains, 0 wrong bits; the spare flops on none | `make scan-shift` |
| Four-state reset | no control output unknown | pass | `make fourstate` |
| Power windows | each level's window as the port monitor prints it | steps 623,409 to 626,496 ns in all three configurations | `make power-windows` |
| Change order: spike pins in the east third | close to its west end | 684.34 to 691.82 um (the third starts at 678.35) | `make floorplan-check-eco` |
| Change order: instances added or moved | at most 2% | 44 added and 74 moved of 16,251 cells (118 against 291); frozen ports, clock tree, logic and outline unchanged, no spare moved | ECO stage, sign-off frozen and goals, `elmshorn_snf_eco` |
| Change order: budgets 590 ps (sensor) and 645 ps (spike) | met | setup slack +95.0 ps at SS, hold +12.7 ps at FF; the SDC holds 590 and 645 ps | sign-off slack, `make flat-timing-eco`, `make eco-budgets` |
| Change order: proof against the unchanged RTL | equivalent | equivalent | `make equiv-eco-elmshorn_snf` and sign-off equiv |

## What is closed and what is open

Closed: the specification and interface, the review table with the findings
on the signed-off design and on releases 1.0 to 1.3, the reference model and
its generated cases, the two Murphi models (`make model`) and the proofs of
the unreachable mutants, of the match queue's last slot behind its gate and of
the `DROPPED` flag (`make proofs`), the full RTL of both levels with the
function of release 1.2 and the clock gates of 1.3, the locked self-checking
testbench (twelve runs in sign-off), the constraints of both modes, the flow of
both levels to GDS with their views, spare cells and memory clock gates behind
their own buffers, scan flop swap and stitching, the change-order ECO as a
stage on the top's database, the port monitor and the three power windows,
release 1.2's power measured in them from its own commit, the project's own
checks (floorplan with the spare cells, scan shift, flat timing, SLVT share,
four-state reset, the change order's stream budgets, the power windows, the
idle power against release 1.2 and the hand-off constraints), the hand-off of
both revisions with their manifests, the committed views, CI, and one clean
`make signoff` with the release bars at every level.

Open and known weaknesses:

- The sign-off command counts any bind in its bench as reaching into the
  design ("bench/inside"), although the port monitor binds into the bench's
  top and watches only the wires at the design's ports. The monitor therefore
  runs in our own simulation of the workload, each level's configuration gives
  the steps window as times, and `make power-windows` holds those times to
  what the monitor prints. The idle and whole-run figures come from copies of
  the configurations with other windows (`make power-report`), not from the
  sign-off runs themselves.
- The idle window is the 128 cycles after the workload's stop and checks, the
  only stretch of the locked bench's workload with no stream beat and no APB
  access: during the steps the bench reads `STEP_CYCLES` over APB without a
  pause. It is the fabric configured and stopped, not a pause between two
  timesteps of a running fabric, which the locked bench never makes.
- The sign-off command does not hold the change-order revision's functional
  SDC to its 590 and 645 ps stream budgets: with those entries in the
  functional mode, it still passed the first revision's 470 ps SDC (tried
  again for release 1.3, and once more on release 1.3's rebuilt layout
  after it, with version 1.6d). `make eco-budgets` reads the budgets back
  from the SDC and stands in, and `signoff/pending` lists the gap as a tool row
  (`eco_port_budgets`).
- The top's draw of record leaves two survivors. One is a lane's
  `words_left` stuck at 1 in the merge, as in earlier draws. The other holds
  an SRAM's enable at 1, which opens its clock gate and makes it read in every
  cycle: no output uses those reads, so only power shows it, which the locked
  bench does not watch. The sign-off command sets such a mutant aside only
  where it changes a RAM's pins alone, and this one reaches the gate too.
- Release 1.2's partition was measured with the bench of its fixed
  revisions (the patched copy that those levels ran), and its top counted the
  partition's run of the same window; the whole-run figures equal release
  1.2's sign-off to the last digit.
- The top's remaining ungated registers are the small pipelines of the stream
  ports and the step control (the spike packer 185 flops, the spike stream
  170, the sensor filter 158, the sensor packer 154, the step control 132),
  each loaded in most cycles of a step. They were left as they are.
- The `DROPPED` proof covers the sensor filter; the read path into `STATUS`
  is checked by the bench and the equivalence proofs, not by its own proof.
- Two survivors of the review's mutant draws are argued in the testbench
  notes (Limits) but not proved: partition draw 1, #109, and top draw 2, #30.
  The RTL has changed since those draws, and they were not drawn again.
- The arbitration run's planted fault is in bank 1 only; bank 3's pairs
  have no planted fault of their own.
- Power and IR drop count each memory with its Liberty power and the
  specification's figure together, because the sign-off checks add the two.
  The specification's figures (138.8 mW for the block) do not depend on
  activity, so they stay in every window, and the idle figures leave them
  out. Paths through the memories and their power rest on their typical-only
  models, so those figures are estimates.
- The scan ports carry 200 ps budgets until the chip's test plan gives
  theirs. The longest chain holds 2,983 flops.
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
partition and both revisions of the top, and the project's own checks; `make
power-report` (idle and whole-run power of each level), `make idle-power`,
`make handoff`, which runs `make handoff-sdc`, and `make handoff-compare`
follow it. `make measure-release-1.2` rebuilds release 1.2 from its own commit
and measures it in the same windows, and `make power-windows` runs the port
monitor on the workload.

Required tools: the installed sign-off command `signoff`, which is the
project's sign-off; the synthesis, layout, simulation and equivalence tools
named in `tools/README.rst`; OpenROAD, Yosys, Verilator and KLayout; the ASAP7
platform of OpenROAD-flow-scripts (`$FLOW_HOME`). `build/` holds every result
and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock-gate and synchroniser wrappers), `core/`, `top/` |
| `tb/` | the testbench and simulation models of the macros, locked with the limits |
| `model/` | the Python reference model |
| `tests/cases/` | the bench's cases and their generator, locked with the limits |
| `tests/monitors/` | the power-window monitor, bound into the bench in the project's own runs |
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
