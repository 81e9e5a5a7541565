Whole sign-off runs of both levels, and RTL freeze
==================================================

The first whole runs of the sign-off command on both levels, after the first
pass had brought every layout and timing check of the partition to a pass with
``--only``. Each run is ``signoff run signoff/NAME.toml --record`` from a clean
clone of the named commit, with the layout built by ``make`` from that commit.

Partition
---------

The first whole run (commit ``ca39929``, ``-j 8``, 39 minutes) passed 27 checks
and failed only ``record``, because the pending list still held the row
``snf_core:record:run`` that the run itself then filled::

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row snf_core:record:run: remove the row

Its mutant check passed but left eight survivors, since the partition's
configuration ran only the workload. The configuration now runs every bench
run of the top's testbench, and the row left the pending list. The second run
(commit ``5c0781e``, 60 minutes on a busy machine) gave ``SIGNOFF PASS
snf_core: 27 passed`` and wrote the partition's rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup +48.6 ps at SS, hold +16.8 ps at FF, 36 of 36 items
   * - clocks
     - clock-pin slew 39.0 ps at TT, skew 33.8 ps, port skew 17.7 ps
   * - ir
     - 0.521% on VDD and 0.538% on VSS, at a membrane register file
   * - power
     - 79.4 mW on the workload at TT, 76.2 mW of it in macros
   * - drc
     - 0 violations in 77 of the 384 windows that the command samples, and
       48,807 markers in 11 rules that stock blocks break too
   * - lvs, equiv, rtl, gatesim
     - pass
   * - coverage
     - 100% of lines and branches
   * - mutants
     - 30 of 30, and 19 of 20 in control logic with one survivor: a bank
       arbiter whose priority mask never moves (mutant 106)

Mutant 106 turns the round-robin arbiter of one bank into a fixed-priority one.
It changes no result, because the order of updates to a neuron is free, so
only the step time shows it. The bench's arbitration run now loads every bank
of every core in turn with three lanes against two and bounds each step's
``STEP_CYCLES`` by the round-robin wait. With that run the partition's check
caught 30 of 30 and 20 of 20 (``--only bench,mutants,coverage``, commit
``ab938bc``). The sign-off bench takes at most twelve runs, so the core-reset
sequences moved into the register run.

Top
---

Before the whole run, two checks failed with ``--only`` on the routed top
(commit ``ca39929``)::

   FAIL  structure    4 of 6 items passed, 34 s
           fail constant_output: 5 constant outputs not listed under [[allow]] what = "constant_output": spike_tdata[10], ...
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1], apb_penable, sensor_tdata[14], sensor_tdata[30]
   FAIL  crossings    2 of 3 items passed, 67 s
           fail unlisted/func: 78 crossings with no [[crossing]] entry: u_apb_slave.request (pclk) to u_apb_target.u_request_sync.stage1 (clk), ...

The port bits are those that the interface leaves unread or zero, and the
crossings are the APB handshake's request and acknowledge and its held words.
The configuration lists both with their reasons, and both checks pass.

The first whole run of the top (commit ``88ca173``) failed ``ir``, once each
partition counted with the 79.4 mW of its own run::

   FAIL  ir           0 of 2 items passed, 1254 s
           fail drop/VDD: 2.0783 % (at most 2), 14.5 mV at u_core2 (655.068, 119.16)
           fail drop/VSS: 2.0123 % (at most 2), 14.1 mV at u_core2 (654.84, 108.501)

The worst point is the middle of core 2. A partition's current reaches its M6
pins only where a top M7 strap crosses them, and with the M7 straps every
10.8 um the middle of core 2 lay about 5 um from the nearest strap of each
net, nearly half the pitch, against about 3 um at most for the other three
cores. The M6 pin between the join and that
point carried most of the drop. The M7 straps now stand every 5.4 um (commit
``13cb8a0``), and a ``--only power,ir,grid,slack,routing`` run on the rebuilt
top read:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 483 s
   drop/VDD: 1.5943 % (at most 2), 11.2 mV at u_core1 (360.78, 119.16)
   drop/VSS: 1.628 % (at most 2), 11.4 mV at u_core0 (118.68, 108.501)

That first run had passed every other check it reached, its mutant check
with one survivor (mutant 0, a lane's ``words_left`` stuck at 1 in its merge
condition). No input reaches that mutant, because a lane never fetches past
its length. ``make proofs`` proves this by k-induction on the RTL.

The second whole run of the top, on commit ``13cb8a0``:

It took 71 minutes at ``-j 9`` and gave ``SIGNOFF PASS elmshorn_snf: 29
passed``, with the partition's run as its levels check, and wrote the top's
rows of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 184 s
           setup/func/SS : 0.14378 ns (at least 0), u_window_tx.win_data[33]$_DFFE_PP_/QN to u_core0/win_data[33]
   PASS  clocks       16 of 16 items passed, 1050 s
           slew/func/TT : 32.888 ps (at most 60), u_spike_map.g_core[0].bits[253]$_DFF_P_/CLK; 0 of 2917 pins over
   PASS  ir           2 of 2 items passed, 1286 s
           drop/VDD : 1.5943 % (at most 2), 11.2 mV at u_core1 (360.78, 119.16)
           drop/VSS : 1.628 % (at most 2), 11.4 mV at u_core0 (118.68, 108.501)
   PASS  power        4 of 4 items passed, 1057 s
           total : 331.3 mW on the run test=workload, mode func, corner TT
   PASS  mutants      2 of 2 items passed, 1553 s
           all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed, 4233 s
           note: the deck ran on 347 of the die's 1734 windows; --seed draws others
           note: 149771 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed, 1272 s
   PASS  levels       1 of 1 items passed, 0 s
           snf_core : build/signoff/snf_core/report.json says PASS
   SIGNOFF PASS elmshorn_snf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Coverage of the top is 99.1% of lines and 98.9% of branches. The survivor of
the mutant check is mutant 0 above. The project's own checks (``make
own-checks CHECK_STAGE=final``) all pass on this layout, with flat timing at
+40.0 ps of setup at SS and +16.0 ps of hold at FF in the functional mode.

Change-order ECO
----------------

The ECO's whole run, on the ECO of commit ``13cb8a0``, gave ``SIGNOFF PASS
elmshorn_snf_eco: 30 passed``, with setup +34.4 ps at SS, hold +16.8 ps at FF,
85 cells added or moved against 291 and no change to ports, clock tree, logic
or outline (``2026-12-21-change-order-eco``).

RTL freeze
----------

The RTL is frozen at commit ``89b0e0b``, its last change (``LANES`` set to 5),
on which both levels pass sign-off. From here on an RTL change needs a
reason from a report, a review or a failing test, and its commit names it. The
change-order ECO changes no RTL.
