Hand-off constraints without the sign-off helper, and the top's supply pins
===========================================================================

The constraints of release 1.0 found their reference register with
``at_mean_arrival``, a procedure of the sign-off command, so the chip's timing
run could not read them alone. ``make handoff`` now writes them out for every
level, mode and corner (Integration notes, section Constraints), and ``make
handoff-sdc`` times each level's hand-off netlist and SPEF once with them and
once with the source constraints. These runs were made on the build of
release 1.0 (commit ``b5c8b37``), read in place, before the release 1.1
rebuild.

Resolving
---------

One timing session a corner reads the source constraints on the level's
hand-off netlist and SPEF and takes the register that the procedure picked.
That register is not the same at every corner. For the top's ``clk`` it was
``u_apb_target.access_data[19]`` at SS (mean arrival 532.5 ps) and
``u_fabric_regs.frame_data[2]`` at FF (333.6 ps), so one file for each mode
cannot time like sign-off at every corner, and the hand-off holds one a
corner. ``make handoff`` took 18 minutes at three sessions at a time: 24
sessions to resolve (46 to 97 s each) and 36 to check.

The check
---------

With the real files every level, mode and corner passed, the hand-off and
source figures equal to the last printed digit at every port::

   PASS  elmshorn_snf elmshorn_snf func SS: setup +143.783 ps with the hand-off SDC, +143.783 ps with the source; hold +42.979 and +42.979 ps (sign-off +143.8 and +43.0 ps); 158 ports, each the same
   PASS  elmshorn_snf snf_core func FF: setup +295.111 ps with the hand-off SDC, +295.111 ps with the source; hold +16.073 and +16.073 ps (sign-off +294.4 and +16.8 ps); 166 ports, each the same
   PASS  elmshorn_snf_eco elmshorn_snf_eco func SS: setup +34.671 ps with the hand-off SDC, +34.671 ps with the source; hold +43.014 and +43.014 ps (sign-off +34.4 and +43.0 ps); 158 ports, each the same
   CHECK PASS handoff-sdc

Three edited hand-off files, one at a time in a copy of the first revision's
folder, failed it. The top's ``clk`` reference moved to a register 11 ps from
the mean left the worst slacks as they were, and only the port comparison
caught it; a deleted ``set_propagated_clock`` and a hold budget changed from
0 to -10 ps changed the level's figures::

   FAIL  elmshorn_snf elmshorn_snf func SS: setup +143.783 ps with the hand-off SDC, +143.783 ps with the source; ... 158 ports, at most 12.517 ps apart (scan_in[4])
   FAIL  elmshorn_snf elmshorn_snf shift TT: setup +1050.863 ps with the hand-off SDC, +1047.207 ps with the source; ...
   FAIL  elmshorn_snf snf_core func FF: ... hold +6.073 and +16.073 ps ...
   CHECK FAIL handoff-sdc

The check's shift-mode hold at SS reads +50.5 ps at the top against +43.0 ps
in sign-off, which times with its own copies of the flip-flop library that
keep the clock gates' conditional checks. The comparison is between the two
sets of constraints in the same session setting, so that difference does not
enter it, but a chip run of the shift mode with the kit's stock libraries
would drop those clock-gate checks too.

SPEF and abstract
-----------------

The three corner extractions of each level's sign-off run were equal, so the
hand-off carries one SPEF a level. With one capacitance altered in a copy of
the partition's FF extraction, ``scripts/handoff.py`` stopped: "extracted
other parasitics at FF than at SS", and wrote nothing.

The top's abstract of release 1.0 listed as supply pin shapes the cut ends of
the rails and straps at its edge. After the change, on copies of both
revisions' abstracts:

.. list-table::
   :header-rows: 1

   * - Net
     - Pin shapes before
     - Pin shapes after
   * - VDD
     - M1 44, M2 44, M6 4, M8 32, M9 47
     - M9 47
   * - VSS
     - M1 46, M2 46, M6 4, M8 30, M9 47
     - M9 47

The 250 shapes taken out became obstructions. The abstract's coordinates had
been written with six significant digits, which put 988 obstruction
rectangles at 1015.85 um, 2 nm outside the 1015.848 um die; they are now
written in full. Given M7 as the supply layer, the script stops ("supply pin
VDD has no shape on M7") and leaves the file as it was. The partition's
abstract comes out byte for byte as before.
