# The tools behind each step, with their own command lines. The Makefile
# calls only the variables below.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# A new tool version reruns the stages that use it.
SYNTH_TOOL_FILE := $(shell command -v $(SYNTH_TOOL))
LAYOUT_TOOL_FILE := $(shell command -v $(LAYOUT_TOOL))
EQUIV_TOOL_FILE := $(shell command -v $(EQUIV_TOOL))

# synthesis: env FLOW_BLOCK, FLOW_RESULTS, FLOW_THREADS and SYNTH_FILES
run_synthesis = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# layout stages: env FLOW_BLOCK, FLOW_RESULTS and FLOW_THREADS, then the
# stage script
run_layout = $(LAYOUT_TOOL) -exit

# equivalence of a stage's netlist with the RTL: block, stage, results
# folder, threads, then the RTL files
run_equivalence = tools/eqcheck.sh

SYNTH_SCRIPT := tools/synth.tcl
EQUIV_SCRIPTS := tools/eqcheck.sh tools/strip_ports.py tools/rename_registers.py

# four-state reset simulation: output folder, then an optional copy of the
# project whose RTL it runs
run_fourstate = tools/fourstate.sh

# the workload with the power-window monitor: output folder, then an
# optional monitor file
run_power_windows = tools/power_windows.sh
