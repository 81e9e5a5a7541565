Integration notes for ELMSHORN-SNF
==================================

ELMSHORN-SNF (``elmshorn_snf``) is a hard block of 1015.85 x 169.29 um that
holds the processor's spiking neuron fabric, with 1,024 neurons and 40,960
synapses. It sits between the sensor front end to the north and the MCU subsystem to the
south, takes sensor events on an AXI4-Stream input, sends spikes on an
AXI4-Stream output and is configured over APB. Inside it are four hardened
neuron cores (``snf_core``) and the top's own logic in a hub in the middle of
the strip. The chip sees only the top. Its behaviour at the ports is specified
in the Interface of ELMSHORN-SNF, and its design in the Specification of
ELMSHORN-SNF.

Ports and budgets
-----------------

Budgets are the delay outside the block, each way, counted from the mean clock
arrival at the block's port registers. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output is loaded with 10 fF. Clock uncertainty
is 30 ps for setup and 8 ps for hold, with 5% on-chip variation.

.. list-table::
   :header-rows: 1

   * - Port group
     - Pins
     - Edge
     - Clock
     - Budget
     - After the change order
   * - sensor stream
     - ``sensor_tdata[31:0]``, ``sensor_tvalid``, ``sensor_tlast``,
       ``sensor_tready``
     - north, above the hub
     - ``clk``
     - 470 ps
     - 590 ps
   * - spike stream
     - ``spike_tdata[15:0]``, ``spike_tvalid``, ``spike_tlast``,
       ``spike_tready``
     - south, west third, close to its east end
     - ``clk``
     - 470 ps
     - 645 ps, pins in the east third, close to its west end
   * - APB
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - south, below the hub
     - ``pclk``
     - 4.5 ns
     - unchanged
   * - clocks and resets
     - ``clk``, ``rst_n`` (north, above the hub), ``pclk``, ``presetn``
       (south, below the hub)
     -
     -
     -
     - unchanged
   * - scan
     - ``scan_en``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - south, below the hub
     - both clocks at 10 ns in shift mode
     - none given yet
     - unchanged

``scan_en`` must be held at 0 in functional operation. In shift mode it is 1,
both clocks run at 10 ns, and ``scan_in[2c+1:2c]`` and ``scan_out[2c+1:2c]``
belong to core ``c``, while ``scan_in[8]`` (``clk``) and ``scan_in[9]``
(``pclk``) are the top's own chains.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 850 MHz (1.176 ns), enters at the north edge above the hub
   * - ``pclk``
     - 100 MHz (10 ns), asynchronous to ``clk``
   * - ``rst_n``
     - active low, asynchronous to either clock, low for at least three
       ``pclk`` periods
   * - ``presetn``
     - active low, asynchronous to either clock, low for at least two
       ``pclk`` periods

Each reset is synchronised inside the block by two flops in its own domain,
and every flop resets synchronously. Both clocks must therefore run while
their resets are low. A reset of one domain alone is allowed at any time. The
Interface of ELMSHORN-SNF, section Resets, gives what each does and what the
ports show in the first cycle after it. While the core domain is in reset
``sensor_tready`` and ``spike_tvalid`` are low, so neither stream transfers,
and an APB access that the core domain has not answered ends with
``apb_pslverr``. After a core-domain reset the fabric clears its membranes
before ``STATUS.READY`` rises, about 35 ``clk`` cycles after the reset ends,
and software waits for it before it accesses a core.

The block's clock tree balances each partition against its own insertion
delay. The chip sees one ``clk`` pin and one ``pclk`` pin, and the latency that
the block's Liberty gives at each.

Change order
------------

The next stepping of the MCU subsystem moves its spike receiver. The spike
pins then move from the west third of the south edge (close to its east end)
to the east third (close to its west end), and the spike port's budgets rise
to 645 ps each way. The sensor port's budgets rise to 590 ps each way, because
the front end lengthens its route. Both revisions are delivered, each with its
GDS and its sign-off configuration, so that the chip can take either.

The second revision is an ECO on the signed-off database of the first. Its
clock tree is frozen, with no clock cell added, removed, resized or moved, the
partitions stay as signed off, and at most 2% of the top's instances are added
or moved. The revision is proved equivalent to the unchanged RTL and signed off
against the same limits with the new pins and budgets.

The layout placed the spike output registers at y = 130 um in the hub rather
than at its south side, so each spike net runs about 290 um to the first site
and about 330 um to the second. The ECO moves the 19 pins to x = 683.23 to
690.24 um, 6 um east of the start of the east third, and takes along the 67
cells that serve only the port (its port buffers, the repeaters behind them and
the tie cell of the constant bits). It then repairs those nets with every other
cell and net held, and places the new cells on free sites in place of fill.
The ECO of commit ``13cb8a0`` added 32 cells and moved 53, against a limit of
291 (2% of the 14,561 logic cells), and changed no cell on a clock net. Its
setup slack at SS with the new budgets is +38.0 ps in the flow's own
extraction.

Inside the block the tighter budgets leave 556 ps for the sensor port, whose
registers sit directly behind its pins, and 501 ps for the spike port. The
sign-off command's port check holds the SDC to the locked 470 ps in the
functional mode and to 590 and 645 ps only in the shift mode, because a later
entry can only tighten a locked one of the same name. The ECO's functional SDC
sets 590 and 645 ps, and its slack is timed with them.

Power and IR drop
-----------------

The block's supply pins are its M9 straps, and the chip grid feeds them. The
block is routed to M7 and uses M8 and M9 for its grid. Each partition has its
supply pins on M6, and the top's M8 straps join them through M7.

Static IR drop must stay within 3% of the supply on each rail, measured at the
typical corner (0.7 V, so 21 mV). The drops of the block's two levels add, so
the limit is shared as 2.0% (14 mV) for the top, from its M9 pins down to
every top cell and to each partition's M6 pins, and 1.0% (7 mV) inside each
partition, below its M6 pins. The drop in the chip grid above the block's M9
pins is outside these shares and belongs to the chip's own budget.

The memories count 3.0 mW for each 256x128 SRAM and 0.8 mW for each 32x46
register file, so a core's macros draw 33.2 mW and the block's 138.8 mW before
any standard cell. The top's IR run loads each
partition's M6 pins with that partition's full power, its macros and its
cells, as its own run measured it on the top's workload: 79.4 mW a
partition, and 331.3 mW for the whole block at TT. The top's M7 straps stand
every 5.4 um over the partitions, so that no point of a partition's M6 pins is
far from a join to the top's grid.

Hand-off views
--------------

The first revision is handed over with the views below, built by the
Makefile from a clean checkout (``make final-elmshorn_snf views-elmshorn_snf``
writes them to ``build/elmshorn_snf/final``, ``route`` and ``views``). The
second revision's come from ``make eco-final-elmshorn_snf
eco-views-elmshorn_snf`` (``build/elmshorn_snf/eco``, ``eco_final`` and
``eco_views``), with its own constraints. ASAP7
has one set of extraction rules, so one SPEF serves every corner.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the whole block, partitions merged
   * - LEF
     - abstract with pins on their edges and the M9 supply pins
   * - Liberty
     - slow (SS), typical (TT) and fast (FF) timing models
   * - netlist
     - Verilog of the final layout, with the scan chains
   * - SPEF
     - parasitics, one set for every corner
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes
   * - sign-off configuration
     - the limits and settings that the revision was signed off with

Each Liberty view is written in a session that loads only its own corner,
since with several corners loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the chip. The views are written from
constraints without the ports' driving cell, so that no arc counts the
driver's delay twice. The chip's own timing should add its real drivers and
loads.

What is open
------------

* The scan ports have no budget in the specification. The chip's test plan
  must give one before the shift-mode constraints of the top are final.
* The sign-off command holds the second revision's functional SDC only to the
  first revision's 470 ps stream budgets, as said under Change order.
