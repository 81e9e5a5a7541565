Release 1.1: one clean rebuild of both revisions with spare cells
=================================================================

Release 1.1 rests on one run of ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit ``abc4973``, with ``build/`` a link to an empty folder.
It built the partition, the top and the change-order ECO to GDS with their
spare cells, the ECO's proof and the views of every level, and then ran the
sign-off command with the release bars on the partition beside the own
checks, and on the top and the change-order revision side by side (``-j 10``,
then ``-j 7`` each). ``make handoff`` followed.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
     - Result
   * - layouts, ECO, proof and views
     - 03:22
     - 5 min
     - every stage ran from empty
   * - ``signoff/snf_core.toml --release``
     - 03:27
     - 39 min
     - ``SIGNOFF PASS``, 31 checks
   * - own checks (eight)
     - 03:27
     - 27 min
     - all eight ``CHECK PASS``
   * - ``signoff/elmshorn_snf.toml --release``
     - 04:05
     - 57 min
     - ``SIGNOFF PASS``, 31 checks
   * - ``signoff/elmshorn_snf_eco.toml --release``
     - 04:05
     - 57 min
     - ``SIGNOFF PASS``, 32 checks

The whole ``make signoff`` took 100 minutes and ended::

   snf_core: SIGNOFF PASS snf_core: 31 passed; not applicable: frozen, antenna, levels
   elmshorn_snf: SIGNOFF PASS elmshorn_snf: 31 passed; not applicable: frozen, antenna, faults
   elmshorn_snf_eco: SIGNOFF PASS elmshorn_snf_eco: 32 passed; not applicable: antenna, faults

The excerpts below give the main checks of each report (``report.json`` in
``build/signoff/NAME``), in the form of the run's log with the items that
carry the figures.

The partition:

.. code-block:: text

   signoff run signoff/snf_core.toml --release
   PASS  coverage     3 of 3 items passed, 549 s
           lines : 100 % (at least 90), 376 of 376 covered
           branches : 100 % (at least 90), 169 of 169 covered
   PASS  mutants      2 of 2 items passed, 2010 s
           all : 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  size         2 of 2 items passed, 61 s
           cells : 27865 cells (at most 78000), buffers and ties aside; 52000 planned
   N/A   frozen       0 of 0 items passed, 0 s
   PASS  power        3 of 3 items passed, 1945 s
           total : 79.35 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 2213 s
           drop/VDD : 0.521 % (at most 1), 3.65 mV at g_bank[0].u_bank.u_membrane.u_macro (89.764, 97.104)
           drop/VSS : 0.53786 % (at most 1), 3.77 mV at g_bank[0].u_bank.u_membrane.u_macro (89.764, 96.336)
   PASS  drc          3 of 3 items passed, 1917 s
           deck : ran 258 rules; markers in build/signoff/snf_core/drc/violations.txt
   PASS  lvs          7 of 7 items passed, 444 s
           shorts : 0 shorts
           opens : 0 of 36698 nets open
   PASS  slack        36 of 36 items passed, 361 s
           setup/func/SS : 0.073343 ns (at least 0), u_fire_unit.word_data[42]$_DFFE_PP_/QN to u_fire_unit.leaked[88]$_DFF_P_/D
           output_setup/func/SS : 0.10915 ns (at least 0), u_window_buffer.credit$_SDFF_PP0_/QN to win_credit
           hold/func/FF : 0.010589 ns (at least 0), scan_in[0] to g_lane[0].u_lane.read_upper$_DFF_P_/SI
           setup/shift/SS : 8.8973 ns (at least 0), u_fire_unit.word_data[42]$_DFFE_PP_/QN to u_fire_unit.leaked[88]$_DFF_P_/D
   PASS  clocks       10 of 10 items passed, 824 s
   PASS  rebuilt      4 of 4 items passed, 2 s
           views/snf_core/snf_core.lef : equals build/handoff_views/snf_core/snf_core.lef
           views/snf_core/snf_core_fast.lib : 0 entries differ from build/handoff_views/snf_core/snf_core_fast.lib
           views/snf_core/snf_core_slow.lib : 0 entries differ from build/handoff_views/snf_core/snf_core_slow.lib
           views/snf_core/snf_core_typical.lib : 0 entries differ from build/handoff_views/snf_core/snf_core_typical.lib
   N/A   levels       0 of 0 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
           die_area_um2 : 36471 (at most 36840)
   PASS  faults       2 of 2 items passed, 91 s
           passed_over_below_19 : caught by bench:run/test=arbitration: BENCH FAIL: arbitration check.hex operation 15: STEP_CYCLES of step 11 expected at least 14 more than step 10 (236), seen 
           starved_queue_17 : caught by bench:run/test=arbitration: BENCH FAIL: arbitration check.hex operation 6: STEP_CYCLES of step 1 expected at most 105, seen 128 (at 223317.300 ns), af
   PASS  record       18 of 18 items passed, 0 s
   verdict: PASS

The first revision of the top:

.. code-block:: text

   signoff run signoff/elmshorn_snf.toml --release
   PASS  coverage     3 of 3 items passed, 649 s
           lines : 99.431 % (at least 90), 1049 of 1055 covered; not rtl/top/snf_apb_target.sv:73, rtl/top/snf_apb_target.sv:74, rtl/top/snf_sensor_packer.sv:126, rtl/top/snf_sens
           branches : 99.147 % (at least 90), 465 of 469 covered; not rtl/top/snf_apb_target.sv:73 (elsif), rtl/top/snf_sensor_filter.sv:192 (cond_then), rtl/top/snf_sensor_packer.sv
   PASS  mutants      2 of 2 items passed, 1886 s
           all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see build/signoff/elmshorn_snf/mutants/mutants.csv
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  size         2 of 2 items passed, 45 s
           cells : 10614 cells (at most 42000), buffers and ties aside; 28000 planned
   N/A   frozen       0 of 0 items passed, 0 s
   PASS  power        4 of 4 items passed, 749 s
           total : 331 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 895 s
           drop/VDD : 1.593 % (at most 2), 11.2 mV at u_core1 (360.78, 119.16)
           drop/VSS : 1.6269 % (at most 2), 11.4 mV at u_core0 (118.68, 108.501)
   PASS  drc          3 of 3 items passed, 3429 s
           deck : ran 258 rules; markers in build/signoff/elmshorn_snf/drc/violations.txt
   PASS  lvs          7 of 7 items passed, 871 s
           shorts : 0 shorts
           opens : 0 of 14963 nets open
   PASS  slack        36 of 36 items passed, 188 s
           setup/func/SS : 0.15588 ns (at least 0), u_sensor_filter.pin_source[1]$_DFF_P_/QN to u_sensor_filter.accepted_count[4]$_SDFFE_PP0P_/D
           output_setup/func/SS : 0.25275 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to spike_tvalid
           hold/func/FF : 0.016791 ns (at least 0), u_window_tx.entry_data[2][35]$_DFFE_PP_/QN to u_window_tx.entry_data[2][34]$_DFFE_PP_/SI
           setup/shift/SS : 0.97754 ns (at least 0), u_apb_target.response_error$_DFFE_PP_/QN to u_apb_slave.apb_pslverr$_DFFE_PP_/D
   PASS  clocks       16 of 16 items passed, 563 s
   PASS  rebuilt      4 of 4 items passed, 2 s
           views/elmshorn_snf/elmshorn_snf.lef : equals build/handoff_views/elmshorn_snf/elmshorn_snf.lef
           views/elmshorn_snf/elmshorn_snf_fast.lib : 0 entries differ from build/handoff_views/elmshorn_snf/elmshorn_snf_fast.lib
           views/elmshorn_snf/elmshorn_snf_slow.lib : 0 entries differ from build/handoff_views/elmshorn_snf/elmshorn_snf_slow.lib
           views/elmshorn_snf/elmshorn_snf_typical.lib : 0 entries differ from build/handoff_views/elmshorn_snf/elmshorn_snf_typical.lib
   PASS  levels       1 of 1 items passed, 0 s
           snf_core : build/signoff/snf_core/report.json says PASS
   PASS  goals        2 of 2 items passed, 0 s
           bench_step_cycles : 646 (at most 700)
           die_area_um2 : 1.7197e+05 (at most 1.736e+05)
   N/A   faults       0 of 0 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   verdict: PASS

The change-order revision:

.. code-block:: text

   signoff run signoff/elmshorn_snf_eco.toml --release
   PASS  coverage     3 of 3 items passed, 652 s
           lines : 99.431 % (at least 90), 1049 of 1055 covered; not rtl/top/snf_apb_target.sv:73, rtl/top/snf_apb_target.sv:74, rtl/top/snf_sensor_packer.sv:126, rtl/top/snf_sens
           branches : 99.147 % (at least 90), 465 of 469 covered; not rtl/top/snf_apb_target.sv:73 (elsif), rtl/top/snf_sensor_filter.sv:192 (cond_then), rtl/top/snf_sensor_packer.sv
   PASS  mutants      2 of 2 items passed, 1633 s
           all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see build/signoff/elmshorn_snf_eco/mutants/mutants.csv
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  size         2 of 2 items passed, 64 s
           cells : 10614 cells (at most 42000), buffers and ties aside; 28000 planned
   PASS  frozen       4 of 4 items passed, 163 s
           ports : 0 changes
           clock_tree : 0 changes
           logic : 0 changes
           outline : 0 changes
   PASS  power        4 of 4 items passed, 751 s
           total : 331 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 892 s
           drop/VDD : 1.593 % (at most 2), 11.2 mV at u_core1 (360.78, 119.16)
           drop/VSS : 1.6269 % (at most 2), 11.4 mV at u_core0 (118.68, 108.501)
   PASS  drc          3 of 3 items passed, 3400 s
           deck : ran 258 rules; markers in build/signoff/elmshorn_snf_eco/drc/violations.txt
   PASS  lvs          7 of 7 items passed, 944 s
           shorts : 0 shorts
           opens : 0 of 14995 nets open
   PASS  slack        36 of 36 items passed, 160 s
           setup/func/SS : 0.049144 ns (at least 0), spike_tready to u_spike_port.out_data[10]$_SDFFE_PP0P_/D
           output_setup/func/SS : 0.051923 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to spike_tvalid
           hold/func/FF : 0.016815 ns (at least 0), u_window_tx.entry_data[2][35]$_DFFE_PP_/QN to u_window_tx.entry_data[2][34]$_DFFE_PP_/SI
           setup/shift/SS : 0.97753 ns (at least 0), u_apb_target.response_error$_DFFE_PP_/QN to u_apb_slave.apb_pslverr$_DFFE_PP_/D
   PASS  clocks       16 of 16 items passed, 414 s
   PASS  rebuilt      4 of 4 items passed, 2 s
           views/elmshorn_snf_eco/elmshorn_snf.lef : equals build/handoff_views/elmshorn_snf_eco/elmshorn_snf.lef
           views/elmshorn_snf_eco/elmshorn_snf_fast.lib : 0 entries differ from build/handoff_views/elmshorn_snf_eco/elmshorn_snf_fast.lib
           views/elmshorn_snf_eco/elmshorn_snf_slow.lib : 0 entries differ from build/handoff_views/elmshorn_snf_eco/elmshorn_snf_slow.lib
           views/elmshorn_snf_eco/elmshorn_snf_typical.lib : 0 entries differ from build/handoff_views/elmshorn_snf_eco/elmshorn_snf_typical.lib
   PASS  levels       1 of 1 items passed, 0 s
           snf_core : build/signoff/snf_core/report.json says PASS
   PASS  goals        3 of 3 items passed, 0 s
           bench_step_cycles : 646 (at most 700)
           die_area_um2 : 1.7197e+05 (at most 1.736e+05)
           eco_cells_changed : 100 (at most 291)
   N/A   faults       0 of 0 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   verdict: PASS

The own checks, from ``build/checks/signoff/checks.log``:

.. code-block:: text

   CHECK PASS scan_shift       12 chains, 0 wrong bits (2 in the partition, 10 in the top); 108 and 60 spare flops off the chains
   CHECK PASS flat_timing      func SS setup +62.5 ps, func FF hold +16.3 ps, shift FF hold +16.3 ps
   CHECK PASS flat_timing_eco  func SS setup +50.6 ps, func FF hold +16.3 ps, shift FF hold +16.3 ps
   CHECK PASS eco-budgets
   CHECK PASS vt_share         0 SLVT of 156,196 cells
   CHECK PASS fourstate
   CHECK PASS floorplan        utilisation 53.73%, outline 6.001 to 1, 459 and 294 spares, reach 32.1 and 28.0 um, leaf nets 26.3 and 25.2 um
   CHECK PASS floorplan-eco    spike pins 683.23 to 690.24 um, within 677.23 to 697.23, the same spares

The figures of every level lie within 2% of ``runs/signoff.csv`` (the record
checks). That file had been brought to the layouts with spare cells before
the rebuild, from partial sign-off runs (bench, size, placement, routing,
power, slack and constraints) on the development build of the same layouts,
since the partition's cell area and the top's wire length had grown past 2%.
The top's power was kept at its whole-block figure, which only a run with the
partition's report beside it measures, and the rebuild read 331.0 mW against
the recorded 331.3 mW; the release commit records the rebuild's 330.994 mW.

Repeatability
-------------

The development build in which the spares were laid out, built stage by
stage at the same thread counts, gave the same bytes as the clean rebuild for
each file compared: the GDS of the partition (SHA-256 ``99344f845a0348e8``),
of the top (``7ab1920457ce5a7a``) and of the change-order revision
(``1804593bdffa7d89``), and the views of all three levels, which equal those
committed in ``views/``.

Hand-off
--------

``make handoff`` then collected both revisions in 11 minutes at eight
timing sessions at a time: 33 files in each of ``build/handoff/elmshorn_snf``
and ``build/handoff/elmshorn_snf_eco`` (263 MB each, one SPEF a level), with
the constraints of every level, mode and corner written out. ``make
handoff-sdc``, which it runs, timed every level of both revisions with the
hand-off and the source constraints; all 24 comparisons agreed at every port
to the last printed digit (0.001 ps)::

   PASS  elmshorn_snf elmshorn_snf func SS: setup +155.885 ps with the hand-off SDC, +155.885 ps with the source; hold +43.273 and +43.273 ps (sign-off +155.9 and +43.3 ps); 158 ports, each the same
   PASS  elmshorn_snf snf_core func FF: setup +283.857 ps with the hand-off SDC, +283.857 ps with the source; hold +10.589 and +10.589 ps (sign-off +283.9 and +10.6 ps); 166 ports, each the same
   PASS  elmshorn_snf_eco elmshorn_snf_eco func SS: setup +49.536 ps with the hand-off SDC, +49.536 ps with the source; hold +43.272 and +43.272 ps (sign-off +49.1 and +43.3 ps); 158 ports, each the same
   CHECK PASS handoff-sdc

The manifests of both folders, committed in ``handoff/``, name commit
``abc4973`` and the sign-off runs that judged each revision. ``make
handoff-compare`` passed against them (0 files differ, the verdict files left
out, since they carry each run's own report checksum and times); against
release 1.0's manifests it failed, as it must, on 42 files.


What is not checked
-------------------

DRC ran on the sign-off command's default sample of windows only (77 of 384
in the partition, 347 of 1,734 in the top); the extra samples of release 1.0
were not run again. The mutant draws of seeds 1 and 2 ran on the bench of
this release but not inside this rebuild (run record Open tests of release
1.0: review survivors and the arbitration gap).
