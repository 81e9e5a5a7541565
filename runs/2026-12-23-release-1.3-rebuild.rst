Release 1.3: one clean rebuild of both revisions
================================================

Release 1.3 rests on one run of ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit ``06657bb``, with ``build/`` a link to an empty folder.
It built the partition, the top and the change-order ECO to GDS, with the
proofs and the views of every level, and then ran the sign-off command with
the release bars on the partition beside the own checks, and on both revisions
of the top side by side. ``make power-report`` (with its own checks folder, so
that its monitor run did not meet the own checks') and ``make idle-power`` ran
on the same build once the layouts were done, and ``make handoff`` and ``make
handoff-compare`` followed the sign-off.

A first attempt on commit ``27d3290`` stopped at ``make proofs`` after the
layouts: the match-queue slot proof did not read the queue's new clock gate.
Commit ``06657bb`` adds it, and the rebuild of record started again from an
empty folder.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
     - Result
   * - layouts, ECO, proofs and views
     - 06:43
     - 8 min
     - every stage ran from empty; the GDS-bound DEFs equal those of the
       development build of the same sources
   * - ``signoff/snf_core.toml --release``
     - 06:52
     - 43 min
     - ``SIGNOFF PASS``, 30 checks
   * - own checks (nine)
     - 06:52
     - 30 min
     - all nine ``CHECK PASS``
   * - ``make power-report``, ``make idle-power``
     - 06:53
     - 40 min
     - six power runs; ``CHECK PASS idle-power`` for both revisions
   * - ``signoff/elmshorn_snf.toml --release``
     - 07:35
     - 65 min
     - ``SIGNOFF PASS``, 31 checks
   * - ``signoff/elmshorn_snf_eco.toml --release``
     - 07:35
     - 65 min
     - ``SIGNOFF PASS``, 31 checks

The whole ``make signoff`` took 117 minutes (06:43 to 08:40) and ended::

   snf_core: SIGNOFF PASS snf_core: 30 passed; not applicable: lock, frozen, antenna, levels
   elmshorn_snf: SIGNOFF PASS elmshorn_snf: 31 passed; not applicable: lock, frozen, antenna
   elmshorn_snf_eco: SIGNOFF PASS elmshorn_snf_eco: 31 passed; not applicable: lock, antenna, faults

The clone lay outside the workspace, so each run's lock item found no lock to
compare and read N/A. The same commit, cloned inside the workspace, passes
``signoff lock`` ("0 of 72 locked files are missing or changed") and the lock
item of each configuration (``--only lock``: 3, 3 and 2 items passed).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``snf_core``
     - ``elmshorn_snf``
     - ``elmshorn_snf_eco``
   * - setup slack, func, SS
     - +68.1 ps
     - +118.3 ps
     - +95.0 ps (``spike_tready``: +106.4 ps)
   * - hold slack, func, FF
     - +17.4 ps
     - +12.6 ps
     - +12.7 ps
   * - power over the steps (goal)
     - 61.51 mW (73.35)
     - 255.95 mW (305.56)
     - 255.95 mW (305.56)
   * - static drop, worst rail
     - 0.373% (2.61 mV, limit 1.0%)
     - 1.49% (10.5 mV, limit 2.0%)
     - 1.49% (10.5 mV)
   * - clock slew at TT
     - 38.3 ps
     - 31.6 ps
     - 31.6 ps
   * - coverage, lines and branches
     - 100% and 100%
     - 99.4% and 99.2%
     - 99.4% and 99.2%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - cells placed
     - 35,851 (425 spares)
     - 16,251 (294 spares)
     - 16,290
   * - die area (goal)
     - 36,527 um2 (36,840)
     - 172,531 um2 (173,600)
     - 172,531 um2 (173,600)

The partition's draw of mutants catches all 30 and all 20. The top's draw
(both revisions) catches 28 of 30, with two more proved equivalent and one set
aside, and leaves two survivors: a lane's ``words_left`` stuck at 1 in the
merge, and an SRAM enable stuck at 1, which opens that SRAM's clock gate and
makes it read in every cycle without any output using the reads. The locked
bench does not watch power, so it cannot catch the second.

Power by window
---------------

``make power-report`` on the same build:

.. code-block:: text

     snf_core_idle: power_mw=36.065
     snf_core_whole: power_mw=36.248
     elmshorn_snf_idle: power_mw=152.58
     elmshorn_snf_whole: power_mw=153.36
     elmshorn_snf_eco_idle: power_mw=152.58
     elmshorn_snf_eco_whole: power_mw=153.36

``make idle-power``:

.. code-block:: text

   elmshorn_snf:
   PASS  idle cells and memories, Liberty alone: 13.783 mW, at most 19.176 mW (7.2% of release 1.2's 191.761 mW)
   PASS  idle standard cells: 6.307 mW, at most 10.559 mW (41.8% of release 1.2's 15.084 mW)
   CHECK PASS idle-power
   elmshorn_snf_eco:
   PASS  idle cells and memories, Liberty alone: 13.784 mW, at most 19.176 mW (7.2% of release 1.2's 191.761 mW)
   PASS  idle standard cells: 6.308 mW, at most 10.559 mW (41.8% of release 1.2's 15.084 mW)
   CHECK PASS idle-power

Release 1.2's figures come from ``make measure-release-1.2`` on the
development build (it rebuilds release 1.2's commit ``c6f67e6`` in a folder
of its own); its whole-run figures equal release 1.2's sign-off (79.347 and
330.995 mW), and its steps and idle figures equal the first measurement's, made
by hand in a separate clone. The Integration notes give every group of both
releases in the three windows.

Own checks
----------

.. code-block:: text

   CHECK PASS scan_shift
   CHECK PASS flat_timing
   CHECK PASS flat_timing_eco
   CHECK PASS eco-budgets
   CHECK PASS vt_share
   CHECK PASS fourstate
   CHECK PASS floorplan
   CHECK PASS floorplan-eco
   CHECK PASS power-windows

Hand-off
--------

``make handoff`` collected both revisions in 13 minutes, and its constraint
check passed every comparison (24, each level, mode and corner of both
revisions, within 1 ps of the source constraints; ``CHECK PASS
handoff-sdc``). The manifests it wrote are committed in ``handoff/``, and
``make handoff-compare`` against them passed for both revisions (31 files
each, 0 differ, the two verdict files skipped). The GDS files' SHA-256 begin
``e9d8eb840ff41cbe`` (first revision), ``5aa0408feda04026`` (change order) and
``b187837c628c4842`` (partition).
