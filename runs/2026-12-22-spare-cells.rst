Spare cells in both levels
==========================

Release 1.0 had no spare cells, so a functional fix after the base layers
would have needed every layer again. Release 1.1 carries clusters of spare
gates and flops in the partition and the top (Specification of ELMSHORN-SNF,
section Spare cells), placed by the placement script from the placed logic.
The RTL, the scan chains and the clock tree's structure are those of 1.0.

.. image:: ../doc/images/snf_core_spares.png
   :alt: Partition with its 27 spare clusters marked in red

.. image:: ../doc/images/elmshorn_snf_spares.png
   :alt: Top with its 15 spare clusters over the logic and 3 at the stream ports

How the plan was reached
------------------------

The first layout put a cluster in every 36 um tile that held any cell after
global placement. At the top that gave 55 clusters and 935 cells, 6.4% of
the top's placed cells, because the synthesized buffers that the later
repair removes were still spread along both channels. The tiles now count
gates and flops only, and a tile gets a cluster only where some of its logic
lies more than the cover distance from every cluster so far. With a cover of
32 um the partition's window-buffer region still held a register 40.1 um from
the nearest NAND2, because detailed placement had pushed its cluster out of
the region, so clusters that start in a region now join its group. The flops
of a cluster first started on the register nearest the cluster; in lane
columns where that register lay 25 um away, logic 44 um from the nearest
spare flop remained, so the flops move onto a register only within 12 um.
With a cover of 26 um every level met the 40 um reach.

The spare flops' clock pins are tied, and the floorplan check measures each
one's distance to the nearest cell on a leaf net of the routed tree. The
worst was 26.3 um in the partition and 25.2 um in the top, so the stated
leaf reach is 30 um. The gate clusters at the top's stream ports have no
flops: the spike pins' site of the change order lies 190 um from the nearest
leaf net.

.. list-table:: Layouts of the development build (commit ``1ded60b``)
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Farthest logic from a spare of each kind
     - Farthest spare flop from a leaf net
   * - partition
     - 27
     - 459
     - 32.1 um
     - 26.3 um
   * - top
     - 15 over the logic, 3 at ports
     - 294
     - 28.0 um
     - 25.2 um

The check seen failing
----------------------

The floorplan check's spare items were run on two altered layouts of that
build. With three partition clusters removed from the placed DEF::

   FAIL  core spare count: 408 spares in 24 clusters (plan 25 over the logic and 0 at ports), ...
   FAIL  core spare reach: ... ao21 57 cells, worst 56.2 um at _32572_, ...

With one spare flop of the routed partition moved to (1, 1) um::

   FAIL  core spare flops by clock leaves: 108 spare flops, 271 leaf nets; the farthest flop is 41.7 um from a cell on a leaf net (spare_5_0_flop_2), at most 30

Sign-off with the spares
------------------------

Before the release rebuild, the sign-off command ran on the development
layouts. The partition's whole run gave ``SIGNOFF PASS`` (31 checks) on the
first layout with spares, 29 clusters. Both revisions of the top ran every
check but DRC, the bench, coverage and mutants, and passed all of them
(structure, equiv, rtl, lvs, frozen, gatesim, slack, ir among them); goals
failed there only for want of the bench's figures. The command needed no
setting for the spares: ``structure``, ``equiv`` and ``rtl`` accepted the
unloaded, tied cells as they are. The flow's own constraint check lists the
spare flops' tied clock pins as unclocked, and lets them through while the
pin's net is a spare's tie.

Release 1.0 against release 1.1
-------------------------------

Both columns come from the clean release rebuilds with the release bars:
release 1.0 from commit ``b5c8b37``, release 1.1 from commit ``abc4973``
(run record Release 1.1: one clean rebuild of both revisions with spare
cells). Slacks are the sign-off command's, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup slack at SS: partition, top, change order
     - +48.6, +143.8, +34.4
     - +73.3, +155.9, +49.1
   * - hold slack at FF: partition, top, change order
     - +16.8, +16.8, +16.8
     - +10.6, +16.8, +16.8
   * - flat timing, first revision: setup at SS, hold at FF
     - +40.0, +16.0
     - +62.5, +16.3
   * - partition utilisation, placed (floorplan check)
     - 53.53%
     - 53.73%
   * - placed cells: partition, top
     - 34,443, 14,561
     - 35,356, 14,772
   * - spare cells: partition, top
     - none
     - 459 in 27 clusters, 294 in 18 clusters
   * - static IR drop VDD and VSS: partition
     - 0.521%, 0.538%
     - 0.521%, 0.538%
   * - static IR drop VDD and VSS: top
     - 1.594%, 1.628%
     - 1.593%, 1.627%
   * - power at TT on the workload: partition, whole block
     - 79.4 mW, 331.3 mW
     - 79.35 mW, 331.0 mW
   * - change order: cells added and moved (limit 291)
     - 32 and 53 (85)
     - 45 and 55 (100)

The partition's worst hold path is now the one from the port ``scan_in[0]``
to a lane register's scan input (in 1.0 it ran from ``cfg_data[10]``). It is
met with less in hand than in 1.0. The flat timing of the whole block, which
times the partitions inside the top, reads +16.3 ps. Power moved by less
than 0.5%, as any new placement moves it, and the drop is set by the
memories' currents, so it did not change.
