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
them on M2 to M7. The detailed router moves the wires of neighbouring nets
to make room, whatever their wire type, but routes no special net and keeps
clear of special wires. So, as the closing notes describe, the stage
(``flow/elmshorn_snf/fix_hold.tcl``) holds every other routed net while the
fix is routed: it copies each shape of the net's wire as a special wire,
sets the wire aside and marks the net special, and after routing removes the
copies and puts the wire back. The notes do this in a scratch session read
from the DEF; the router's own database served here, and the router ran in
the stage's session::

   FLOW-FIX: held 14916 routed nets (348150 shapes) as special wires
   FLOW-CHECK: routed with no violations
   FLOW-CHECK: the 73319 cells are those of the base, in their places

The copies must be the wires' exact shapes, or the router could come too
close to a held wire. ``make fix-hold-check`` (an own check) holds every
routed net of the first revision's base, writes the held database as a DEF
and streams it: its GDS equals the base's on every layer, with all 73,319
cell placements the same. Given the change-order revision's GDS to compare
with, the check fails (``M7 drawing changed, which is held``).

The same stage on the change-order revision picked the same spares, leaf and
chain position, held 14,948 nets and checked its 73,521 cells the same way.
An earlier version of the stage, which routed without the hold, moved short
pieces of two nets that pass through the fix's clusters (``_04110_`` by
0.07 to 0.13 um and ``_05264_`` by 0.05 um) and reached M7; with the hold,
``scripts/fix_nets.py`` stops the stage on any net outside the fix's own,
and given that earlier result it fails::

   nets: 2 changed outside the fix's own 29: _04110_ _05264_
   nets: 2 nets outside the fix rerouted, more than 0

``scripts/fix_masks.py`` compares the fixed GDS with the base, layer by
layer, and ``scripts/fix_nets.py`` compares the DEF nets. Both revisions
changed the same layers, M1 to M6 and V1 to V5, by slightly different
amounts (first revision, then change-order revision):

.. list-table::
   :header-rows: 1

   * - Layer
     - Wire area added, um2
     - Wire area removed, um2
     - Vias added
     - Vias removed
   * - M1 (via landings only)
     - 0, 0
     - 0, 0
     - 62, 62
     - 51, 51
   * - M2
     - 0.488, 0.499
     - 0.303, 0.301
     - 197, 199
     - 141, 141
   * - M3
     - 2.582, 2.658
     - 1.008, 1.007
     - 238, 238
     - 150, 150
   * - M4
     - 2.292, 2.289
     - 0.670, 0.670
     - 144, 135
     - 77, 77
   * - M5
     - 5.274, 5.170
     - 1.370, 1.370
     - 43, 36
     - 17, 17
   * - M6
     - 0.107, 0.082
     - 0, 0
     - 2, 2
     - 0, 0

The via columns count placements of via cells that have a shape on the
layer, so a V2 via counts on M2 and M3 as well as on V2. The via layers V1 to
V5 changed; M7 to M9 and V6 to V8 did not (the stage fails if M8, M9, V7 or
V8 does), nor did any layer below M1. The router's layer range stays that of
the base, M2 to M7, since limiting the fix's routing to M5 left over 2,000
router violations against the base's own upper wiring (tried before the
hold); with the hold the fix's wires stay on M2 to M6.

Nets, in both revisions:

::

   nets: 11 added, 18 reconnected
   nets: 0 changed outside the fix's own 29: none

Sign-off, by check
------------------

On the development build of the held routing, each fixed revision passed
the sign-off command's slack, electrical, frozen, equiv, rtl, structure,
routing, lvs and rebuilt checks::

   signoff run signoff/elmshorn_snf_fix.toml --only slack,electrical,frozen,equiv,rtl,structure,routing,lvs,rebuilt -j 6
   PASS  frozen       10 of 10 items passed, 86 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        36 of 36 items passed, 99 s
   PASS  equiv        6 of 6 items passed, 108 s
   PASS  rtl          6 of 6 items passed, 128 s
   PASS  lvs          7 of 7 items passed, 446 s
   PASS  routing      6 of 6 items passed, 456 s
   figures: wire_length_um=2.4206e+05 period_ns=1.176 setup_slack_ns=0.15588 hold_slack_ns=0.016862
   SIGNOFF PARTIAL elmshorn_snf_fix (not signed off): 9 passed

   signoff run signoff/elmshorn_snf_eco_fix.toml --only slack,electrical,frozen,equiv,rtl,structure,routing,lvs,rebuilt -j 6
   figures: wire_length_um=2.445e+05 period_ns=1.176 setup_slack_ns=0.049131 hold_slack_ns=0.016916
   SIGNOFF PARTIAL elmshorn_snf_eco_fix (not signed off): 9 passed

The worst setup and hold paths are those of the base (+155.9 ps and
+16.8 ps in the first revision, +49.1 ps and +16.8 ps in the change-order
revision at 1.1); the fix's own paths are not among them.

The project's proof (``make equiv-fix-elmshorn_snf``) compares each fixed
netlist with the patched RTL. Its first run ended undecided: the equivalence
checker pairs registers by name, and the flag keeps its spare's name, so it
found no partner for ``u_sensor_filter.dropped``. The fix stage now writes the
flag's RTL register into ``registers.txt``, and the proof's copy of the
netlist gives the spare that register's synthesized name. The proof then
passed for both revisions: equivalent, with ``scan_en`` held at 0 and the
registers matched by function rather than one to one.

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

The release rebuild of commit ``5640079`` ran the default sample of each
fixed revision inside its sign-off run, and further runs of seeds 1 and 2
(``signoff run ... --only drc --seed N``) ran on the development build
of the same commit, whose fixed GDS are the same bytes (SHA-256
``6647e0e7d6ca739b`` and ``d8088f05f1ff7ac6``). ``scripts/fix_windows.py``
read all six:

.. list-table::
   :header-rows: 1

   * - Revision and sample
     - drc
     - Fix windows checked
   * - first revision, release run (default seed)
     - pass, no judged marker
     - 11 of 14: 49,0, 50,0 to 50,5, 51,0, 51,2, 51,3, 51,6
   * - first revision, seed 1
     - pass, no judged marker
     - 10 of 14: 50,1 to 50,5, 51,2 to 51,6
   * - change-order revision, release run (default seed)
     - pass, no judged marker
     - the same 11 as the first revision's release run
   * - change-order revision, seed 1
     - pass, no judged marker
     - 11 of 14: 49,0, 50,1 to 50,5, 51,2 to 51,6
   * - first revision, seed 2
     - pass, no judged marker
     - 12 of 14: 49,0, 50,0 to 50,5, 51,0, 51,2, 51,3, 51,5, 51,6
   * - change-order revision, seed 2
     - pass, no judged marker
     - the same 12 as the first revision's seed 2

Together the three samples of each revision checked 13 of its 14 fix
windows, all clean (every marker in them lies in a rule that stock blocks
break too). Window 51,1, whose only change is one M5 wire with no via, was
checked by none of them and stays unchecked. The seed-2 runs
(``-j 7``) ran after the release rebuild, on the development build, in
48 minutes each. The router reported no violation on that wire, which it
routed against the held wiring of the base.
