Release 1.3 power: measurement, memory and register clock gates
================================================================

Release 1.2 was signed off at 331.0 mW, averaged over the whole workload run,
most of which is APB configuration and synapse load. An always-on engine
spends its life between timesteps, and the block had no figure for that. We
measured release 1.2 in three windows first, changed what the measurement
pointed at, and measured release 1.3 the same way.

Windows
-------

The windows are defined at the ports (Specification, section Power windows).
The monitor prints the same ends for release 1.2's bench, its partition's
bench and the locked bench of 1.3, since the function is the same:

.. code-block:: text

   FIGURE steps_from_ns 623409
   FIGURE steps_to_ns 626496
   FIGURE idle_from_ns 637394
   FIGURE idle_to_ns 637544

The sign-off command fails a bench with a bind in it ("bench/inside: 1 places
where the bench reaches inside the design: tests/monitors/snf_power_windows.sv:96
bind tb"), although the bind targets the bench's top and watches only the
wires at the design's ports. The monitor therefore runs in our own simulation
of the workload (``make power-windows``), and each level's configuration gives
the steps window as times. The check was seen to fail with a monitor that ends
the window at the first spike beat (624,835 ns against 626,496 ns).

Release 1.2 measured
--------------------

Release 1.2's first revision (``elmshorn_snf_fix``) and its partition were
built from the release's own commit in a build folder of their own, and the
sign-off command's power check ran on them with each window (the partition
with lvs as well, since the top counts a partition's run only when it has read
the partition's GDS). The whole-run figures equal the release's to the last
digit (79.347 and 330.995 mW). ``scripts/power_groups.py`` split each run by
group. Figures are in mW at TT. The block counts four partitions and the top's
own cells and SRAMs.

.. list-table::
   :header-rows: 1

   * - Group, release 1.2
     - Block, steps
     - Block, idle
     - Block, whole run
     - Partition, steps
     - Partition, idle
     - Partition, whole run
   * - memory clock pins
     - 169.445
     - 169.201
     - 169.271
     - 41.216
     - 41.157
     - 41.174
   * - memory leakage
     - 7.476
     - 7.476
     - 7.476
     - 1.805
     - 1.805
     - 1.805
   * - memory read-data nets
     - 0.896
     - 0.000
     - 0.005
     - 0.222
     - 0.000
     - 0.001
   * - clock tree
     - 9.610
     - 6.218
     - 6.278
     - 2.137
     - 1.294
     - 1.308
   * - registers
     - 17.606
     - 8.811
     - 8.926
     - 3.964
     - 1.782
     - 1.811
   * - logic
     - 15.608
     - 0.000
     - 0.185
     - 3.744
     - 0.000
     - 0.037
   * - cell leakage
     - 0.043
     - 0.055
     - 0.054
     - 0.009
     - 0.011
     - 0.011
   * - standard cells
     - 42.867
     - 15.084
     - 15.443
     - 9.854
     - 3.087
     - 3.167
   * - cells and memories, Liberty alone
     - 220.684
     - 191.761
     - 192.195
     - 53.096
     - 46.048
     - 46.147
   * - specification's memory figures
     - 138.800
     - 138.800
     - 138.800
     - 33.200
     - 33.200
     - 33.200
   * - sign-off ``power_mw``
     - 359.484
     - 330.561
     - 330.995
     - 86.296
     - 79.248
     - 79.347

The memory clock pins take 169 mW in every window, idle included, because the
ungated ``clk`` reaches every pin on every edge. At idle they are 88% of the
block's Liberty power. Stopping them leaves about 7.5 mW of memory leakage and
15.1 mW of cells, 11.8% of release 1.2's idle figure, so the registers and the
tree had to give their share as well. By unit, the partition's idle register
power is almost all in the twenty match queues (1.399 of 1.782 mW), whose
entries are clocked in every cycle; the lanes, membrane banks and fire unit
are behind gates that close at idle. At the top the window broadcast holds the
largest ungated group (0.554 mW of registers in the steps). Cell leakage is
0.05 mW of the block at TT, so no threshold voltage was changed.

Changes
-------

Each change is a change of the frozen RTL and names its measurement in its
commit.

.. list-table::
   :header-rows: 1

   * - Change
     - Called for by
     - Flops or pins gated
   * - A gate of its own on each SRAM clock pin and on each register file's
       read and write clock pins, enabled exactly when the port is accessed
     - 41.17 mW of the partition's 42.98 mW of memory power on the clock pins
     - 18 pins a core, 2 at the top
   * - The entries of each match queue clocked only on a push or pop
     - 4,234 of 6,065 flops gated in the partition (69.8%); 1,280 queue
       entries clocked in every cycle
     - 1,280 a core
   * - The window broadcast's three prefetch entries and window register
       clocked only when written
     - 1,270 of 2,970 flops gated at the top (42.8%); 483 of them in the
       window broadcast
     - 483 at the top

The gated share of flops, from ``scripts/gating_share.py`` on the final
netlists of release 1.2 and of release 1.3, rose from 69.7% (4,234 of 6,073
flops, 19 gates) to 90.9% (5,514 of 6,065, 57 gates) in the partition, and
from 42.7% (1,270 of 2,977, 7 gates) to 58.9% (1,753 of 2,978, 13 gates) at
the top. For the whole block that is 66.8% before and 87.4% after. The shares
of 69.8% and 42.8% in the table above were read on the first gated build,
before the match queues and the window broadcast were gated. The top's remaining ungated groups are small pipelines of the stream
ports and the step control (the spike packer 185 flops, the spike stream 170,
the sensor filter 158, the sensor packer 154, the step control 132), each
loaded most cycles of a step.

The tree stages changed with the gates. Both levels now fail unless every
memory clock pin is behind a gate of its own, and fail on a memory clock slew
over 60 ps at SS. The top hangs each event-list gate's clock pin on the nearest
ungated leaf, where it used to hang the SRAM pin itself. On the ungated RTL of
release 1.2 the partition's tree stage stops with::

   FLOW-FAIL: g_bank\[0\].u_bank.u_membrane.u_macro/rclk is not behind a clock gate of its own

Tried and not kept
------------------

* A BUFx4 after each event-list gate gave 64.0 and 64.6 ps of slew at the
  SRAM pins at SS, and the top's tree stage failed. A BUFx8 gives 37.2 ps in
  the release rebuild. In the partition the tree builder buffered every gated
  pin itself (33.7 ps at most).
* The window broadcast's prefetch array, written under three gated clocks,
  became a memory in the mutant prover's synthesis, which then could not model
  the design: no survivor was tried for equivalence and the top's draw fell to
  25 of 30 against a bar of 26. With each entry a register of its own the draw
  passes again.
* On the first gated top, hold repair in the tree stage moved the ``rst_n``
  synchroniser onto the port's own net, and sign-off's electrical check failed
  ``port_buffers``. The tree and route stages now put a buffer back in front of
  any such load. The partition needed none and its layout did not change; in
  the released top the repair left the port buffer in place, and the stages
  added none.
* The spare stage's cover of 26 um took 23 clusters in the partition once the
  match queues were gated, against a plan of 25, and the floorplan check
  failed its spare count. The stage now fills up to the plan's count in the
  fullest tiles without a cluster.
* On the first gated top the change order missed setup at SS by 25.8 ps at
  sign-off (``spike_tready`` to ``u_spike_port.out_last``), since the ECO could
  repair only the moved buffers. The 26 cells between that input and its
  registers are now open to resizing, and the repair may clone gates and swap
  like pins. Sign-off then read +95.0 ps, with 118 cells added or moved.
* ``make signoff`` first stopped at ``make proofs``: the match-queue slot
  proof's file list lacked the queue's new clock gate. With it read, the proof
  passes and its variant fails as before.

Release 1.3 measured
--------------------

The same windows on the release rebuild of commit ``06657bb`` (its sign-off
runs over the steps, ``make power-report`` for idle and the whole run), against
release 1.2, whole block in mW at TT:

.. list-table::
   :header-rows: 1

   * - Figure
     - Steps, 1.2
     - Steps, 1.3
     - Idle, 1.2
     - Idle, 1.3
     - Whole run, 1.2
     - Whole run, 1.3
   * - memory clock pins
     - 169.445
     - 73.137
     - 169.201
     - 0.000
     - 169.271
     - 0.420
   * - clock tree
     - 9.610
     - 7.972
     - 6.218
     - 3.210
     - 6.278
     - 3.276
   * - registers
     - 17.606
     - 12.938
     - 8.811
     - 3.047
     - 8.926
     - 3.168
   * - standard cells
     - 42.867
     - 35.869
     - 15.084
     - 6.307
     - 15.443
     - 6.661
   * - cells and memories, Liberty alone
     - 220.684
     - 117.150
     - 191.761
     - 13.783
     - 192.195
     - 14.561
   * - sign-off ``power_mw``
     - 359.484
     - 255.950
     - 330.561
     - 152.583
     - 330.995
     - 153.361

The steps come down 28.8% in the block and 28.7% in the partition (61.51
against 86.30 mW), against the goals of 15%. At idle the block's cells and
memories take 7.2% of release 1.2's figure, and the standard cells 58.2% less,
against bars of 10% and 30%. The memory clock pins account for most of it: at
idle they draw nothing, and over the steps 43% of release 1.2's, which matches
the lanes reading each SRAM on about a third of a step's cycles. The gated
registers and the tree below the new gates give the cells' share. The
Integration notes give every group of both levels.
