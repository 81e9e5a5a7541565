Top level: clock tree, routing and first checks
===============================================

The top ``elmshorn_snf`` was taken for the first time from placement through
the clock tree, setup and hold repair at SS and FF, global and detailed
routing to M7, fill and a GDS that takes the four partitions from the
partition's own GDS. It was then held to the sign-off checks that need no
verdict from the partition: slack, electrical, clocks, placement, routing,
macros and grid. The partition was the five-lane ``snf_core`` as built in
``build/snf_core`` at the time of each run. Each run below is one pass of
``make routed-picture-elmshorn_snf`` (for the third, fourth and sixth with
make's ``-o`` on the partition's stages, so that the partition stayed as it
had been built) and, where it got that far, one run of

.. code-block:: sh

   signoff run signoff/elmshorn_snf.toml \
       --only slack,electrical,clocks,placement,routing,macros,grid -j 8

What the flow does
------------------

``clk`` enters on the north edge above the hub. The tree builder balances the
partitions' clock pins against the insertion delay that their routed timing
view gives (about 255 ps at SS and 155 ps at FF), so the pins are clocked
about 240 ps after the root and the hub's flops about 500 ps after it. The two
event-list SRAMs are taken off the clock net while the tree is built and then
hang, each through a buffer of its own, on the nearest leaf of the hub's
register tree. ``pclk`` gets a small tree of its own at the hub's south side
(its buffers lie below y = 20 um), with 4 ps of skew. Setup and hold are then
repaired at SS and FF with 20 ps of hold margin.

Signals and clocks are routed on M2 to M7. The power grid of the floorplan
stays as it was, with M8 straps over the partitions' M6 straps joined through
M7, and M9 straps as the supply pins. Its V6 cuts are 0.34 by 0.08 um apart,
and its V8 cuts, which were 0.1 um apart, now go at 0.114 um.

Faults met and their fixes
--------------------------

**Unread inputs after the tree.** The clock tree stage stopped on its own
constraint check::

   FLOW-FAIL:   apb_paddr[0]
   FLOW-FAIL:   apb_paddr[1]
   FLOW-FAIL:   apb_penable
   FLOW-FAIL:   sensor_tdata[14]
   FLOW-FAIL:   sensor_tdata[30]
   FLOW-FAIL: check_setup found unconstrained or badly clocked logic

These five inputs drive nothing in the RTL (the byte offset of the APB
address, ``apb_penable``, which the slave does not read because it starts on
``apb_psel``, and the zero bit of each sensor event slot). Once their input
delays count from a reference pin behind the tree, the timer lists them as
unconstrained endpoints. The top's settings now name them, and the check lets a
named port through only while it drives nothing. Naming ``sensor_tdata[13]``
as well was seen to fail the stage (``unread input sensor_tdata[13] drives 1
pins``).

**Partition pins off the top's tracks.** The first detailed route stopped with
``[ERROR DRT-0073] No access point for u_core1/cfg_rvalid (snf_core). 1019
pins have none``. Three partitions and both event-list SRAMs stood at
positions that were not a whole number of track pitches from the die's origin,
so their pins lay between the top's tracks. The floorplan now places each
partition on a multiple of the M5 pitch, keeping the side channels at least
4.05 um wide (the hub becomes 56.33 um wide), and the SRAMs on a multiple of
eight rows (2.16 um), which is also a whole number of M4 pitches.

**The partition's abstract shut its pins in.** With every used layer closed
over the whole partition, and the closure reaching 23 nm past its edge, the
router could reach the pins only by vias inside the closed area::

   [INFO DRT-0199]   Number of violations = 669.
   Viol/Layer          M5     M6     M7
   Short               51    617      1
     8 at ( 103.73 159.23 ) - ( 105.16 159.26 ): pins or wires hemmed in by obstructions or supply wires

The abstract now keeps the real shapes within 1 um of the partition's edge and
closes the rest. With that abstract the top routed with no violations.

**Laid out against the wrong abstract.** The first sign-off run failed routing
with 1,455 markers, every one of them between a top net and a partition near
the partitions' north edge::

   FAIL  routing      5 of 18 items passed, 352 s
           fail rules/Short/M4: 316 ... _02920_ and inst:u_core0 at 139.855 159.222 um ...
           fail rules/Short/M5: 412 ... _02920_ and inst:u_core0 at 139.836 159.211 um ...

The top had been floorplanned against the placed partition's abstract, whose
edge band holds no signal wires, while sign-off holds the layout to the routed
partition's abstract. The top's stages now read the routed views from
synthesis on (``PARTITION_VIEWS``, default ``views``). CI still places the top
against the placed views, which is quicker and needs no routing.

**Merged shapes at the pins.** Against the routed abstract the router left 45
violations, 35 of them M5 spacing at partition pins. The abstract merged the
shapes of its edge band into large rectangles, one of which covered a whole
row of pins. It is now written with exact shapes, and the partition's own
wire on each pin, which the abstract lists as an obstruction over the pin, is
moved into the pin (``scripts/abstract_pins.py``, 167 pins). Metal that
touches a pin in a clean layout is the pin's own net. The top then routed with
no violations, and sign-off's routing and macros checks passed.

**Clock slew next to the SRAMs.** The second sign-off run passed all seven
checks, but the clock slew at a hub flop was 58.6 ps against the limit of
60 ps (``slew/func/TT``, ``u_cfg_master.frame_read_data[28]``). That flop
shares a leaf net with an SRAM's clock pin, which loads the leaf's ``BUFx8``
with 25 fF, about as much as its 32 flops. Each SRAM clock pin now has a buffer
of its own on the leaf, and the worst clock slew fell to 32.0 ps.

**A partition rebuilt under the top.** The third sign-off run failed only
``macros`` (``lef/snf_core: 158 differences from the LEF that the layout was
made with``), because the partition's views had been rebuilt between the top's
floorplan and the check. The top was laid out again against them.

**Core 3 short of the east edge.** Rounding the partitions onto their pin
pitch left core 3 0.036 um short of the die's east edge, and the floorplan
check of CI failed on it (``top channels: ... partitions 0.00 and 0.04 um from
the ends``). The die's length is now the first whole number of sites, from six
times its height up, that is a partition plus a whole number of pin pitches
long: 1,015.848 um instead of 1,015.740 um (6.001 to 1), with a hub of
56.47 um. The floorplan check then passed every item, and the fifth sign-off
run passed all seven checks again.

Figures
-------

Slack is from sign-off, at SS for setup and at FF for hold, in the functional
mode. No run had a negative slack, so WNS and TNS were 0 throughout. In the
last run the shift mode had +980.7 ps of setup at SS and the same hold, the
clock reached the hub's flops 532 ps after the root at SS with 25.6 ps of
skew (11.7 ps among the port registers), and the standard cells took
2,259 um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup slack (ps)
     - Hold slack (ps)
     - Clock slew at TT (ps)
     - Routing markers
     - Verdict of the seven checks
   * - first: top against the placed abstract
     - +77.6
     - +17.5
     - 52.2
     - 1,455
     - routing fails
   * - second: routed abstract, exact edge, pins folded
     - +144.5
     - +16.7
     - 58.6
     - 0
     - all pass
   * - third: SRAM clock buffers (partition rebuilt meanwhile)
     - +113.5
     - +15.9
     - 32.0
     - 0
     - macros fails
   * - fourth: the same flow, laid out again against the rebuilt partition
     - +168.1
     - +16.4
     - 30.7
     - 0
     - all pass
   * - fifth: core 3 flush with the east edge
     - +153.8
     - +16.6
     - 30.6
     - 0
     - all pass
   * - sixth: the same flow against the partition rebuilt after the fifth
     - +152.2
     - +17.3
     - 33.2
     - 0
     - all pass

Global routing
--------------

No gcell edge overflowed its tracks. Global routing reported 1 to 7 edges over
the capacity that the 25% reserve leaves, all with free tracks, where the hub
meets the north channel (6 in the fifth run, before and after repair).

We counted the routed wires that cross the north channel (from the
partitions' edge at y = 159.30 um to the die's edge at 169.29 um) on a
vertical line next to the hub, in the fifth run's final DEF:

.. list-table::
   :header-rows: 1

   * - Line
     - M2
     - M4
     - M6
     - Nets
     - M4 and M6 against 364 tracks
   * - x = 478.7 um, 1 um west of the hub
     - 79
     - 96
     - 68
     - 233
     - 164 (45%)
   * - x = 537.2 um, 1 um east of the hub
     - 67
     - 96
     - 71
     - 228
     - 167 (46%)
   * - x = 450 um, between the hub and core 1's pins
     - 56
     - 65
     - 52
     - 173
     - 117 (32%)

The specification's estimate was 192 signals next to the hub, within 218
tracks (60%) of M4 and M6. The router also takes M2 in the channel's rows, so
M4 and M6 hold 164 to 167 wires there, well inside that budget. M6 also
carries one VDD and one VSS strap of the grid through the channel. The counts
include the clock (10 and 12 wires next to the hub).

What is not checked
-------------------

- DRC and LVS of the merged GDS, IR drop, power, antenna and the logic and
  function groups were not run at the top. The GDS was only seen to build and
  to hold the four partition instances.
- ``levels`` needs the partition's own passing run, which it does not have
  yet.
- The top's slack comes from the partition's Liberty views, not from flat
  timing, and paths through the event-list SRAMs rest on their typical-only
  model, so they are estimates.
- The flow has no IR analysis of its own, so M8 and M9 got no resistance in
  it. Sign-off's ``ir`` uses the kit's values.
