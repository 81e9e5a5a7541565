Release 1.2 patches
===================

Release 1.2 adds bit 5 of ``STATUS``, ``DROPPED``, as a fix in the metal
layers of release 1.1. The sources of 1.1 stay as they are, so that make
rebuilds the 1.1 databases unchanged, and every change of the fix is a
patch here. ``make fix-source`` copies ``rtl/``, ``tb/``, ``model/``,
``tests/`` and ``doc/`` into ``build/fix_source``, applies the patches in
name order, and writes the bench's cases afresh in the copy. A patch that
does not apply stops it.

.. list-table::
   :header-rows: 1

   * - Patch
     - Changes
   * - ``dropped_cases.patch``
     - the case generator: each sensor beat that drops an event is marked
   * - ``dropped_doc.patch``
     - the Interface and Specification text of the bit, and its cases in the
       interface's table of meeting events
   * - ``dropped_model.patch``
     - the reference model's flag and its self-test
   * - ``dropped_rtl.patch``
     - the flag in the sensor filter and bit 5 of ``STATUS``
   * - ``dropped_tb.patch``
     - the bench's check of bit 5 at every ``STATUS`` read, its new steps and
       its notes

``design.json`` describes the patched copy for the two fix levels
(``signoff/elmshorn_snf_fix.toml`` and ``signoff/elmshorn_snf_eco_fix.toml``).
``faults/`` holds two planted faults of the flag, which the patched bench
catches and the 1.1 bench misses. The layout of the fix is the stage
``flow/elmshorn_snf/fix.tcl`` on each revision's routed 1.1 database.
