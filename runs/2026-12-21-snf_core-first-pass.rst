Partition: first pass to GDS and the whole sign-off run
=======================================================

The five-lane ``snf_core`` was taken from synthesis to a GDS and its hand-off
views with ``make final-snf_core views-snf_core``, from commit ``f1e9660``. The
flow wrote the final database, DEF, netlist and GDS to
``build/snf_core/final`` and the LEF abstract and the SS, TT and FF Liberty
models to ``build/snf_core/views``, under the names that the top's sign-off
configuration reads. Each model is written in a session with one corner from a
copy of the functional SDC without ``set_driving_cell``, and the clock to
output of ``win_credit`` reads 491, 346 and 266 ps in the three, so the corners
are not mixed. All stages together took about 1.5 minutes. The router left no
violation. Global routing left 556 gcell edges over its adjusted capacity, all
with free tracks, so it had no real overflow.

The whole sign-off of the partition was then run once:

.. code-block:: sh

   signoff run signoff/snf_core.toml -j 8

It took 47 minutes and ended in ``SIGNOFF FAIL``, with 25 checks passed and
``clocks``, ``ir`` and ``record`` failed. The fixes below went onto commit
``f812ad7``, which had meanwhile halved the partition's M5 strap pitch and
raised its hold margin. Every check that the new layout touches was then run
again with ``--only`` (listed at the end), and all of them passed.

What failed
-----------

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 1188 s
           fail slew/func/TT: 64.929 ps (at most 60), u_window_buffer.input_data[41]$_DFF_P_/CLK; 45 of 5965 pins over
           fail slew/shift/TT: 64.929 ps (at most 60), u_window_buffer.input_data[41]$_DFF_P_/CLK; 45 of 5965 pins over
   FAIL  ir           0 of 2 items passed, 2793 s
           fail drop/VDD: 2.5337 % (at most 1), 17.7 mV at g_bank[1].u_bank.u_membrane.u_macro (115.844, 97.104)
           fail drop/VSS: 2.6271 % (at most 1), 18.4 mV at g_bank[0].u_bank.u_membrane.u_macro (89.764, 96.336)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for snf_core: run once with --record, and commit it

Clock slew
----------

All 45 pins over the limit hung on one leaf buffer. It drove 48 of the window
buffer's input registers, which stand in a line under the pins from
x = 100.5 to 154.9 um, and it sat at the east end of that line. Every clock pin
off that leaf read 35 ps or less at TT.

The tree builder fills a leaf with as many registers as the fanout limit
allows, so a line of input registers can end up on a single leaf. The clock
tree step now takes at most 24 registers a leaf (``-sink_clustering_size 24``).
We tried bounds on the first pass's floorplan and on the final one, with the
flow's own extraction at TT:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Registers a leaf
     - Worst clock-pin slew at TT (ps)
     - Placed cells
   * - First pass
     - no bound
     - 63.3 (a leaf of 48 over 54 um)
     - 32,689
   * - First pass
     - 16
     - 48.3
     - 33,328
   * - First pass
     - 24
     - 39.7
     - 32,646
   * - First pass
     - 32
     - 65.7 (a leaf of 32 over 35 um of configuration inputs)
     - 33,262
   * - Final
     - no bound
     - 43.2
     - 34,241
   * - Final
     - 24
     - 49.9 (a clock gate, on a leaf of 11)
     - 34,443

A bound of 24 removes the long leaves on both floorplans, and 32 still lets a
line of input registers share one. On the final floorplan the tree happened to
meet the limit without a bound too, so the bound guards against the case
rather than fixing this one layout.

Static drop
-----------

The drop peaks at the membrane register files. The IR check takes each
macro's power from its Liberty and adds the configured 0.8 mW (register file)
or 3.0 mW (256x128 SRAM), so a register file draws 5.5 mW, about 7.9 mA, and an
SRAM 5.4 mW. The macros give 76.2 of the 79.3 mW. An SRAM spread its current
over three strap pairs and read about 1 mV of drop. A register file is only
6.08 um wide, and at the first pass one or two M5 pairs of the 5.4 um core
pitch crossed it. Where there was one, its whole current went up through
three M5 to M6 vias of two cuts each, and the check's current file shows
2.9 mA in one of them.

Commit ``f812ad7`` halved the core's M5 pitch to 2.7 um. A rerun of ``ir`` on
a layout with that pitch read 1.036% on VDD and 1.030% on VSS, still at the
register files, which had two or three pairs each.

The register files now have a macro grid of their own, with M5 pairs every
1.35 um (five over each) joined to their M4 rails and to the M6 straps. This
gives each bank 55 M4 to M5 and 15 M5 to M6 vias on each net, against 22 to 33
and 6 to 9 at the 2.7 um pitch. A first try of this grid with a 2 um halo left
the abutting banks 1 and 2 only three pairs each, because each bank's halo cut
the other's straps, and our own estimate of the drop came out worse than
without it. The grid has
no halo now, and every bank has its five pairs. Sign-off read 0.521% on VDD and
0.538% on VSS.

Record
------

``runs/signoff.csv`` has no row for the partition yet. A row is written by a
whole run with ``--record`` and should come from a run in which every other
check passes, so the item stands in ``signoff/pending``.

Before and after
----------------

Figures are sign-off's. The middle column is a rerun of ``ir`` on commit
``f812ad7``, before the register files had a grid of their own.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - 2.7 um pitch
     - Final
   * - Clock slew at TT (ps, at most 60)
     - 64.9
     - \-
     - 39.0
   * - Static drop, VDD and VSS (%, at most 1.0)
     - 2.53, 2.63
     - 1.036, 1.030
     - 0.521, 0.538
   * - Setup slack, func at SS (ps)
     - +41.7
     - \-
     - +48.6
   * - Hold slack, func at FF (ps)
     - +14.1
     - \-
     - +16.8
   * - Placed cells
     - 32,689
     - \-
     - 34,443
   * - Cell area (um2, no fill, decap or taps)
     - 5,155.6
     - \-
     - 5,292.8
   * - Utilisation (%)
     - 54.20
     - \-
     - 54.58
   * - Power (mW)
     - 79.33
     - \-
     - 79.40
   * - Signal wire (um)
     - 411,749
     - \-
     - 416,201
   * - Router violations
     - 0
     - \-
     - 0
   * - DRC markers judged, and in stock rules
     - 0, 34,188
     - \-
     - 0, 48,807

The extra cells are mostly hold buffers (3,397 against 1,752), after commit
``f812ad7`` raised the flow's hold margin from 20 to 25 ps. The stock-rule
markers grew in the via enclosure rules ``V4.M5.AUX.2``, ``V5.M6.AUX.2`` and
``V2.M3.AUX.2``, which follow the number of supply vias.

The routed layout
-----------------

The picture of the routed partition (``make routed-picture-snf_core``, copied
to ``doc/images/snf_core.png``) shows the ten synapse SRAMs along the south
edge in five lane columns, each pair mirrored about its strip of lane logic,
and every pin in one group at the middle of the north edge above the window
buffer's region. Most of the wiring runs in the middle band, and long M6 runs
cross the SRAM row between the lanes and the membrane banks. The rows in the
north-west and north-east corners hold fill only.

What failed or was not checked
------------------------------

- ``record`` fails, as above.
- The rerun took only the checks that a new layout changes: ``gatesim``,
  ``equiv``, ``rtl``, ``structure``, ``crossings``, ``placement``, ``macros``,
  ``grid``, ``routing``, ``antenna``, ``power``, ``ir``, ``drc``, ``lvs`` and
  the timing group. ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``
  and ``size`` passed in the whole run only. The RTL and the synthesized
  netlist did not change between the two.
- ``drc`` ran the deck on 77 of the die's 384 windows, the check's own sample,
  and does not judge the markers of the 11 rules that stock blocks also break.
- Power and drop are estimates, because the macros have only typical Liberty
  and the budgets stated for them. Paths through the macros rest on their
  typical views with a 10% derate.
- ``levels``, ``goals`` and ``faults`` have nothing to judge at this level,
  and the kit has no antenna rules.
- Hold at FF is +16.8 ps. Flat timing at the top can read a few ps worse
  than the partition alone, which this run did not check.
