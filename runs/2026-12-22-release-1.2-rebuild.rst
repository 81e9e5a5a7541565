Release 1.2: one clean rebuild of the five levels
=================================================

Release 1.2 rests on one run of ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit ``5640079``, with ``build/`` a link to an empty folder.
It built the partition, the top, the change-order ECO and the metal-only fix
on both revisions' databases to GDS, with the proofs and the views of every
level, and then ran the sign-off command with the release bars on the
partition beside the own checks, on the two base revisions of the top side by
side, and on the two fixed revisions side by side (``-j 10``, then ``-j 7``
each). Two sampled drc runs of other seeds (``--only drc -j 3``, see DRC
windows) ran on the development build beside it, so the steps took longer
than they would alone. ``make handoff`` and ``make handoff-compare`` followed.

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
     - Result
   * - layouts, ECO, fix, proofs and views
     - 19:38
     - 6 min
     - every stage ran from empty; each fix stage first printed ``BASE PASS``
       for its revision's GDS and the partition's against the 1.1 manifests
   * - ``signoff/snf_core.toml --release``
     - 19:44
     - 32 min
     - ``SIGNOFF PASS``, 31 checks
   * - own checks (twenty)
     - 19:44
     - 42 min
     - all twenty ``CHECK PASS``
   * - ``signoff/elmshorn_snf.toml --release``
     - 20:26
     - 68 min
     - ``SIGNOFF PASS``, 31 checks
   * - ``signoff/elmshorn_snf_eco.toml --release``
     - 20:26
     - 68 min
     - ``SIGNOFF PASS``, 32 checks
   * - ``signoff/elmshorn_snf_fix.toml --release``
     - 21:35
     - 82 min
     - ``SIGNOFF PASS``, 33 checks
   * - ``signoff/elmshorn_snf_eco_fix.toml --release``
     - 21:35
     - 82 min
     - ``SIGNOFF PASS``, 33 checks

The whole ``make signoff`` took 199 minutes (104 for release 1.2's first
rebuild, on commit ``811604c`` without the two drc runs beside it) and ended::

   snf_core: SIGNOFF PASS snf_core: 31 passed; not applicable: frozen, antenna, levels
   elmshorn_snf: SIGNOFF PASS elmshorn_snf: 31 passed; not applicable: frozen, antenna, faults
   elmshorn_snf_eco: SIGNOFF PASS elmshorn_snf_eco: 32 passed; not applicable: antenna, faults
   elmshorn_snf_fix: SIGNOFF PASS elmshorn_snf_fix: 33 passed; not applicable: antenna
   elmshorn_snf_eco_fix: SIGNOFF PASS elmshorn_snf_eco_fix: 33 passed; not applicable: antenna

followed by ``CHECK PASS`` for each of the twenty own checks. The first
rebuild of release 1.2, on commit ``811604c``, also passed at every level,
but its fix routing still moved two neighbour nets; the stage was changed to
hold them (run record STATUS.DROPPED in metal), and this rebuild is the one
of record.

The excerpts below give the main checks of each report (``report.json`` in
``build/signoff/NAME``), in the form of the run's log with the items that
carry the figures. The gate-level simulation's 24 items (twelve runs, each
on the synthesised and the final netlist) are left out of the excerpts; all
passed at every level. Long lines are cut.

The partition:

.. code-block:: text

   signoff run signoff/snf_core.toml --release
   PASS  coverage     3 of 3 items passed, 405 s
           lines : 100 % (at least 90), 376 of 376 covered
           branches : 100 % (at least 90), 169 of 169 covered
   PASS  mutants      2 of 2 items passed, 1580 s
           all : 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  gatesim      24 of 24 items passed, 1417 s
   PASS  size         2 of 2 items passed, 32 s
           cells : 27865 cells (at most 78000), buffers and ties aside; 52000 planned
   PASS  equiv        6 of 6 items passed, 198 s
           registers : 5965 of 5965 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed, 697 s
           registers : 5965 of 5965 registers' next states proved equal to the RTL
   N/A   frozen       0 of 0 items passed, 0 s
           note: the configuration freezes nothing
   PASS  power        3 of 3 items passed, 1567 s
           total : 79.35 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1816 s
           drop/VDD : 0.521 % (at most 1), 3.65 mV at g_bank[0].u_bank.u_membrane.u_macro (89.764, 97.104)
           drop/VSS : 0.53786 % (at most 1), 3.77 mV at g_bank[0].u_bank.u_membrane.u_macro (89.764, 96.336)
   PASS  drc          3 of 3 items passed, 1470 s
           deck : ran 258 rules; markers in build/signoff/snf_core/drc/violations.txt
   PASS  lvs          7 of 7 items passed, 216 s
           shorts : 0 shorts
           opens : 0 of 36698 nets open
   PASS  slack        36 of 36 items passed, 214 s
           setup/func/SS : 0.073343 ns (at least 0), u_fire_unit.word_data[42]$_DFFE_PP_/QN to u_fire_unit.leaked[88]$_DFF_P_/D
           output_setup/func/SS : 0.10915 ns (at least 0), u_window_buffer.credit$_SDFF_PP0_/QN to win_credit
           hold/func/FF : 0.010589 ns (at least 0), scan_in[0] to g_lane[0].u_lane.read_upper$_DFF_P_/SI
           setup/shift/SS : 8.8973 ns (at least 0), u_fire_unit.word_data[42]$_DFFE_PP_/QN to u_fire_unit.leaked[88]$_DFF_P_/D
   PASS  rebuilt      4 of 4 items passed, 1 s
           views/snf_core/snf_core.lef : equals build/handoff_views/snf_core/snf_core.lef
           views/snf_core/snf_core_fast.lib : 0 entries differ from build/handoff_views/snf_core/snf_core_fast.lib
           views/snf_core/snf_core_slow.lib : 0 entries differ from build/handoff_views/snf_core/snf_core_slow.lib
           views/snf_core/snf_core_typical.lib : 0 entries differ from build/handoff_views/snf_core/snf_core_typical.lib
   N/A   levels       0 of 0 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
           die_area_um2 : 36471 (at most 36840)
   PASS  faults       3 of 3 items passed, 112 s
           starved_queue_17 : caught by bench:run/test=arbitration: BENCH FAIL: arbitration check.hex operation 6: STEP_CYCLES of step 1 expected at most 105, seen 128 (at 299787.300 ns), after
           passed_over_below_19 : caught by bench:run/test=arbitration: BENCH FAIL: arbitration check.hex operation 15: STEP_CYCLES of step 11 expected at least 14 more than step 10 (236), seen
           passed_over_below_19_bank1 : caught by bench:run/test=arbitration: BENCH FAIL: arbitration check.hex operation 21: STEP_CYCLES of step 17 expected at least 14 more than step 16 (332)
   verdict: PASS

The first revision of the top:

.. code-block:: text

   signoff run signoff/elmshorn_snf.toml --release
   PASS  coverage     3 of 3 items passed, 759 s
           lines : 99.431 % (at least 90), 1049 of 1055 covered; not rtl/top/snf_apb_target.sv:73, rtl/top/snf_apb_target.sv:74, rtl/top/snf_sensor_packer.sv:126, rtl/top/snf_sensor_packer.sv:1
           branches : 99.147 % (at least 90), 465 of 469 covered; not rtl/top/snf_apb_target.sv:73 (elsif), rtl/top/snf_sensor_filter.sv:192 (cond_then), rtl/top/snf_sensor_packer.sv:126 (elsif
   PASS  mutants      2 of 2 items passed, 2160 s
           all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see build/signoff/elmshorn_snf/mutants/mutants.csv
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 866 s
   PASS  size         2 of 2 items passed, 48 s
           cells : 10614 cells (at most 42000), buffers and ties aside; 28000 planned
   PASS  equiv        6 of 6 items passed, 188 s
           registers : 2917 of 2917 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed, 194 s
           registers : 2917 of 2917 registers' next states proved equal to the RTL
   N/A   frozen       0 of 0 items passed, 0 s
           note: the configuration freezes nothing
   PASS  power        4 of 4 items passed, 799 s
           total : 331 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1030 s
           drop/VDD : 1.593 % (at most 2), 11.2 mV at u_core1 (360.78, 119.16)
           drop/VSS : 1.6269 % (at most 2), 11.4 mV at u_core0 (118.68, 108.501)
   PASS  drc          3 of 3 items passed, 4077 s
           deck : ran 258 rules; markers in build/signoff/elmshorn_snf/drc/violations.txt
   PASS  lvs          7 of 7 items passed, 940 s
           shorts : 0 shorts
           opens : 0 of 14963 nets open
   PASS  slack        36 of 36 items passed, 203 s
           setup/func/SS : 0.15588 ns (at least 0), u_sensor_filter.pin_source[1]$_DFF_P_/QN to u_sensor_filter.accepted_count[4]$_SDFFE_PP0P_/D
           output_setup/func/SS : 0.25275 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to spike_tvalid
           hold/func/FF : 0.016791 ns (at least 0), u_window_tx.entry_data[2][35]$_DFFE_PP_/QN to u_window_tx.entry_data[2][34]$_DFFE_PP_/SI
           setup/shift/SS : 0.97754 ns (at least 0), u_apb_target.response_error$_DFFE_PP_/QN to u_apb_slave.apb_pslverr$_DFFE_PP_/D
   PASS  rebuilt      4 of 4 items passed, 1 s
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
   verdict: PASS

The change-order revision:

.. code-block:: text

   signoff run signoff/elmshorn_snf_eco.toml --release
   PASS  coverage     3 of 3 items passed, 639 s
           lines : 99.431 % (at least 90), 1049 of 1055 covered; not rtl/top/snf_apb_target.sv:73, rtl/top/snf_apb_target.sv:74, rtl/top/snf_sensor_packer.sv:126, rtl/top/snf_sensor_packer.sv:1
           branches : 99.147 % (at least 90), 465 of 469 covered; not rtl/top/snf_apb_target.sv:73 (elsif), rtl/top/snf_sensor_filter.sv:192 (cond_then), rtl/top/snf_sensor_packer.sv:126 (elsif
   PASS  mutants      2 of 2 items passed, 2154 s
           all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see build/signoff/elmshorn_snf_eco/mutants/mutants.csv
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 853 s
   PASS  size         2 of 2 items passed, 60 s
           cells : 10614 cells (at most 42000), buffers and ties aside; 28000 planned
   PASS  equiv        6 of 6 items passed, 150 s
           registers : 2917 of 2917 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed, 293 s
           registers : 2917 of 2917 registers' next states proved equal to the RTL
   PASS  frozen       4 of 4 items passed, 154 s
           ports : 0 changes
           clock_tree : 0 changes
           logic : 0 changes
           outline : 0 changes
   PASS  power        4 of 4 items passed, 801 s
           total : 331 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1033 s
           drop/VDD : 1.593 % (at most 2), 11.2 mV at u_core1 (360.78, 119.16)
           drop/VSS : 1.6269 % (at most 2), 11.4 mV at u_core0 (118.68, 108.501)
   PASS  drc          3 of 3 items passed, 4055 s
           deck : ran 258 rules; markers in build/signoff/elmshorn_snf_eco/drc/violations.txt
   PASS  lvs          7 of 7 items passed, 973 s
           shorts : 0 shorts
           opens : 0 of 14995 nets open
   PASS  slack        36 of 36 items passed, 186 s
           setup/func/SS : 0.049144 ns (at least 0), spike_tready to u_spike_port.out_data[10]$_SDFFE_PP0P_/D
           output_setup/func/SS : 0.051923 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to spike_tvalid
           hold/func/FF : 0.016815 ns (at least 0), u_window_tx.entry_data[2][35]$_DFFE_PP_/QN to u_window_tx.entry_data[2][34]$_DFFE_PP_/SI
           setup/shift/SS : 0.97753 ns (at least 0), u_apb_target.response_error$_DFFE_PP_/QN to u_apb_slave.apb_pslverr$_DFFE_PP_/D
   PASS  rebuilt      4 of 4 items passed, 1 s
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
   verdict: PASS

The first revision with the fix:

.. code-block:: text

   signoff run signoff/elmshorn_snf_fix.toml --release
   PASS  coverage     3 of 3 items passed, 942 s
           lines : 99.434 % (at least 90), 1054 of 1060 covered; not build/fix_source/rtl/top/snf_apb_target.sv:73, build/fix_source/rtl/
           branches : 99.153 % (at least 90), 468 of 472 covered; not build/fix_source/rtl/top/snf_apb_target.sv:73 (elsif), build/fix_so
   PASS  mutants      2 of 2 items passed, 2574 s
           all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see build/signoff/elmshorn_snf_fix/mutants/mutants.csv
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 1184 s
   PASS  size         2 of 2 items passed, 94 s
           cells : 10620 cells (at most 42000), buffers and ties aside; 28000 planned
   PASS  equiv        6 of 6 items passed, 742 s
           registers : 2918 of 2918 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed, 1053 s
           registers : 2918 of 2918 registers' next states proved equal to the RTL
   PASS  frozen       10 of 10 items passed, 214 s
           note: clock_tree: frozen.except allows 1 changes
           base_layers : 0 changes
           ports : 0 changes
           pins : 0 changes
           outline : 0 changes
           clock_tree : 0 changes
           layer/M8 : 0 changes
           layer/M9 : 0 changes
           layer/V7 : 0 changes
           layer/V8 : 0 changes
           listed : 0 frozen.except names that match no change
   PASS  power        4 of 4 items passed, 1190 s
           total : 331 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1480 s
           drop/VDD : 1.593 % (at most 2), 11.2 mV at u_core1 (360.78, 119.16)
           drop/VSS : 1.6269 % (at most 2), 11.4 mV at u_core0 (118.68, 108.501)
   PASS  drc          3 of 3 items passed, 4854 s
           deck : ran 258 rules; markers in build/signoff/elmshorn_snf_fix/drc/violations.txt
   PASS  lvs          7 of 7 items passed, 1247 s
           shorts : 0 shorts
           opens : 0 of 14974 nets open
   PASS  slack        36 of 36 items passed, 258 s
           setup/func/SS : 0.15588 ns (at least 0), u_sensor_filter.pin_source[1]$_DFF_P_/QN to u_sensor_filter.accepted_count[4]$_SDFFE_PP0P_/D
           output_setup/func/SS : 0.25277 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to spike_tvalid
           hold/func/FF : 0.016862 ns (at least 0), u_window_tx.entry_data[2][35]$_DFFE_PP_/QN to u_window_tx.entry_data[2][34]$_DFFE_PP_/SI
           setup/shift/SS : 0.97752 ns (at least 0), u_apb_target.response_error$_DFFE_PP_/QN to u_apb_slave.apb_pslverr$_DFFE_PP_/D
   PASS  rebuilt      4 of 4 items passed, 2 s
           views/elmshorn_snf_fix/elmshorn_snf.lef : equals build/handoff_views/elmshorn_snf_fix/elmshorn_snf.lef
           views/elmshorn_snf_fix/elmshorn_snf_fast.lib : 0 entries differ from build/handoff_views/elmshorn_snf_fix/elmshorn_snf_fast.lib
           views/elmshorn_snf_fix/elmshorn_snf_slow.lib : 0 entries differ from build/handoff_views/elmshorn_snf_fix/elmshorn_snf_slow.lib
           views/elmshorn_snf_fix/elmshorn_snf_typical.lib : 0 entries differ from build/handoff_views/elmshorn_snf_fix/elmshorn_snf_typical.lib
   PASS  levels       1 of 1 items passed, 0 s
           snf_core : build/signoff/snf_core/report.json says PASS
   PASS  goals        2 of 2 items passed, 0 s
           bench_step_cycles : 646 (at most 700)
           die_area_um2 : 1.7197e+05 (at most 1.736e+05)
   PASS  faults       2 of 2 items passed, 98 s
           dropped_drop_beats_clear : caught by bench:run/test=sensor_errors: BENCH FAIL: clear trial 5: DROP_RANGE 0 with STATUS.DROPPED 1 (at 10357.300 ns), after: [0.000 ns] test sensor_erro
           dropped_overflow_ignored : caught by bench:run/test=sensor_errors: BENCH FAIL: DROPPED by overflow operation 0 (set by an overflow drop): STATUS.DROPPED expected 1, seen 0 (STATUS 00
   verdict: PASS

The change-order revision with the fix:

.. code-block:: text

   signoff run signoff/elmshorn_snf_eco_fix.toml --release
   PASS  coverage     3 of 3 items passed, 870 s
           lines : 99.434 % (at least 90), 1054 of 1060 covered; not build/fix_source/rtl/top/snf_apb_target.sv:73, build/fix_source/rtl/
           branches : 99.153 % (at least 90), 468 of 472 covered; not build/fix_source/rtl/top/snf_apb_target.sv:73 (elsif), build/fix_so
   PASS  mutants      2 of 2 items passed, 2659 s
           all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see build/signoff/elmshorn_snf_eco_fix/mutants/mutants.csv
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  gatesim      24 of 24 items passed, 1184 s
   PASS  size         2 of 2 items passed, 93 s
           cells : 10620 cells (at most 42000), buffers and ties aside; 28000 planned
   PASS  equiv        6 of 6 items passed, 405 s
           registers : 2918 of 2918 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed, 842 s
           registers : 2918 of 2918 registers' next states proved equal to the RTL
   PASS  frozen       10 of 10 items passed, 228 s
           note: clock_tree: frozen.except allows 1 changes
           base_layers : 0 changes
           ports : 0 changes
           pins : 0 changes
           outline : 0 changes
           clock_tree : 0 changes
           layer/M8 : 0 changes
           layer/M9 : 0 changes
           layer/V7 : 0 changes
           layer/V8 : 0 changes
           listed : 0 frozen.except names that match no change
   PASS  power        4 of 4 items passed, 1286 s
           total : 331 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1650 s
           drop/VDD : 1.593 % (at most 2), 11.2 mV at u_core1 (360.78, 119.16)
           drop/VSS : 1.6269 % (at most 2), 11.4 mV at u_core0 (118.68, 108.501)
   PASS  drc          3 of 3 items passed, 4834 s
           deck : ran 258 rules; markers in build/signoff/elmshorn_snf_eco_fix/drc/violations.txt
   PASS  lvs          7 of 7 items passed, 1244 s
           shorts : 0 shorts
           opens : 0 of 15006 nets open
   PASS  slack        36 of 36 items passed, 278 s
           setup/func/SS : 0.049131 ns (at least 0), spike_tready to u_spike_port.out_data[10]$_SDFFE_PP0P_/D
           output_setup/func/SS : 0.051935 ns (at least 0), u_core_reset_sync.stage2$_DFF_P_/QN to spike_tvalid
           hold/func/FF : 0.016916 ns (at least 0), u_window_tx.entry_data[2][35]$_DFFE_PP_/QN to u_window_tx.entry_data[2][34]$_DFFE_PP_/SI
           setup/shift/SS : 0.97751 ns (at least 0), u_apb_target.response_error$_DFFE_PP_/QN to u_apb_slave.apb_pslverr$_DFFE_PP_/D
   PASS  rebuilt      4 of 4 items passed, 2 s
           views/elmshorn_snf_eco_fix/elmshorn_snf.lef : equals build/handoff_views/elmshorn_snf_eco_fix/elmshorn_snf.lef
           views/elmshorn_snf_eco_fix/elmshorn_snf_fast.lib : 0 entries differ from build/handoff_views/elmshorn_snf_eco_fix/elmshorn_snf_fast.lib
           views/elmshorn_snf_eco_fix/elmshorn_snf_slow.lib : 0 entries differ from build/handoff_views/elmshorn_snf_eco_fix/elmshorn_snf_slow.lib
           views/elmshorn_snf_eco_fix/elmshorn_snf_typical.lib : 0 entries differ from build/handoff_views/elmshorn_snf_eco_fix/elmshorn_snf_typical.lib
   PASS  levels       1 of 1 items passed, 0 s
           snf_core : build/signoff/snf_core/report.json says PASS
   PASS  goals        2 of 2 items passed, 0 s
           bench_step_cycles : 646 (at most 700)
           die_area_um2 : 1.7197e+05 (at most 1.736e+05)
   PASS  faults       1 of 1 items passed, 89 s
           dropped_overflow_ignored : caught by bench:run/test=sensor_errors: BENCH FAIL: DROPPED by overflow operation 0 (set by an overflow drop): STATUS.DROPPED expected 1, seen 0 (STATUS 00
   verdict: PASS

The own checks, from ``build/checks/signoff/checks.log``:

.. code-block:: text

   CHECK PASS scan_shift          12 chains, 0 wrong bits (2 in the partition, 10 in the top); 108 and 60 spare flops off the chains
   CHECK PASS flat_timing         func SS setup +62.5 ps, func FF hold +16.3 ps, shift FF hold +16.3 ps
   CHECK PASS flat_timing_eco     func SS setup +50.6 ps, func FF hold +16.3 ps, shift FF hold +16.3 ps
   CHECK PASS eco-budgets         sensor ports 0.590 ns, spike ports 0.645 ns in the change order's SDC
   CHECK PASS vt_share            0 SLVT of 156,196 cells
   CHECK PASS fourstate
   CHECK PASS floorplan           utilisation 53.73%, outline 6.001 to 1, 459 and 294 spares, reach 32.1 and 28.0 um, leaf nets 26.3 and 25.2 um
   CHECK PASS floorplan-eco       spike pins 683.23 to 690.24 um, within 677.23 to 697.23, the same spares
   CHECK PASS scan_shift_fix      chain 8 grown to 2,832 flops, not inverting, spare_14_1_flop_4 on it; 0 wrong bits; 59 unused spare flops off the chains
   CHECK PASS scan_shift_eco_fix  the same
   CHECK PASS flat_timing_fix     func SS setup +62.5 ps, func FF hold +16.3 ps, shift FF hold +16.3 ps; 11 used spares, none without parasitics
   CHECK PASS flat_timing_eco_fix func SS setup +50.6 ps, func FF hold +16.3 ps, shift FF hold +16.3 ps
   CHECK PASS eco-budgets-eco-fix the same budgets in the change-order revision with the fix
   CHECK PASS vt_share_fix        0 SLVT of 14,772 cells of the top
   CHECK PASS vt_share_eco_fix    0 SLVT of 14,804 cells of the top
   CHECK PASS fourstate-fix       STATUS bit 5 in the patched RTL and bench; registers and core reset pass
   CHECK PASS floorplan-fix       283 spares left; reach 28.0 um with the used spares counted; of those left, NAND2 49.5 um and NOR2 40.7 um at most
   CHECK PASS floorplan-eco-fix   the same
   CHECK PASS fix-clock           clknet_leaf_32_clk taken; a pclk leaf, the APB access gate's net and a partition's clock pin refused
   CHECK PASS fix-hold            14,934 routed nets held as special wires stream to the base's GDS, 0 of 73,319 placements differ

The lines after each verdict are a summary of the check's own items in the
log, which give these figures.

The figures of every level lie within 2% of ``runs/signoff.csv`` (the record
checks, 18 to 20 items each). The partition and the two base revisions gave
the figures of release 1.1 to the last digit printed. The fixed revisions
differ from their bases only in the fix's wires: the same worst setup paths
(+155.9 and +49.1 ps), hold +16.9 ps at FF in both (+16.8 ps in the bases),
and the same power (331.0 mW) and IR drop (1.593% VDD, 1.627% VSS), since the
power check counts the memories, which the fix does not touch, and the drop
is that of the partitions.

Repeatability
-------------

The development build of the same commit, built stage by stage at the same
thread counts, gave the same bytes as this rebuild for each file compared:
the GDS of the partition (SHA-256 ``99344f845a0348e8``), of the top
(``7ab1920457ce5a7a``), and of the fixed revisions (``6647e0e7d6ca739b`` and
``d8088f05f1ff7ac6``), and the views of the fixed revisions, which equal
those committed in ``views/``. The partition's and the top's GDS also equal
the release 1.1 hand-off, as each fix stage's base check printed.

Hand-off
--------

``make handoff`` then collected the four revisions in 18 minutes at eight
timing sessions at a time: 33 files in each of ``build/handoff/elmshorn_snf``,
``elmshorn_snf_eco``, ``elmshorn_snf_fix`` and ``elmshorn_snf_eco_fix``
(263 MB each), with the constraints of every level, mode and corner written
out. ``make handoff-sdc``, which it runs, timed every level of the four
revisions with the hand-off and the source constraints; all 48 comparisons
agreed at every port to the last printed digit (0.001 ps). The top's own
lines at SS::

   PASS  elmshorn_snf elmshorn_snf func SS: setup +155.885 ps with the hand-off SDC, +155.885 ps with the source; hold +43.273 and +43.273 ps (sign-off +155.9 and +43.3 ps); 158 ports, each the same
   PASS  elmshorn_snf_eco elmshorn_snf_eco func SS: setup +49.536 ps with the hand-off SDC, +49.536 ps with the source; hold +43.272 and +43.272 ps (sign-off +49.1 and +43.3 ps); 158 ports, each the same
   PASS  elmshorn_snf_fix elmshorn_snf_fix func SS: setup +155.885 ps with the hand-off SDC, +155.885 ps with the source; hold +43.273 and +43.273 ps (sign-off +155.9 and +43.3 ps); 158 ports, each the same
   PASS  elmshorn_snf_eco_fix elmshorn_snf_eco_fix func SS: setup +49.534 ps with the hand-off SDC, +49.534 ps with the source; hold +43.272 and +43.272 ps (sign-off +49.1 and +43.3 ps); 158 ports, each the same
   CHECK PASS handoff-sdc

The four manifests, committed in ``handoff/``, name commit ``5640079`` and
the sign-off runs that judged each revision. ``make handoff-compare`` passed
against them (0 files differ in each, the verdict files left out, since they
carry each run's own report checksum and times). Held to release 1.1's
manifests (commit ``ce07018``), the base revisions' hand-off differs in one
file, ``signoff/snf_core.toml``, which gained the bank-1 planted fault in
this release; their GDS, netlists, SPEF, views and constraints are the same
bytes, so the fix stages' base check, which reads the GDS lines of the
committed manifests, holds the same GDS as in release 1.1.

What is not checked
-------------------

DRC ran on sampled windows only: the default sample in each run above (77 of
384 in the partition, 347 of 1,734 in each revision of the top), and the samples
of seeds 1 and 2 on each fixed revision. Window 51,1 of the fix is in none
of them (run record STATUS.DROPPED in metal, DRC windows). The mutant draws
of seeds 1 and 2 were not run again inside this rebuild.
