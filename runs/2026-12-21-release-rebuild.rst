Release 1.0: one clean rebuild of both revisions
================================================

The release rests on one run of ``make signoff SIGNOFF_FLAGS=--release`` on a
fresh clone of commit ``b5c8b37``, with ``build/`` a link to an empty
folder. It built the partition, the top and the change-order ECO to GDS, the
ECO's proof and the views of every level, and then ran the sign-off command
with the release bars on the partition beside the own checks, and on the top
and the change-order revision side by side (``-j 10``, then ``-j 7`` each).

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Took
     - Result
   * - layouts, ECO, proof and views
     - 20:26
     - 5 min
     - every stage ran from empty
   * - ``signoff/snf_core.toml --release``
     - 20:31
     - 39 min
     - ``SIGNOFF PASS``, 31 checks
   * - own checks (eight)
     - 20:31
     - about 35 min
     - all eight ``CHECK PASS``
   * - ``signoff/elmshorn_snf.toml --release``
     - 21:10
     - 81 min
     - ``SIGNOFF PASS``, 31 checks
   * - ``signoff/elmshorn_snf_eco.toml --release``
     - 21:10
     - 82 min
     - ``SIGNOFF PASS``, 32 checks

Every stage of both levels ran from an empty folder, and the three runs
ended::

   snf_core: SIGNOFF PASS snf_core: 31 passed; not applicable: frozen, antenna, levels
   elmshorn_snf: SIGNOFF PASS elmshorn_snf: 31 passed; not applicable: frozen, antenna, faults
   elmshorn_snf_eco: SIGNOFF PASS elmshorn_snf_eco: 32 passed; not applicable: antenna, faults

The excerpts below give the main checks of each report (``report.json`` in
``build/signoff/NAME``), in the form of the run's log with the items that
carry the figures.

The partition:

.. code-block:: text

   signoff run signoff/snf_core.toml --release
   PASS  coverage     3 of 3 items passed, 306 s
           lines : 100 % (at least 90), 376 of 376 covered
           branches : 100 % (at least 90), 169 of 169 covered
   PASS  mutants      2 of 2 items passed, 1891 s
           all : 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  size         2 of 2 items passed, 54 s
           cells : 27865 cells (at most 78000), buffers and ties aside; 52000 planned
   N/A   frozen       0 of 0 items passed, 0 s
   PASS  power        3 of 3 items passed, 1961 s
           total : 79.4 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 2248 s
           drop/VDD : 0.521 % (at most 1), 3.65 mV at g_bank[0].u_bank.u_membrane.u_macro (89.764, 97.104)
           drop/VSS : 0.53786 % (at most 1), 3.77 mV at g_bank[0].u_bank.u_membrane.u_macro (89.764, 96.336)
   PASS  drc          3 of 3 items passed, 1768 s
           deck : ran 258 rules; markers in build/signoff/snf_core/drc/violations.txt
   PASS  lvs          7 of 7 items passed, 389 s
           shorts : 0 shorts
           opens : 0 of 36220 nets open
   PASS  slack        36 of 36 items passed, 296 s
           setup/func/SS : 0.048609 ns (at least 0), g_bank[0].u_bank.u_membrane.u_macro/rdata_out[0] to g_bank[0].u_bank.u_membrane.u_macro/wdata_in[16]
           output_setup/func/SS : 0.13986 ns (at least 0), u_window_buffer.credit$_SDFF_PP0_/QN to win_credit
           hold/func/FF : 0.016768 ns (at least 0), cfg_data[10] to u_config.input_data[10]$_DFF_P_/D
           setup/shift/SS : 8.8726 ns (at least 0), g_bank[0].u_bank.u_membrane.u_macro/rdata_out[0] to g_bank[0].u_bank.u_membrane.u_macro/wdata_in[16]
   PASS  clocks       10 of 10 items passed, 742 s
   PASS  rebuilt      4 of 4 items passed, 1 s
           views/snf_core/snf_core.lef : equals build/handoff_views/snf_core/snf_core.lef
           views/snf_core/snf_core_fast.lib : 0 entries differ from build/handoff_views/snf_core/snf_core_fast.lib
           views/snf_core/snf_core_slow.lib : 0 entries differ from build/handoff_views/snf_core/snf_core_slow.lib
           views/snf_core/snf_core_typical.lib : 0 entries differ from build/handoff_views/snf_core/snf_core_typical.lib
   N/A   levels       0 of 0 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
           die_area_um2 : 36471 (at most 36840)
   PASS  faults       1 of 1 items passed, 82 s
           starved_queue_17 : caught by bench:run/test=arbitration: BENCH FAIL: arbitration check.hex operation 6: STEP_CYCLES of step 1 expected at most 105, seen 128 (at 198437.3
   PASS  record       18 of 18 items passed, 0 s
   verdict: PASS

The first revision of the top:

.. code-block:: text

   signoff run signoff/elmshorn_snf.toml --release
   PASS  coverage     3 of 3 items passed, 791 s
           lines : 99.431 % (at least 90), 1049 of 1055 covered; not rtl/top/snf_apb_target.sv:73, rtl/top/snf_apb_target.sv:74, rtl/top/snf_sensor_packer.sv:126, rtl/to
           branches : 99.147 % (at least 90), 465 of 469 covered; not rtl/top/snf_apb_target.sv:73 (elsif), rtl/top/snf_sensor_filter.sv:192 (cond_then), rtl/top/snf_sensor
   PASS  mutants      2 of 2 items passed, 2156 s
           all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see build/signoff/elmshorn_snf/mutants/mutants.csv
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  size         2 of 2 items passed, 45 s
           cells : 10771 cells (at most 42000), buffers and ties aside; 28000 planned
   N/A   frozen       0 of 0 items passed, 0 s
   PASS  power        4 of 4 items passed, 868 s
           total : 331.3 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1099 s
           drop/VDD : 1.5943 % (at most 2), 11.2 mV at u_core1 (360.78, 119.16)
           drop/VSS : 1.628 % (at most 2), 11.4 mV at u_core0 (118.68, 108.501)
   PASS  drc          3 of 3 items passed, 4863 s
           deck : ran 258 rules; markers in build/signoff/elmshorn_snf/drc/violations.txt
   PASS  lvs          7 of 7 items passed, 1129 s
           shorts : 0 shorts
           opens : 0 of 15028 nets open
   PASS  slack        36 of 36 items passed, 722 s
           setup/func/SS : 0.14378 ns (at least 0), u_window_tx.win_data[33]$_DFFE_PP_/QN to u_core0/win_data[33]
           output_setup/func/SS : 0.27018 ns (at least 0), u_core3/scan_out[1] to scan_out[7]
           hold/func/FF : 0.016773 ns (at least 0), scan_in[9] to u_apb_slave.request_address[6]$_DFF_P_/SI
           setup/shift/SS : 0.98096 ns (at least 0), u_apb_target.response_error$_DFFE_PP_/QN to u_apb_slave.apb_pslverr$_DFFE_PP_/D
   PASS  clocks       16 of 16 items passed, 831 s
   PASS  rebuilt      4 of 4 items passed, 1 s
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
   PASS  coverage     3 of 3 items passed, 801 s
           lines : 99.431 % (at least 90), 1049 of 1055 covered; not rtl/top/snf_apb_target.sv:73, rtl/top/snf_apb_target.sv:74, rtl/top/snf_sensor_packer.sv:126, rtl/to
           branches : 99.147 % (at least 90), 465 of 469 covered; not rtl/top/snf_apb_target.sv:73 (elsif), rtl/top/snf_sensor_filter.sv:192 (cond_then), rtl/top/snf_sensor
   PASS  mutants      2 of 2 items passed, 2282 s
           all : 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent); see build/signoff/elmshorn_snf_eco/mutants/mutants.csv
           control : 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  size         2 of 2 items passed, 68 s
           cells : 10771 cells (at most 42000), buffers and ties aside; 28000 planned
   PASS  frozen       4 of 4 items passed, 180 s
           clock_tree : 0 changes
           logic : 0 changes
           outline : 0 changes
   PASS  power        4 of 4 items passed, 1199 s
           total : 331.3 mW on the run test=workload, mode func, corner TT
   PASS  ir           2 of 2 items passed, 1502 s
           drop/VDD : 1.5943 % (at most 2), 11.2 mV at u_core1 (360.78, 119.16)
           drop/VSS : 1.628 % (at most 2), 11.4 mV at u_core0 (118.68, 108.501)
   PASS  drc          3 of 3 items passed, 4913 s
           deck : ran 258 rules; markers in build/signoff/elmshorn_snf_eco/drc/violations.txt
   PASS  lvs          7 of 7 items passed, 1158 s
   PASS  slack        36 of 36 items passed, 218 s
           setup/func/SS : 0.034422 ns (at least 0), spike_tready to u_spike_port.out_data[10]$_SDFFE_PP0P_/D
           output_setup/func/SS : 0.059714 ns (at least 0), u_spike_port.out_data[3]$_SDFFE_PP0P_/QN to spike_tdata[3]
           hold/func/FF : 0.016818 ns (at least 0), scan_in[9] to u_apb_slave.request_address[6]$_DFF_P_/SI
           setup/shift/SS : 0.98095 ns (at least 0), u_apb_target.response_error$_DFFE_PP_/QN to u_apb_slave.apb_pslverr$_DFFE_PP_/D
   PASS  clocks       16 of 16 items passed, 740 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  levels       1 of 1 items passed, 0 s
           snf_core : build/signoff/snf_core/report.json says PASS
   PASS  goals        3 of 3 items passed, 0 s
           bench_step_cycles : 646 (at most 700)
           die_area_um2 : 1.7197e+05 (at most 1.736e+05)
           eco_cells_changed : 85 (at most 291)
   N/A   faults       0 of 0 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   verdict: PASS

The own checks, from ``build/checks/signoff/checks.log``:

.. code-block:: text

   CHECK PASS scan_shift       12 chains, 0 wrong bits (2 in the partition, 10 in the top)
   CHECK PASS flat_timing      func SS setup +40.0 ps, func FF hold +16.0 ps, shift FF hold +18.7 ps
   CHECK PASS flat_timing_eco  func SS setup +40.0 ps, func FF hold +16.0 ps
   CHECK PASS eco-budgets      sensor_* -max 0.590 ns, spike_* -max 0.645 ns, -min 0
   CHECK PASS vt_share         0 SLVT of 152,333 cells
   CHECK PASS fourstate
   CHECK PASS floorplan        utilisation 53.53%, outline 6.001 to 1, spike pins 325.34 to 332.59 um
   CHECK PASS floorplan-eco    spike pins 683.23 to 690.24 um, within 677.23 to 697.23

The figures of every level lie within 2% of ``runs/signoff.csv`` (the record
checks), so no row of it changed.

Repeatability
-------------

The layouts repeat exactly at the pinned thread counts. A second clean
build of the same commit (``make handoff-views eco-final-elmshorn_snf
final-elmshorn_snf`` into another empty folder, on a loaded machine) gave the
same bytes as the rebuild for every file compared:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 16 digits)
   * - ``snf_core/final/final.gds``
     - ``de4c3b6293b8a13e``
   * - ``snf_core/final/final.def``
     - ``c23f65192133ce3f``
   * - ``elmshorn_snf/final/final.gds``
     - ``9a8e86a61d021242``
   * - ``elmshorn_snf/final/final.v``
     - ``126ff4d9f56fd8a2``
   * - ``elmshorn_snf/route/route.spef``
     - ``7a44cdb50f7099ca``
   * - ``elmshorn_snf/eco_final/eco_final.gds``
     - ``82c13a11cfd2668e``
   * - ``elmshorn_snf/eco/eco.def``
     - ``d3a3bae472c8f5e8``
   * - ``elmshorn_snf/eco/eco.v``
     - ``e8a388d8e7af4451``
   * - ``elmshorn_snf/eco/eco.spef``
     - ``bd5296fd7948455e``

The hand-off views of all three levels were equal as well, and equal to
those committed in ``views/``. An earlier clean build of commit ``93e4511``
gave the same DEF, SPEF, netlists and views, but GDS files that differed in
their date records. The GDS is now written without dates (commit
``75bfa9a``), and the manifests give a second checksum of each GDS and SPEF
that leaves their dates out.

Hand-off
--------

``make handoff`` then collected both revisions in 70 s: 31 files in
``build/handoff/elmshorn_snf`` and 33 in ``build/handoff/elmshorn_snf_eco``,
each level's verdict file among them (459 and 460 MB, about 312 MB of each
the SPEF of three corners, which are equal since ASAP7 has one set of
extraction rules). Their manifests, committed in ``handoff/``, name commit
``b5c8b37`` and the sign-off runs that judged each revision. ``make
handoff-compare`` passed against them (0 files differ, the verdict files
left out, since they carry each run's own report checksum and times).

What failed on the way
----------------------

The first clean ``make signoff`` (commit ``e02579b``) failed the floorplan
checks of both revisions::

   FAIL  floorplan check: FileNotFoundError: [Errno 2] No such file or directory: 'build/snf_core/place_views/snf_core.lef'
   CHECK FAIL floorplan
   CHECK FAIL floorplan-eco

The check reads the top's settings, whose default is the placed partition
views that only CI builds. The make targets now pass the views the top was
laid out with (commit ``b5c8b37``). The partition had already given
``SIGNOFF PASS snf_core: 31 passed`` with the release bars in that run, and
the other six own checks had passed. The run was stopped and started again
from empty on the fixed commit.

What is not checked
-------------------

- DRC covers the windows that the command samples (77 of 384 in the
  partition, 347 of 1,734 in the top), without the memories' layouts.
  Two more samples at each level are in the review record of the same day.
- Paths through the memories and their power rest on typical-only models
  and on the specification's figures, so those are estimates. The power and
  IR checks count each memory twice over (its Liberty power and the
  specification's figure), so the drops are a bound above the
  specification's case.
- The change-order revision's functional budgets are held by ``make
  eco-budgets``, not by the sign-off command (``signoff/pending``).
