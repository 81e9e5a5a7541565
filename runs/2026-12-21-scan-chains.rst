Scan chain lengths and shift time
=================================

The chip's test plan needs the length of every chain and the time a pattern
takes to shift. We traced the chains of the final netlists of the layouts of
commit ``13cb8a0`` (the partition's layout unchanged since commit
``5c0781e``, the top's first revision, and the change-order revision's
``eco_final.v``) with ``scripts/scan_table.py``, which follows each
``scan_in`` through buffers, inverters and scan flops, and through a
partition's own chains, to the ``scan_out`` that it reaches:

.. code-block:: sh

   python3 scripts/scan_table.py --run "the layouts of commit 13cb8a0" --out doc/scan_chains.rst

It also traces each flop's clock pin back to its clock port. Every chain is
on one clock, and the change-order revision has the same chains as the first,
flop for flop, since the ECO changed no scan connection.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Lengths (flops)
     - Longest
     - Shift cycles a pattern
     - Shift time a pattern at 100 MHz
   * - ``snf_core``
     - 0 and 1, on ``clk``
     - 2,982 and 2,983
     - 2,983
     - 2,984
     - 29.84 us
   * - ``elmshorn_snf``, both revisions
     - 0 to 7 through the cores, 8 on ``clk``, 9 on ``pclk``
     - 2,982 and 2,983 for each core, 2,831 and 86 of the top's own
     - 2,983
     - 2,984
     - 29.84 us

A pattern is the longest chain's shift and one capture cycle, at the 10 ns
shift period of both clocks. Loading a pattern overlaps unloading the one
before, so N patterns take N x 2,984 cycles and one more unload of 2,983. The
top's own chains are shorter than the partitions', so the partitions' chains
set the shift time at both levels. Chain 9 holds only the 86 ``pclk`` flops,
because no chain mixes the two clocks.

The lengths agree with the stitch report of the place stage (``FLOW-SCAN:
chain 1 has 2983 flops``, ``chain 8 has 2831 flops``, ``chain 9 has 86
flops``) and with the scan shift check on the final netlists
(``make scan-shift CHECK_STAGE=final``), which shifted a pattern through
every chain with no wrong bit.

Not covered: capture and the number of patterns, which come from the chip's
test generation, and timing of the scan ports, which still carry the 200 ps
budgets of the shift-mode constraints.

The release rebuild of commit ``b5c8b37`` traced the same chains, flop for
flop, and its scan shift check passed through all twelve with no wrong bit.
