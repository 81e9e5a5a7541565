Runs
====

Each row is one run of the flow that decided something. Timing is at SS with
5% OCV and 30 ps of setup uncertainty (hold at FF where routed), in ps.
Overflow is global-route overflow, DRC the router's violation count, and area
the standard-cell area in um2 (macros aside). A dash means the stage did not
produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - Trial synthesis, LANES 3, 4 and 5 (``2026-12-21-lanes-trial``)
     - snf_core
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Four lanes, first pass (commit ``431664e``)
     - snf_core
     - routed
     - 0 (worst +53.7)
     - 0
     - 0 (FF +17.8)
     - 0
     - 0
     - 4,326
   * - Four lanes, placed with the partition's placed view (commit ``431664e``)
     - elmshorn_snf
     - placed
     - 0 (worst +3.6)
     - 0
     - 0 (SS +12.3)
     - 2 edges in a trial
     - \-
     - \-
   * - Five lanes, CI run on a clean clone (commit ``6e3e9ca``)
     - snf_core
     - placed
     - 0 (worst +22.4)
     - 0
     - 0 (SS +32.9)
     - \-
     - \-
     - 4,906
   * - Five lanes, CI run on a clean clone (commit ``6e3e9ca``)
     - elmshorn_snf
     - placed
     - 0 (worst +61.0)
     - 0
     - 0 (SS +12.9)
     - \-
     - \-
     - 2,013
   * - Top, first routing pass against the placed partition's abstract
       (``2026-12-21-top-first-pass``, first)
     - elmshorn_snf
     - routed
     - 0 (worst +77.6)
     - 0
     - 0 (FF +17.5)
     - 0
     - 1,455 at sign-off, 0 in the router
     - 2,233
   * - Top against the routed partition's abstract, exact edge and folded
       pins (``2026-12-21-top-first-pass``, second)
     - elmshorn_snf
     - routed
     - 0 (worst +144.5)
     - 0
     - 0 (FF +16.7)
     - 0
     - 0
     - 2,189
   * - Top with its own buffers on the SRAM clock pins, on the rebuilt
       partition (``2026-12-21-top-first-pass``, fourth)
     - elmshorn_snf
     - routed, GDS
     - 0 (worst +168.1)
     - 0
     - 0 (FF +16.4)
     - 0
     - 0
     - 2,226
   * - Top with core 3 flush with the east edge
       (``2026-12-21-top-first-pass``, fifth)
     - elmshorn_snf
     - routed, GDS
     - 0 (worst +153.8)
     - 0
     - 0 (FF +16.6)
     - 0
     - 0
     - 2,256
   * - Top against the partition rebuilt after that
       (``2026-12-21-top-first-pass``, sixth)
     - elmshorn_snf
     - routed, GDS
     - 0 (worst +152.2)
     - 0
     - 0 (FF +17.3)
     - 0
     - 0
     - 2,259
   * - Five lanes, first pass and whole sign-off, which failed on clock slew
       and static drop (``2026-12-21-snf_core-first-pass``, commit ``f1e9660``)
     - snf_core
     - routed, GDS, sign-off
     - 0 (worst +41.7)
     - 0
     - 0 (FF +14.1)
     - 0
     - 0
     - 5,156
   * - Five lanes, leaves of 24 registers and a grid of their own for the
       register files (``2026-12-21-snf_core-first-pass``, final)
     - snf_core
     - routed, GDS, sign-off
     - 0 (worst +48.6)
     - 0
     - 0 (FF +16.8)
     - 0
     - 0
     - 5,293
   * - Five lanes, whole sign-off run, which failed only its record row
       (``2026-12-21-whole-signoff``, commit ``ca39929``)
     - snf_core
     - routed, GDS, sign-off
     - 0 (worst +48.6)
     - 0
     - 0 (FF +16.8)
     - 0
     - 0
     - 5,293
   * - Five lanes, whole sign-off run, ``SIGNOFF PASS``
       (``2026-12-21-whole-signoff``, commit ``5c0781e``)
     - snf_core
     - routed, GDS, sign-off
     - 0 (worst +48.6)
     - 0
     - 0 (FF +16.8)
     - 0
     - 0
     - 5,293
   * - Top, whole sign-off run, which failed static drop at 2.08%
       (``2026-12-21-whole-signoff``, commit ``88ca173``)
     - elmshorn_snf
     - routed, GDS, sign-off
     - 0 (worst +152.2)
     - 0
     - 0 (FF +17.3)
     - 0
     - 0
     - 2,259
   * - Top with M7 straps every 5.4 um, whole sign-off run
       (``2026-12-21-whole-signoff``, commit ``13cb8a0``)
     - elmshorn_snf
     - routed, GDS, sign-off
     - 0 (worst +143.8)
     - 0
     - 0 (FF +16.8)
     - 0
     - 0
     - 2,257
   * - Change-order ECO on that top (``2026-12-21-change-order-eco`` and
       ``2026-12-21-whole-signoff``, commit ``13cb8a0``)
     - elmshorn_snf
     - ECO, GDS, sign-off
     - 0 (worst +34.4)
     - 0
     - 0 (FF +16.8)
     - 0
     - 0
     - 2,262
   * - Release rebuild, partition, ``SIGNOFF PASS`` with the release bars
       (``2026-12-21-release-rebuild``, commit ``b5c8b37``)
     - snf_core
     - routed, GDS, sign-off
     - 0 (worst +48.6)
     - 0
     - 0 (FF +16.8)
     - 0
     - 0
     - 5,293
   * - Release rebuild, top, ``SIGNOFF PASS`` with the release bars
       (``2026-12-21-release-rebuild``, commit ``b5c8b37``)
     - elmshorn_snf
     - routed, GDS, sign-off
     - 0 (worst +143.8)
     - 0
     - 0 (FF +16.8)
     - 0
     - 0
     - 2,257
   * - Release rebuild, change-order revision, ``SIGNOFF PASS`` with the
       release bars (``2026-12-21-release-rebuild``, commit ``b5c8b37``)
     - elmshorn_snf
     - ECO, GDS, sign-off
     - 0 (worst +34.4)
     - 0
     - 0 (FF +16.8)
     - 0
     - 0
     - 2,262
   * - Spare cells, development layout (``2026-12-22-spare-cells``, commit
       ``1ded60b``), flow's own extraction
     - snf_core
     - routed, GDS
     - 0 (worst +62.2)
     - 0
     - 0 (FF +12.4)
     - 0
     - 0
     - 5,401
   * - Spare cells, development layout (``2026-12-22-spare-cells``, commit
       ``1ded60b``), flow's own extraction
     - elmshorn_snf
     - routed, GDS
     - 0 (worst +143.5)
     - 0
     - 0 (FF +16.3)
     - 0
     - 0
     - 2,298
   * - Release 1.1 rebuild, partition, ``SIGNOFF PASS`` with the release bars
       (``2026-12-22-release-1.1-rebuild``, commit ``abc4973``)
     - snf_core
     - routed, GDS, sign-off
     - 0 (worst +73.3)
     - 0
     - 0 (FF +10.6)
     - 0
     - 0
     - 5,401
   * - Release 1.1 rebuild, top, ``SIGNOFF PASS`` with the release bars
       (``2026-12-22-release-1.1-rebuild``, commit ``abc4973``)
     - elmshorn_snf
     - routed, GDS, sign-off
     - 0 (worst +155.9)
     - 0
     - 0 (FF +16.8)
     - 0
     - 0
     - 2,298
   * - Release 1.1 rebuild, change-order revision, ``SIGNOFF PASS`` with the
       release bars (``2026-12-22-release-1.1-rebuild``, commit ``abc4973``)
     - elmshorn_snf
     - ECO, GDS, sign-off
     - 0 (worst +49.1)
     - 0
     - 0 (FF +16.8)
     - 0
     - 0
     - 2,307
   * - STATUS.DROPPED fix, first revision, development build, routed without
       the hold of other nets (``2026-12-22-dropped-fix``, commit
       ``811604c``), sign-off slack and routing
     - elmshorn_snf
     - metal-only fix, GDS
     - 0 (worst +155.9)
     - 0
     - 0 (FF +17.0)
     - \-
     - 0
     - 2,298
   * - STATUS.DROPPED fix, change-order revision, development build, routed without
       the hold of other nets (``2026-12-22-dropped-fix``, commit
       ``811604c``), sign-off slack and routing
     - elmshorn_snf
     - metal-only fix, GDS
     - 0 (worst +49.1)
     - 0
     - 0 (FF +16.9)
     - \-
     - 0
     - 2,307
   * - STATUS.DROPPED fix, first revision, development build, with every
       other net held (``2026-12-22-dropped-fix``, commit ``9d38eb4``),
       sign-off slack, routing and lvs
     - elmshorn_snf
     - metal-only fix, GDS
     - 0 (worst +155.9)
     - 0
     - 0 (FF +16.9)
     - \-
     - 0
     - 2,298
   * - STATUS.DROPPED fix, change-order revision, development build, with
       every other net held (``2026-12-22-dropped-fix``, commit
       ``9d38eb4``), sign-off slack, routing and lvs
     - elmshorn_snf
     - metal-only fix, GDS
     - 0 (worst +49.1)
     - 0
     - 0 (FF +16.9)
     - \-
     - 0
     - 2,307
   * - Release 1.2 rebuild, first revision with the fix, ``SIGNOFF PASS`` with the
       release bars (``2026-12-22-release-1.2-rebuild``, commit ``5640079``)
     - elmshorn_snf
     - metal-only fix, GDS, sign-off
     - 0 (worst +155.9)
     - 0
     - 0 (FF +16.9)
     - \-
     - 0
     - 2,298
   * - Release 1.2 rebuild, change-order revision with the fix, ``SIGNOFF PASS`` with the
       release bars (``2026-12-22-release-1.2-rebuild``, commit ``5640079``)
     - elmshorn_snf
     - metal-only fix, GDS, sign-off
     - 0 (worst +49.1)
     - 0
     - 0 (FF +16.9)
     - \-
     - 0
     - 2,307
   * - Memory clocks gated, partition, first build (commit ``9863d89``); the
       tree builder buffered all 18 gated pins
     - snf_core
     - routed
     - 0 (worst +29.5)
     - 0
     - 0 (FF +17.3)
     - 0
     - 0
     - 5,336
   * - Gated top with BUFx4 after each event-list gate: tree stage failed on
       64.6 ps of memory clock slew (commit ``9863d89``, uncommitted BUFx4)
     - elmshorn_snf
     - tree stage, failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - Gated top, development sign-off: electrical failed ``port_buffers``
       on ``rst_n`` (``2026-12-23-release-1.3-power``, commit ``b86158a``)
     - elmshorn_snf
     - routed, GDS, sign-off
     - 0
     - 0
     - 0
     - 0
     - 0
     - \-
   * - Change order on the gated top: setup missed at sign-off
       (``2026-12-23-release-1.3-power``, commit ``c1be99c``)
     - elmshorn_snf_eco
     - ECO, sign-off slack
     - -25.8
     - -164.6
     - 0 (FF +12.7)
     - 0
     - \-
     - 2,397
   * - Change order with the spike input's logic open to resizing
       (``2026-12-23-release-1.3-power``, commit ``d3bc74b``)
     - elmshorn_snf_eco
     - ECO, sign-off slack
     - 0 (worst +95.0)
     - 0
     - 0 (FF +12.7)
     - 0
     - \-
     - 2,403
   * - Release 1.3 rebuild, partition, ``SIGNOFF PASS`` with the release bars
       (``2026-12-23-release-1.3-rebuild``, commit ``06657bb``)
     - snf_core
     - routed, GDS, sign-off
     - 0 (worst +68.1)
     - 0
     - 0 (FF +17.4)
     - 0
     - 0
     - 5,431
   * - Release 1.3 rebuild, first revision, ``SIGNOFF PASS`` with the release
       bars (``2026-12-23-release-1.3-rebuild``, commit ``06657bb``)
     - elmshorn_snf
     - routed, GDS, sign-off
     - 0 (worst +118.3)
     - 0
     - 0 (FF +12.6)
     - 0
     - 0
     - 2,392
   * - Release 1.3 rebuild, change-order revision, ``SIGNOFF PASS`` with the
       release bars (``2026-12-23-release-1.3-rebuild``, commit ``06657bb``)
     - elmshorn_snf_eco
     - ECO, GDS, sign-off
     - 0 (worst +95.0)
     - 0
     - 0 (FF +12.7)
     - 0
     - 0
     - 2,403
