STATUS.DROPPED in metal: the fix stage on both 1.1 databases
============================================================

Release 1.2 makes ``STATUS.DROPPED`` out of the spare cells that release 1.1
left in the top, in the metal and via layers alone. The stage is
``flow/elmshorn_snf/fix.tcl``, run by ``make fix-elmshorn_snf`` on the routed
database of the first revision and by ``make eco-fix-elmshorn_snf`` on that of
the change-order revision. Before it starts, ``scripts/check_base.py`` holds
the revision's GDS and the partition's to the 1.1 hand-off manifests::

   BASE PASS build/elmshorn_snf/final/final.gds equals gds/elmshorn_snf.gds of handoff/elmshorn_snf.manifest
   BASE PASS build/snf_core/final/final.gds equals gds/snf_core.gds of handoff/elmshorn_snf.manifest

Given the change-order revision's GDS against the first revision's manifest,
it printed ``BASE FAIL`` and stopped the stage.

The patch
---------

No tool derives the patch, so it is written against the base netlist's own
nets. The flag is set in the cycle in which a drop counter counts, from the
six drop-increment registers (``u_sensor_filter.order_drops``,
``range_drops`` and ``overflow_drops``, two bits each), and held by the
counters' own keep term, which is low during the synchronised core reset and
in a ``DROP_CLEAR`` write. A clear in the cycle of a drop therefore wins, as
it does for the counters::

   dropped_next = keep & (dropped | order_drops != 0 | range_drops != 0 | overflow_drops != 0)

On the read side, bit 5 of ``u_fabric_regs.access_read_data`` takes the
flag on a read of ``STATUS`` and keeps its old input otherwise, which is 0
on such a read in 1.1. The increment registers have only ``QN``, so the OR
terms are NAND2 gates of the inverted bits.

.. list-table::
   :header-rows: 1

   * - Gate
     - Spare
     - Cluster
     - Function
   * - NAND2
     - ``spare_14_1_nand2_1``
     - 14_1
     - ``order_drops`` nonzero
   * - NAND2
     - ``spare_14_1_nand2_2``
     - 14_1
     - ``range_drops`` nonzero
   * - NAND2
     - ``spare_14_0_nand2_1``
     - 14_0
     - ``overflow_drops`` nonzero
   * - NOR2
     - ``spare_14_1_nor2_2``
     - 14_1
     - neither order nor range drop
   * - NAND2
     - ``spare_14_0_nand2_2``
     - 14_0
     - order or range drop, or the flag already set
   * - OA21
     - ``spare_14_1_oa21_1``
     - 14_1
     - the flag's next state, with the keep term
   * - SDFHx1
     - ``spare_14_1_flop_4``
     - 14_1
     - the flag (its ``QN`` is the inverted flag)
   * - NOR2
     - ``spare_14_0_nor2_1``
     - 14_0
     - an address of ``STATUS`` in the fabric space
   * - NAND2
     - ``spare_13_0_nand2_2``
     - 13_0
     - the start of a read access
   * - NOR2
     - ``spare_14_0_nor2_2``
     - 14_0
     - the flag on a read start
   * - AO21
     - ``spare_14_0_ao21_1``
     - 14_0
     - bit 5 of the read data, with its old input

The stage picks each spare by query, the free spare of the kind nearest the
mean position of the increment registers (set side) or of
``access_read_data[5]`` (read side). No instance name or coordinate is typed
in. The decode nets it takes from the base (the ``STATUS`` offset, the fabric
space, the access start and the keep term) are checked against their
drivers' kinds and, for the keep term, its fanout of 48, so a different base
stops the stage instead of being patched wrongly.

The flag runs 33.1 um to the read side. The stage would put a spare buffer
halfway on a run of over 80 um; at 33.1 um the flop's ``QN`` drives its
three loads (6.7 fF) with a slew of 50.1 ps at FF, and the read path keeps
260 ps of setup slack at SS, so no buffer was needed.

Clock and scan
--------------

The flag's clock pin joins ``clknet_leaf_32_clk``, the leaf net of the
nearest register of the top that the ungated core clock reaches through
buffers alone (``u_window_tx.entry_data[0][12]``). The search passes over a
leaf that traces back to ``pclk``, to a clock gate or to a net that clocks a
partition. The flag then joins the scan chain of ``clk`` in front of that
same register: it takes the register's old scan input (net ``_00577_``), its
``QN`` drives the register's scan input, and its scan enable joins the
register's ``scan_en`` net. Chain 8 of each fixed revision is one flop
longer, and the flag's ``QN`` adds one inversion on it.

Before detailed routing, on global routes, the fix's own pins had:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup at SS
     - Hold at FF
   * - ``u_fabric_regs.access_read_data[5]/D``
     - +260.5 ps
     - +64.2 ps
   * - ``spare_14_1_flop_4/D``
     - +591.9 ps
     - +67.0 ps
   * - ``spare_14_1_flop_4/SI``
     - +1017.5 ps
     - +23.9 ps
   * - ``u_window_tx.entry_data[0][12]/SI``
     - +959.7 ps
     - +43.2 ps

Routing
-------

The stage keeps the base's global routes, destroys the wiring of the 29
changed nets (18 existing nets that gained or lost a pin, the three tie nets
of the clusters, and 11 new ones, the clock leaf among the first) and routes
them on M2 to M7. Every cell of the base stays where it was::

   FLOW-CHECK: routed with no violations
   FLOW-CHECK: the 73319 cells are those of the base, in their places

The same stage on the change-order revision picked the same spares, leaf and
chain position, and checked its 73,521 cells the same way.

``scripts/fix_masks.py`` compares the fixed GDS with the base, layer by
layer, and ``scripts/fix_nets.py`` compares the DEF nets. Both revisions
changed the same layers:

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire area added, um2
     - Wire area removed, um2
     - Vias added
     - Vias removed
   * - M1 (via landings only)
     - 0
     - 0
     - 59
     - 52
   * - M2
     - 0.410
     - 0.299
     - 196
     - 148
   * - M3
     - 1.358
     - 0.802
     - 218
     - 135
   * - M4
     - 1.273
     - 0.226
     - 122
     - 56
   * - M5
     - 6.031
     - 1.072
     - 57
     - 17
   * - M6
     - 0.894
     - 0
     - 18
     - 0
   * - M7
     - 0.509
     - 0
     - 2
     - 0

The via columns count placements of via cells that have a shape on the
layer, so a V2 via counts on M2 and M3 as well as on V2. The via layers V1 to
V6 changed, and M8, M9, V7 and V8 did not (the stage fails if one of them
does), nor did any layer below M1. The fix's nets reach M7 because the
router's layer range for the base is M2 to M7. Limiting the fix's routing to
M5 was tried, and the detailed router then reported over 2,000 violations
against the base's own upper wiring, so the range stays that of the base.

Nets:

::

   nets: 11 added, 18 reconnected, 2 rerouted
   nets: 2 changed outside the fix's own 29: _04110_ _05264_

Two nets that the fix does not touch changed. Both pass through the fix's
clusters, and the router moved a short piece of each to make room:

- ``_04110_``, near ``spare_14_0``: its M1 to M2 access point moved
  0.072 um and one M3 jog of 0.13 um was added.
- ``_05264_``, near ``spare_14_1``: one M3 to M5 jog moved 0.048 um south.

Both are re-extracted in the fixed SPEF and timed with the rest. The closing
notes' way to hold every other wire (the held nets as special wires in a
scratch session, with the fix's wiring spliced back) was not used, so
these two nets stay as the router left them.

Sign-off, by check
------------------

On this build, each fixed revision passed the sign-off command's slack,
electrical, frozen, equiv, rtl, structure and routing checks::

   signoff run signoff/elmshorn_snf_fix.toml --only slack,electrical,frozen,equiv,rtl,structure,routing -j 6
   PASS  frozen       10 of 10 items passed, 47 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        36 of 36 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  rtl          6 of 6 items passed, 87 s
   figures: ... setup_slack_ns=0.15588 hold_slack_ns=0.016967
   SIGNOFF PARTIAL elmshorn_snf_fix (not signed off): 7 passed

   signoff run signoff/elmshorn_snf_eco_fix.toml --only slack,electrical,frozen,equiv,rtl,structure,routing -j 6
   figures: ... setup_slack_ns=0.049131 hold_slack_ns=0.016926
   SIGNOFF PARTIAL elmshorn_snf_eco_fix (not signed off): 7 passed

The worst setup and hold paths are those of the base (+155.9 ps and
+16.8 ps in the first revision, +49.1 ps and +16.8 ps in the change-order
revision at 1.1); the fix's own paths are not among them.

The project's proof (``make equiv-fix-elmshorn_snf``) compares each fixed
netlist with the patched RTL. Its first run ended undecided: the equivalence
checker pairs registers by name, and the flag keeps its spare's name, so it
found no partner for ``u_sensor_filter.dropped``. The fix stage now writes the
flag's RTL register into ``registers.txt``, and the proof's copy of the
netlist gives the spare that register's synthesized name. The proof then
passed:

::

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The renaming is only in the proof's copy, and a line that names no instance
of the netlist stops the proof.

DRC windows
-----------

The sign-off command's drc check of the top runs the deck on a sample of
347 of the die's 1,734 windows, which split it into 102 columns and 17 rows
of 9.959 x 9.958 um. ``scripts/fix_windows.py`` (``make fix-drc-windows``)
lists the windows in which a fixed GDS differs from its base, or which hold
a used spare, and reads each given drc run's report and markers to say
whether it checked them. Both revisions have the same 14 fix windows,
columns 49 to 51 and rows 0 to 6, around x 488 to 518 um and y 0 to 70 um.
A window counts as checked when one of the run's markers, stock markers
included, lies 1.5 um or more inside it. Recorded during two runs, the
windows that the deck was given matched that rule exactly.

On the development build, each ``--only drc`` run at ``-j 4`` took 34 to
47 minutes:

.. list-table::
   :header-rows: 1

   * - Revision and seed
     - drc
     - Fix windows checked
   * - first revision, default seed
     - pass, no judged marker
     - 11 of 14: 49,0, 50,0 to 50,5, 51,0, 51,2, 51,3, 51,6
   * - first revision, seed 1
     - pass, no judged marker
     - 10 of 14: 50,1 to 50,5, 51,2 to 51,6
   * - change-order revision, default seed
     - pass, no judged marker
     - the same 11 as the first revision's default seed

Together the first revision's two samples checked 13 of its 14 fix windows,
all clean. Window 51,1, whose only change is one M5 wire with no via, was
checked by neither. The release run's sample is the default seed's.
