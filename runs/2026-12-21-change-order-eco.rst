Top: the change-order ECO
=========================

The change order moves the spike port to the east third of the south edge
and raises the stream budgets, to 645 ps each way for the spike port and
590 ps for the sensor port. The ECO is ``flow/elmshorn_snf/eco.tcl`` on the
signed-off database ``build/elmshorn_snf/final/final.odb``, run by
``make eco-elmshorn_snf`` with the constraints
``constraints/elmshorn_snf_eco_func.sdc`` and ``_eco_shift.sdc``. These
source the frozen modes and set the two ports' delays again. The frozen
RTL, constraints and scripts are unchanged, and ``make final-elmshorn_snf``
printed "up to date" for every stage of both levels before and after the
work.

What the ECO does
-----------------

The 19 spike pins move from x = 325.3 to 332.6 um to x = 683.2 to 690.3 um on
the south edge. They start 6 um east of two thirds of the die (677.2 um), in
the frozen order, on M5 tracks that the supply straps leave free. The cells
that serve only the port go with them: the port buffer of each pin, the
buffers and inverters behind each output back to the first cell that also
drives other logic, the two buffers behind ``spike_tready`` up to its first
gate, and the tie cell of ``spike_tdata[14:10]``. That is 67 cells. Each
chain is spread evenly along its way from the cell that stays (at the
output registers, at y = 130 um in the hub) down the hub and east along the
south channel to its pin.

Every other cell is locked, and every other cell and net is kept from
sizing and buffering, so the repair works on 81 nets alone. After the repair
each moved or new cell takes the nearest free sites, where only fill stood,
and the fill on those sites is removed. The changed nets are routed again
(``global_route -end_incremental`` and ``detailed_route``), the gaps get fill
named ``ECO_FILL_*``, and the stage runs the same checks as the route stage.
It took 16 s.

.. list-table:: Changes against the signed-off database (ECO stage on the layout of commit ``13cb8a0``)
   :header-rows: 1

   * - Figure
     - Count
   * - cells added (buffers)
     - 32
   * - cells moved
     - 53
   * - added plus moved, against the limit of 291 (2% of 14,565 logic cells)
     - 85
   * - cells resized
     - 37
   * - cells removed (repeaters that the repair took out)
     - 14
   * - nets routed again
     - 99
   * - fill removed and added
     - 68 and 240
   * - cells on clock nets changed
     - 0 of 3,142

The counts are the stage's own (``FLOW-ECO`` lines of its log). The sign-off
``frozen`` check of the revision's whole run gave the same counts and passed
``ports``, ``clock_tree``, ``logic`` and ``outline``; its goal
``eco_cells_changed`` read 85. Fill is not counted there. The stage itself
fails when the sum passes 2% of the logic cells or when any cell on a clock
net differs. Both were seen to fail on a copy of the script, once with the
limit cut to 0.5% and once with a clock leaf buffer resized before the
comparison (``FLOW-FAIL: 1 cells on clock nets changed, such as
clkbuf_leaf_84_clk``).

Slack
-----

Setup at SS and hold at FF in the functional mode, in ps, on the layout of
commit ``13cb8a0``. The flow's figures are from its own extraction at the end
of the route and ECO stages (``summary.txt`` of each), and the sign-off
figures from the revision's whole run.

.. list-table::
   :header-rows: 1

   * - Layout and budgets
     - Worst setup
     - Worst hold
     - Run
   * - first revision, 470 ps budgets
     - +137.7
     - +16.0
     - route stage (flow)
   * - ECO, new budgets
     - +38.0
     - +16.0
     - ECO stage (flow)
   * - ECO, new budgets
     - +34.4
     - +16.8
     - whole sign-off run of ``signoff/elmshorn_snf_eco.toml``

The worst path of the ECO runs from ``spike_tready`` through its buffers and
the output stage's enable logic to ``u_spike_port.out_data[10]``.

Proof and checks
----------------

``make equiv-eco-elmshorn_snf`` proves the ECO's netlist equal to the
unchanged RTL in 11 s, with scan held off, both clocks named and the
partitions compared at their pins. With one inverter of
``spike_tdata[0]``'s path swapped for a buffer in a copy of the netlist, the
same job ended NOT-EQUIVALENT at ``spike_tdata[0]``.

``python3 scripts/check_floorplan.py --eco`` holds the ECO's layout to the
floorplan targets with the spike pins in the east third, within 20 um of its
west end. It passes on the ECO and fails on the signed-off layout
(``FAIL top pins spike_*: 19 of 19 pins misplaced``).

Two runs of the ECO's configuration ``signoff/elmshorn_snf_eco.toml``:

.. code-block:: text

   signoff run signoff/elmshorn_snf_eco.toml --only frozen,sdc,slack,routing,placement,clocks,equiv -j 4
   PASS  placement    4 of 4 items passed
   ERROR frozen       error run: ... incompatible database schema revision 0.139 > 0.129
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed

   signoff run signoff/elmshorn_snf_eco.toml --only frozen,goals -j 4
   PASS  frozen       4 of 4 items passed
   ERROR goals        1 of 2 items passed
           error bench_step_cycles: this run measured no figure bench_step_cycles

The goals run left the bench out, so only the ECO's own goal
(``cells_added + cells_moved`` at most 291) was judged. A third
run, with ``--only electrical,constrained,exceptions,macros,grid,structure,antenna``,
passed all six and gave N/A for ``antenna``, since the kit has no antenna
rules.

What failed on the way
----------------------

**Repair across the whole top.** With the other cells only locked, the first
repair added 1,339 buffers on 153 nets and resized 426 cells all over the
top, and the estimated setup slack fell to -79.8 ps. Locking holds cells in
place but does not stop their sizing or the buffering of their nets. Every
cell and net outside the ECO is now kept from both while the repair runs.

**Repeaters left behind.** Moving the port buffers alone left each spike
output's repeaters in the west part of the south channel, so the paths ran
west and back east. The estimate read -147.4 ps before repair. The chains
now move with their pins, spread along the way.

**The input chain.** With only the buffer at ``spike_tready`` moved, the
repair could not size the buffers behind it, and the path stayed at
-2.7 ps on estimated wires. Those buffers now join the chain. On the layout of commit ``13cb8a0`` the
estimate at the end of the repair reads -22.4 ps, while the extracted layout
reads +38.0 ps in the flow and +34.4 ps in sign-off. The estimated clock
insertion delay at the port registers is about 100 ps longer than the
extracted one, so the port paths read worse in the estimate.

**The start of the frozen check.** The check could not read ``final.odb``
(database schema 0.139 against 0.129), so the configuration names the
``final.def`` that the same stage wrote from it.

**The proof of the top.** The project's proof wrapper had only been used on
the partition. On the top it first stopped because the partition's Liberty
was not read (``there is no module ... 'snf_core'``), and then gave no answer
after 539 s with ``clk`` as its only clock. It now reads the hardened blocks
that the block's settings name and takes the clocks from ``EQUIV_CLOCKS``
(``clk pclk`` for the top, with the control rule off), which proved the ECO
in 11 s. The partition's proof still passes with it.

On the rebuilt top
------------------

The top's whole sign-off run then failed static drop, and its M7 straps went
to half the pitch (``2026-12-21-whole-signoff``). The ECO ran again, unchanged,
on the rebuilt database of commit ``13cb8a0``:

.. code-block:: text

   FLOW-ECO: moved, before repair: setup -159.7 ps, hold 47.2 ps at SS
   FLOW-ECO: repaired: setup -22.4 ps, hold 47.2 ps at SS
   FLOW-ECO: 85 cells placed on free sites, 68 fill cells removed
   FLOW-ECO: added 32, moved 53, resized 37, removed 14 of 14561 logic cells; fill added 240, removed 68

The extracted layout reads +38.0 ps of setup at SS and +16.0 ps of hold at FF
in the flow, and the flat timing of the revision with its partitions
(``make flat-timing-eco``) reads +40.0 ps and +16.0 ps in the functional mode
and +979.3 and +18.7 ps in shift. ``make equiv-eco-elmshorn_snf`` proves it
equal to the RTL.

.. image:: ../doc/images/elmshorn_snf_eco.png
   :alt: The change-order revision: the spike pins and their route along the south channel to the east third

The whole sign-off run of this revision, ``signoff run
signoff/elmshorn_snf_eco.toml --record``, from a clean clone of commit
``13cb8a0``: It took 95 minutes at ``-j 6`` beside the top's run and gave ``SIGNOFF PASS
elmshorn_snf_eco: 30 passed``, and wrote the revision's rows of
``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 215 s
           ports : 0 changes; clock_tree : 0 changes; logic : 0 changes; outline : 0 changes
   PASS  slack        36 of 36 items passed
           setup/func/SS : 0.034422 ns (at least 0), spike_tready to u_spike_port.out_data[10]$_SDFFE_PP0P_/D
           output_setup/func/SS : 0.059714 ns (at least 0), u_spike_port.out_data[3]$_SDFFE_PP0P_/QN to spike_tdata[3]
   PASS  ir           2 of 2 items passed, 1412 s
           drop/VDD : 1.5943 % (at most 2); drop/VSS : 1.628 % (at most 2)
   PASS  drc          3 of 3 items passed, 5444 s
   PASS  goals        2 of 2 items passed, 0 s
           bench_step_cycles : 646 (at most 700)
           eco_cells_changed : 85 (at most 291)
   SIGNOFF PASS elmshorn_snf_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Hold is +16.8 ps at FF. The worst setup path now starts at ``spike_tready``,
whose two buffers moved east with its pin, and ends at the spike port's
output register in the hub.

What is not checked
-------------------

- The sign-off port budgets hold the new values in the shift mode only. In
  the functional mode the locked entries (470 ps) come first and bind, which
  the ECO's constraints meet with room. A run with the frozen constraints in
  the ECO's configuration failed only in the shift mode (``max at least
  0.59`` and ``max at least 0.645``), which showed this.
- The top's slack comes from the partition's Liberty views, and paths through
  the event-list SRAMs rest on their typical-only model, so they are
  estimates.
- The revision's LEF and Liberty views (``make eco-views-elmshorn_snf``)
  were built after this run and are not read by any check.
