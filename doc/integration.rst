Integration notes for ELMSHORN-SNF
==================================

ELMSHORN-SNF (``elmshorn_snf``) is a hard block of 1015.85 x 169.29 um that
holds the processor's spiking neuron fabric, with 1,024 neurons and 40,960
synapses. It sits between the sensor front end to the north and the MCU
subsystem to the south, takes sensor events on an AXI4-Stream input, sends
spikes on an AXI4-Stream output and is configured over APB. Inside it are four
hardened neuron cores (``snf_core``) and the top's own logic in a hub in the
middle of the strip. The chip sees only the top. Its behaviour at the ports is
specified in the Interface of ELMSHORN-SNF, and its design in the
Specification of ELMSHORN-SNF.

The block is delivered in two revisions, each with its own GDS, views and
sign-off configuration, so that the chip can take either. The first revision
has the spike pins in the west third of the south edge. The change-order
revision, for the next stepping of the MCU subsystem, moves them to the east
third and widens the budgets of both streams. Everything else is the same in
both, and where a figure differs, the tables below give it for each.

Pins
----

Every signal pin is on M5, on the north or the south edge. Pins of
ELMSHORN-SNF lists each pin with its direction, layer, edge and position, one
section a revision, read from the revision's LEF abstract.

.. list-table::
   :header-rows: 1

   * - Port group
     - Pins
     - First revision
     - Change-order revision
   * - clock and core reset
     - ``clk``, ``rst_n``
     - north, above the hub
     - unchanged
   * - sensor stream
     - ``sensor_tdata[31:0]``, ``sensor_tvalid``, ``sensor_tlast``,
       ``sensor_tready``
     - north, above the hub
     - unchanged
   * - spike stream
     - ``spike_tdata[15:0]``, ``spike_tvalid``, ``spike_tlast``,
       ``spike_tready``
     - south, west third, close to its east end
     - south, east third, close to its west end
   * - APB
     - ``pclk``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
       ``apb_pready``, ``apb_pslverr``
     - south, below the hub
     - unchanged
   * - scan
     - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - south, below the hub
     - unchanged

Budgets and port electrical
---------------------------

A budget is the delay outside the block, each way, counted from the mean
clock arrival at the block's port registers (see Clocks). The chip should
therefore balance its own registers on these paths against that mean, not
against the block's earliest or latest register.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - First revision
     - Change-order revision
   * - ``sensor_*``
     - ``clk``
     - 470 ps
     - 590 ps
   * - ``spike_*``
     - ``clk``
     - 470 ps
     - 645 ps
   * - ``apb_*``
     - ``pclk``
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - ``clk``
     - 200 ps
     - 200 ps
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``pclk``
     - 200 ps
     - 200 ps
   * - ``scan_en``
     - both
     - 200 ps
     - 200 ps
   * - ``rst_n``, ``presetn``
     - none
     - asynchronous, 1,176 ps from the pin to the synchronisers
     - unchanged

The port electrical is the same in both revisions and in both modes: every
input is driven by a ``BUFx4_ASAP7_75t_R`` and every output is loaded with
10 fF. Clock uncertainty is 30 ps for setup and 8 ps for hold, with 5%
on-chip variation. In the shift mode the functional ports keep their
revision's budgets. The Specification of ELMSHORN-SNF, section Budgets,
derives the time that each budget leaves inside the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 850 MHz (1.176 ns) in operation, 100 MHz in shift
   * - ``pclk``
     - 100 MHz (10 ns), asynchronous to ``clk``

``clk`` gets a tree along the north channel that balances each partition's
clock pin against the partition's own insertion delay, and the hub's
registers against the partitions. ``pclk`` has a small tree at the hub's
south side. The clock trees of both revisions are the same, since the change
order froze them. The table gives the insertion delay from each clock pin to
the block's registers, which the chip's tree must balance against.

.. include:: clock_insertion.rst

Every memory clock pin is behind a clock gate of its own, enabled in the
cycles that access the memory, and the block's registers are mostly behind
gates that close when their unit is idle. With ``clk`` running and no event
or APB access, no memory sees a clock edge. The chip's clock tree sees the
same load on ``clk`` in every cycle, since the gates sit inside the block.

For example, at SS the hub's port registers see ``clk`` about 491 ps after the
pin, so a chip register that launches into ``sensor_tdata`` should be clocked
about 491 ps after the edge at the block's ``clk`` pin, and its data must then
reach the pin within the budget.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low and asynchronous to either clock. Each is synchronised inside the
block by two flops in its own domain, and every flop resets synchronously, so
both clocks must run while their resets are low. The power-up sequence is:

#. Start ``clk`` and ``pclk`` and hold ``scan_en`` at 0.
#. Pull ``rst_n`` and ``presetn`` low, ``rst_n`` for at least three ``pclk``
   periods and ``presetn`` for at least two.
#. Release both. ``sensor_tready`` rises after the third ``clk`` edge after
   ``rst_n`` rises, so the first sensor beat can transfer on the fourth. From
   the second ``pclk`` edge after ``presetn`` rises, an APB access is
   accepted and completes normally.
#. Wait for ``STATUS.READY``. The cores clear their membranes first, and
   ``READY`` rises after the 37th ``clk`` edge after ``rst_n`` rises, 35
   cycles after the reset ends inside the block (the Interface of
   ELMSHORN-SNF, section Resets). Core-window accesses before that end with
   ``apb_pslverr``.

A reset of one domain alone is allowed at any time. While the core domain is
in reset ``sensor_tready`` and ``spike_tvalid`` are low, so neither stream
transfers, and an APB access that the core domain has not answered ends with
``apb_pslverr``. The Interface of ELMSHORN-SNF, section Resets, gives the
edges exactly and what the ports show in the first cycle after each reset.

Power and IR drop
-----------------

The block's supply pins are its VDD and VSS straps on M9, which alternate
along the whole strip and each run the die's full height. Pins of
ELMSHORN-SNF gives their count, width and pitch for each revision, and both
revisions have the same grid. The block is routed to M7 and uses M8 and M9
for its grid. Each partition has its supply pins on M6, and the top's M8
straps join them through M7.

Static IR drop must stay within 3% of the supply on each rail, measured at the
typical corner (0.7 V, so 21 mV). The drops of the block's two levels add, so
the limit is shared as 2.0% (14 mV) for the top, from its M9 pins down to
every top cell and to each partition's M6 pins, and 1.0% (7 mV) inside each
partition, below its M6 pins. The drop in the chip grid above the block's M9
pins is outside these shares and belongs to the chip's own budget.

Power is given in three windows of the workload run (Specification,
section Power windows): the steps, where the fabric runs timesteps without a
pause; idle, with the fabric configured and stopped and ``clk`` running; and
the whole run, for comparison with earlier releases. Sign-off takes its power,
and the IR drop, over the steps. The chip should size its supply for the steps
figure and its standby budget for the idle figure, both at TT.

The sign-off figures add the specification's fixed figures for the memories
(3.0 mW for each 256x128 SRAM and 0.8 mW for each 32x46 register file) to the
power that the memories' Liberty views give, and these fixed figures do not
depend on activity. The idle figure below therefore counts the cells and the
memories as their Liberty views give them, without the fixed figures. The top's
IR run loads each partition's M6 pins with the partition's whole power from its
own run of the same window, so the drops analysed are a bound above the
specification's case.

.. include:: power_windows.rst

The split of each level's sign-off power over the steps into cells, macros by
Liberty and the specification's figures:

.. include:: power_split.rst

Scan
----

``scan_en`` must be held at 0 in functional operation. In the shift mode it is
1, both clocks run at 10 ns and every clock gate is open. Capture uses the
functional paths at the shift period. Chains 2c and 2c+1 run through core c
(``scan_in[2c+1:2c]`` to ``scan_out[2c+1:2c]``), chain 8 through the top's
``clk`` flops and chain 9 through its ``pclk`` flops. No chain mixes the two
clocks, and both revisions have the same chains.

.. include:: scan_chains.rst

Macros
------

The block holds 42 SRAMs ``fakeram_256x128`` (ten in each core and two in the
hub) and 16 register files ``fakeregfile_32x46`` (four in each core). They
are black boxes: the block's GDS holds a cell of each name with no shapes, so
the chip's GDS merge must supply the ``fakeram_256x128`` and
``fakeregfile_32x46`` layouts that match the platform's LEF abstracts. The
block's LVS and DRC took them as their LEF pins. The memories have a typical
Liberty view only, so every path through them is timed with a 10% derate and
their timing and power figures are estimates.

Spare cells
-----------

Both levels carry spare cells for a later fix in the metal layers alone
(Specification of ELMSHORN-SNF, section Spare cells). They are named
``spare_SITE_KIND_N``, with the cluster's tie cell ``spare_SITE_tie`` and its
net ``spare_SITE_low``. A cluster over the logic holds two inverters, two
buffers, two NAND2, two NOR2, an AO21, an OA21, two XOR2 and four ``SDFHx1``
flops, and the top has three more clusters of the gates alone at its stream
ports. Every input is tied low through the tie cell and every output is open.
A fix takes the inputs that it needs off the tie net and wires the cells in
metal.

The spare flops' clock, scan input and scan enable are tied too, so they are
on no scan chain and no clock net, and the chains keep the lengths given
under Scan. A fix that uses a spare flop joins its clock pin to the leaf net
of a nearby register, which lies within 30 um, and splices the flop into that
register's scan chain, so that full scan is kept. Release 1.2's fix did so
for its one flop.

Every gate and flop of the design lies within 40 um of a spare of each kind.
The spares are in the hand-off netlists, the GDS and the LVS, and their
leakage is in the power figures. They are fixed and marked ``dont_touch`` in
the layout, and the chip's tools should leave them in place as well.

Change order
------------

The change-order revision is an ECO on the signed-off database of the first.
Its clock tree is frozen, with no clock cell added, removed, resized or moved,
the partitions stay as signed off, and at most 2% of the top's instances are
added or moved. The revision is proved equivalent to the unchanged RTL and
signed off against the same limits with the new pins and budgets.

The ECO moves the 19 spike pins to the east third, 6 um east of its start,
and takes along the cells that serve only the port (its port buffers, the
repeaters behind them and the tie cell of the constant bits). The wider
budget of ``spike_tready`` and its longer wire leave the hub's logic behind
that input less time than the first revision gave it, so the 26 cells between
the input's repeaters and its first registers may be resized too and are
placed again on the free sites nearest their own. The ECO then repairs those
nets with every other cell and net held, and places the new cells on free
sites in place of fill. In release 1.3 it added 44 cells and moved 74 (118
against the sign-off configuration's limit of 291), changed no cell on a
clock net and no spare, and left the logic's function, the ports and the
outline as they were.

STATUS.DROPPED
--------------

Bit 5 of ``STATUS``, ``DROPPED``, reads 1 exactly while one of
``DROP_ORDER``, ``DROP_RANGE`` and ``DROP_OVERFLOW`` is nonzero and is cleared
with them by a ``DROP_CLEAR`` write or a core reset (Interface of
ELMSHORN-SNF, section Register map). Firmware that reads ``STATUS`` once a
timestep learns from that read whether sensor events were lost, and reads the
three counters only then. Release 1.2 made the bit in the metal layers of
release 1.1, as two fixed revisions that stay with release 1.2's commit.
From release 1.3 on the bit is in the RTL of both revisions.

Hand-off views
--------------

``make signoff`` builds both revisions from a clean checkout and signs them
off, and ``make handoff`` then collects each revision into a folder of its own
(``build/handoff/elmshorn_snf`` and ``build/handoff/elmshorn_snf_eco``) with a
manifest that gives every file's size and SHA-256, the commit built and the
sign-off runs that judged it. The manifests of the release are committed in
``handoff/``, and ``make handoff-compare`` holds a rebuilt hand-off to them.
The LEF and Liberty views of the partition and of both revisions are also
committed in ``views/``, and each level's sign-off run compares them with the
rebuilt ones.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the top with the partitions' layout merged in, and the partition's own;
       memories as empty cells
   * - LEF
     - abstracts of the top and the partition, with signal pins on their edges;
       the top's supply pins are its M9 straps
   * - Liberty
     - slow (SS), typical (TT) and fast (FF) timing models of the top and the
       partition
   * - netlist
     - Verilog of the final layouts with the scan chains, the top with its
       partitions as instances
   * - SPEF
     - parasitics of the top and of the partition, one file each for all three
       corners
   * - SDC
     - constraints of the top and of the partition for each mode (``func``,
       ``shift``) and corner, such as ``elmshorn_snf_func_SS.sdc``
   * - sign-off configuration
     - the limits and settings that the revision was signed off with, and each
       level's verdict and figures

Constraints
~~~~~~~~~~~

The constraints that sign-off reads count every port budget from one
register's clock arrival: the register nearest the mean arrival of its clock,
which a procedure of the sign-off command (``at_mean_arrival``) finds in the
routed layout. The chip's timing run has no such procedure, so ``make
handoff`` writes the constraints out. For each level, mode and corner it reads
the source constraints in an OpenSTA session of the level's final netlist and
SPEF, with the partitions as their Liberty views, and takes the register that
the procedure picked there. In the hand-off file that register stands as the
``-reference_pin`` of every port delay of its clock, and the header gives the
clock's mean arrival. The rest is the source text, with the files that it
reads put in place and the helper left out, and the file ends by setting every
clock propagated, since the budgets count from the clock tree.

The register nearest the mean is not the same at every corner. In the first
revision, for example, the ``clk`` budgets count from
``u_apb_target.access_data[19]`` at SS (mean arrival 532.5 ps) but from
``u_fabric_regs.frame_data[2]`` at FF (333.6 ps), so each corner must be timed
with its own file. We chose to write the source text out rather than the
timer's own ``write_sdc`` result, which holds the same constraints port by
port in a session's units, without the reasons for the exceptions.

``make handoff-sdc`` holds these files to the source constraints. For every
level, mode and corner it times the hand-off netlist and SPEF twice, once with
the hand-off file alone and once with the source constraints, and compares the
worst setup and hold slack of the level and of every data port. It fails when
any of them differs by more than 1 ps, when a file is missing, or when a
session gives no figure. The port slacks are compared because a wrong
reference register or budget often leaves the level's worst path alone.
``make handoff`` runs the check and writes the manifests only when it passes.

Parasitics
~~~~~~~~~~

Each level has one SPEF file, which serves SS, TT and FF alike. The PDK has
one set of extraction rules, and its corners differ in their cell libraries,
not in wire resistance and capacitance, so the sign-off run extracts the same
parasitics at every corner. ``make handoff`` compares the three extractions of
each level's sign-off run and stops if they differ, because one file could
then not serve all three.

Abstracts and supply pins
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's abstract keeps the exact metal within 1 um of the die's edge, so the
rails and the lower straps end there in short pieces on M1, M2, M6 and M8.
Those pieces are listed as obstructions, so that they still block, and the
supply pins of the top hold only the M9 straps, where the chip connects.

The partition's abstract is read only by the top's own flow and is left as it
was built. Its supply pins are its M6 straps, 29 of each net across its full
width, on which the top's M7 and M8 grid lands. Beside them it lists as pin
shapes the cut ends of its M1 and M2 rails at its east and west edges, short
pieces at the ends of the M6 straps, and for ``VSS`` 62 short M5 pieces on its
south edge. The top's grid does not use them.

Liberty views
~~~~~~~~~~~~~

Each Liberty view is written in a session that loads only its own corner,
since with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the chip. The views are written from
constraints without the ports' driving cell, so that no arc counts the
driver's delay twice. The chip's own timing should add its real drivers and
loads.

Known limits
------------

* The sign-off command does not hold the change-order revision's functional
  SDC to its 590 and 645 ps stream budgets. With those entries set for the
  functional mode as well, it still passed the first revision's 470 ps SDC
  in that revision's place. The revision's own functional SDC sets 590 and
  645 ps, and its slack is timed with them. ``make eco-budgets`` reads the
  budgets back from that SDC and fails below 590 or 645 ps.
* The hand-off constraints keep the source's one Tcl condition, which sets
  ``scan_en`` to 0 by case analysis in the functional mode unless the layout
  flow asks for shift paths to stay timed. A reader without Tcl must take
  that line as an unconditional ``set_case_analysis``.
* The scan ports carry 200 ps budgets, taken from the partitions' ``scan_en``,
  because the specification gives none. The chip's test plan must give its
  own before the shift-mode constraints are final.
* Power and IR drop count each memory with its Liberty power and the
  specification's figure together, because the sign-off checks add the two.
  The drops are a bound above the specification's case, and the power a
  bound above what the specification's memories would draw.
* The memories have typical views only, so paths through them and their power
  are estimates, and the power comes from a simulation without cell delays,
  which leaves out glitch power.
* The Liberty views give the clock tree paths without derating. The flat
  timing of both levels reads them with the 5% derate and was run at SS and
  FF only, so the TT insertion rests on the views alone.
* DRC ran on the windows that the sign-off command samples (77 of 384 in the
  partition, 347 of 1,734 in the top), not on the whole die, and without the
  memories' layouts. The chip's DRC and LVS of the merged GDS cover the rest.
