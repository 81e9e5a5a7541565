Trial synthesis: choosing LANES
===============================

The core was synthesized at the slow corner with the flow's own synthesis
script and constraints (1.176 ns, 30 ps setup uncertainty, 5% derates), once
for each accepted value of ``LANES``, from commit ``afad711`` with only the
constant in ``snf_pkg`` changed in a scratch copy. The counts are standard
cells of the synthesized netlist without the macros, buffers and ties (the
sign-off command's ``logic_cells``). Synthesis trades unused slack for area,
so the estimated slack is a few picoseconds either way in all three.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Distance from 26,000
     - 256x128 SRAMs per core
     - Synapses in the fabric
     - Worst estimated slack (ps)
   * - 3
     - 19,392
     - 6,608
     - 6
     - 24,576
     - +12 (fire unit leak)
   * - 4
     - 23,726
     - 2,274
     - 8
     - 32,768
     - -4 (membrane read-modify-write)
   * - 5
     - 27,865
     - 1,865
     - 10
     - 40,960
     - +5 (membrane read-modify-write)

``LANES`` = 5 is nearest the planned 26,000 cells, so the fabric has five
lanes a core: 42 SRAMs of 256x128 and 16 register files in all, and 40,960
synapses. The partition grows by two SRAM columns, and its width is set again
from the placed area at 53% utilisation. The lane logic between a lane's two
SRAMs then narrows from about 20 um to about 14 um, because the outline must
stay six times as long as it is high.

The bench was rerun with the cases regenerated for five lanes. All eleven runs
pass, and the workload's ``STEP_CYCLES`` stays at 646, since the fifth lane's
words hold no matching entry in that load and stream alongside the others.
