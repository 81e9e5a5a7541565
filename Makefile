# ELMSHORN-SNF: synthesis, layout and checks, block by block. A stage is
# rerun only when the content of its inputs or its command changes, and
# each stage folder keeps a stamp of both.

include tools/tools.mk

RESULTS ?= build
THREADS := 8

# sources, in elaboration order
COMMON_RTL := rtl/common/snf_pkg.sv $(filter-out rtl/common/snf_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
snf_core_RTL ?= $(COMMON_RTL) $(sort $(wildcard rtl/core/*.sv))
snf_core_SDC := $(wildcard constraints/snf_core_*.sdc)

FLOW_ENV = env FLOW_BLOCK=$* FLOW_RESULTS=$(RESULTS) FLOW_THREADS=$(THREADS)
FLOW_LIB := $(wildcard flow/lib/*.tcl) /opt/signoff/sdc.tcl
# a block's own scripts, less the ECO, which only the ECO stage reads
BLOCK_TCL = $(filter-out flow/$*/eco.tcl,$(wildcard flow/$*/*.tcl))
STAGE = scripts/stage.sh $(RESULTS)/$*

.PHONY: help ci ci-snf_core clean-snf_core

help:
	@echo "Targets, for BLOCK = snf_core:"
	@echo "  synth-BLOCK       synthesis at the slow corner (netlist in $(RESULTS)/BLOCK/synth)"
	@echo "  floorplan-BLOCK   outline, macros, pins, taps, power grid and scan flops"
	@echo "  place-BLOCK       global placement, scan chains, repair and legal placement"
	@echo "  cts-BLOCK         clock tree, then setup and hold repair at SS and FF"
	@echo "  route-BLOCK       global and detailed routing to M6, fill, extracted timing"
	@echo "  final-BLOCK       the routed layout as final DEF, netlist and GDS"
	@echo "  views-BLOCK       LEF abstract and Liberty models at SS, TT and FF"
	@echo "  equiv-BLOCK       the placed netlist proved equal to the RTL"
	@echo "  picture-BLOCK     a picture of the placed layout"
	@echo "  routed-picture-BLOCK  a picture of the routed layout, about 1000 pixels wide"
	@echo "  spare-picture-BLOCK   the routed layout with its spare cells marked"
	@echo "  ci-BLOCK          what CI runs: placement, then the proof"
	@echo "  ci                the model's tests, function and early sign-off of both levels, the"
	@echo "                    partition placed and proved, the top placed, and the floorplan check"
	@echo "  clean-BLOCK       removes $(RESULTS)/BLOCK"
	@echo "The top's change-order ECO, on its signed-off database:"
	@echo "  eco-elmshorn_snf        spike pins moved to the east third, their nets repaired and routed"
	@echo "  eco-final-elmshorn_snf  the ECO's DEF, netlist and GDS"
	@echo "  equiv-eco-elmshorn_snf  the ECO's netlist proved equal to the RTL"
	@echo "  eco-views-elmshorn_snf   the ECO's LEF abstract and Liberty models at SS, TT and FF"
	@echo "  eco-picture-elmshorn_snf  a picture of the ECO's layout"
	@echo "  floorplan-check-eco     the ECO's layout held to the floorplan targets"
	@echo "Sign-off and hand-off:"
	@echo "  signoff           every level to GDS, the sign-off command on each and the own checks"
	@echo "                    (SIGNOFF_FLAGS=--release for the release bars)"
	@echo "  handoff-views     the LEF and Liberty views as committed under views/"
	@echo "  handoff           after signoff: each revision collected for the chip, with its manifest"
	@echo "  handoff-sdc       the hand-off constraints timed against the source constraints"
	@echo "  handoff-compare   a rebuilt hand-off held to the committed manifests"
	@echo "  fault-bench       the testbench on a copy with a planted fault (FAULT=PATCH, FAULT_REV=COMMIT)"
	@echo "Each stage writes its log, reports, database and DEF to $(RESULTS)/BLOCK/STAGE."

synth-%:
	@$(STAGE)/synth $($*_RTL) $($*_SDC) $(FLOW_LIB) flow/$*/setup.tcl \
	    $(SYNTH_SCRIPT) $(SYNTH_TOOL_FILE) -- \
	    $(FLOW_ENV) SYNTH_FILES="$($*_RTL)" $(run_synthesis)

floorplan-%: synth-%
	@$(STAGE)/floorplan $(RESULTS)/$*/synth/synth.v $($*_SDC) $(FLOW_LIB) \
	    $(BLOCK_TCL) flow/floorplan.tcl scripts/scan_swap.tcl $(LAYOUT_TOOL_FILE) -- \
	    $(FLOW_ENV) $(run_layout) flow/floorplan.tcl

place-%: floorplan-%
	@$(STAGE)/place $(RESULTS)/$*/floorplan/floorplan.odb $($*_SDC) $(FLOW_LIB) \
	    $(BLOCK_TCL) flow/place.tcl flow/spares.tcl scripts/scan_stitch.tcl $(LAYOUT_TOOL_FILE) -- \
	    $(FLOW_ENV) $(run_layout) flow/place.tcl

cts-%: place-%
	@$(STAGE)/cts $(RESULTS)/$*/place/place.odb $($*_SDC) $(FLOW_LIB) \
	    $(BLOCK_TCL) flow/cts.tcl $(LAYOUT_TOOL_FILE) -- \
	    $(FLOW_ENV) $(run_layout) flow/cts.tcl

route-%: cts-%
	@$(STAGE)/route $(RESULTS)/$*/cts/cts.odb $($*_SDC) $(FLOW_LIB) \
	    $(BLOCK_TCL) flow/route.tcl $(LAYOUT_TOOL_FILE) -- \
	    $(FLOW_ENV) $(run_layout) flow/route.tcl

final-%: route-%
	@$(STAGE)/final $(RESULTS)/$*/route/route.def scripts/gds.py -- \
	    sh -c "cp $(RESULTS)/$*/route/route.odb $(RESULTS)/$*/final/final.odb && \
	           cp $(RESULTS)/$*/route/route.def $(RESULTS)/$*/final/final.def && \
	           cp $(RESULTS)/$*/route/route.v $(RESULTS)/$*/final/final.v && \
	           klayout -zz -r scripts/gds.py -rd def=$(RESULTS)/$*/final/final.def \
	               -rd gds=$(RESULTS)/$*/final/final.gds"

views-%: final-%
	@$(STAGE)/views $(RESULTS)/$*/final/final.odb $(RESULTS)/$*/route/route.spef $($*_SDC) \
	    $(FLOW_LIB) flow/views.tcl scripts/abstract_pins.py $(LAYOUT_TOOL_FILE) -- \
	    sh -c "for corner in SS TT FF; do \
	               $(FLOW_ENV) FLOW_CORNER=\$$corner $(run_layout) flow/views.tcl || exit 1; done"

equiv-%: place-%
	@$(STAGE)/equiv $($*_RTL) $(RESULTS)/$*/place/place.v $(RESULTS)/$*/synth/stamp \
	    $(EQUIV_SCRIPTS) $(SYNTH_TOOL_FILE) $(EQUIV_TOOL_FILE) -- \
	    $(run_equivalence) $* place $(RESULTS) $(THREADS) $($*_RTL)

picture-%: place-%
	@$(STAGE)/picture $(RESULTS)/$*/place/place.def scripts/picture.tcl -- \
	    env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/$*/place/place.def \
	    PICTURE_PNG=$(RESULTS)/$*/picture/place.png openroad -exit scripts/picture.tcl

routed-picture-%: final-%
	@$(STAGE)/routed_picture $(RESULTS)/$*/final/final.def scripts/picture.tcl -- \
	    env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/$*/final/final.def \
	    PICTURE_PNG=$(RESULTS)/$*/routed_picture/final.png PICTURE_RESOLUTION=0.25 \
	    openroad -exit scripts/picture.tcl

# The routed layout with its spare cells marked, at um a pixel
snf_core_SPARE_PICTURE_SCALE := 0.25
elmshorn_snf_SPARE_PICTURE_SCALE := 1.0

spare-picture-%: final-%
	@$(STAGE)/spare_picture $(RESULTS)/$*/final/final.gds $(RESULTS)/$*/final/final.def \
	    scripts/spare_picture.py -- \
	    klayout -zz -r scripts/spare_picture.py -rd gds=$(RESULTS)/$*/final/final.gds \
	        -rd def=$(RESULTS)/$*/final/final.def -rd png=$(RESULTS)/$*/spare_picture/spares.png \
	        -rd um_per_pixel=$($*_SPARE_PICTURE_SCALE)

ci-snf_core: equiv-snf_core

clean-%:
	rm -rf $(RESULTS)/$*

# top level

elmshorn_snf_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/top/*.sv))
elmshorn_snf_SDC := $(filter-out constraints/elmshorn_snf_eco_%.sdc,$(wildcard constraints/elmshorn_snf_*.sdc))

# Views of a placed partition (ideal clock, estimated wires), one corner a
# session, so that the top can be synthesized and placed before the
# partition is routed
place-views-%: place-%
	@$(STAGE)/place_views $(RESULTS)/$*/place/place.odb $($*_SDC) $(FLOW_LIB) \
	    flow/$*/setup.tcl flow/views.tcl scripts/abstract_pins.py $(LAYOUT_TOOL_FILE) -- \
	    sh -c "for corner in SS TT FF; do \
	               $(FLOW_ENV) FLOW_CORNER=\$$corner FLOW_VIEW_STAGE=place $(run_layout) flow/views.tcl || exit 1; done"

# The top is laid out against the partition's routed views: their
# abstract shows the partition's own wires near its edge, and their clock
# pin carries the insertion delay that the top's tree balances.
# PARTITION_VIEWS=place_views takes the placed partition's views instead,
# so that the top can be placed before the partition is routed, as CI does.
# Such a top is not fit for routing, since the partition's edge is not yet
# known.
PARTITION_VIEWS ?= views
snf_core_TOP_VIEWS := $(addprefix $(RESULTS)/snf_core/$(PARTITION_VIEWS)/snf_core,.lef _slow.lib _typical.lib _fast.lib)
TOP_STAGES := synth-elmshorn_snf floorplan-elmshorn_snf place-elmshorn_snf cts-elmshorn_snf route-elmshorn_snf

# The top's stages rerun when a partition view changes. The views count
# only in the top's own stamps, hence private.
synth-elmshorn_snf: $(subst _,-,$(PARTITION_VIEWS))-snf_core
$(TOP_STAGES): private FLOW_LIB += $(snf_core_TOP_VIEWS)
$(TOP_STAGES): private FLOW_ENV += FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS)
picture-elmshorn_snf: export PICTURE_LEFS = $(RESULTS)/snf_core/$(PARTITION_VIEWS)/snf_core.lef

# The top's hand-off views read the partitions' routed views.
views-elmshorn_snf: private FLOW_LIB += $(snf_core_TOP_VIEWS)
views-elmshorn_snf: private FLOW_ENV += FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS)

# The top's GDS takes each partition's layout from the partition's GDS.
final-elmshorn_snf: route-elmshorn_snf final-snf_core
	@scripts/stage.sh $(RESULTS)/elmshorn_snf/final $(RESULTS)/elmshorn_snf/route/route.def \
	    $(RESULTS)/snf_core/final/final.gds $(RESULTS)/snf_core/views/snf_core.lef scripts/gds.py -- \
	    sh -c "cp $(RESULTS)/elmshorn_snf/route/route.odb $(RESULTS)/elmshorn_snf/final/final.odb && \
	           cp $(RESULTS)/elmshorn_snf/route/route.def $(RESULTS)/elmshorn_snf/final/final.def && \
	           cp $(RESULTS)/elmshorn_snf/route/route.v $(RESULTS)/elmshorn_snf/final/final.v && \
	           klayout -zz -r scripts/gds.py -rd def=$(RESULTS)/elmshorn_snf/final/final.def \
	               -rd gds=$(RESULTS)/elmshorn_snf/final/final.gds \
	               -rd blocks=snf_core:$(RESULTS)/snf_core/views/snf_core.lef:$(RESULTS)/snf_core/final/final.gds"

# The strip is about 1,016 um long, so its picture takes one pixel a um.
routed-picture-elmshorn_snf: final-elmshorn_snf
	@scripts/stage.sh $(RESULTS)/elmshorn_snf/routed_picture $(RESULTS)/elmshorn_snf/final/final.def \
	    $(RESULTS)/snf_core/views/snf_core.lef scripts/picture.tcl -- \
	    env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/elmshorn_snf/final/final.def \
	    PICTURE_LEFS=$(RESULTS)/snf_core/views/snf_core.lef \
	    PICTURE_PNG=$(RESULTS)/elmshorn_snf/routed_picture/final.png PICTURE_RESOLUTION=1.0 \
	    openroad -exit scripts/picture.tcl

# change order ECO of the top

# The ECO is a script on the signed-off database. It moves the spike pins,
# their buffers and the repair's own cells, and leaves the frozen stages,
# constraints and scripts as they are.
elmshorn_snf_ECO_SDC := $(wildcard constraints/elmshorn_snf_eco_*.sdc)

eco-elmshorn_snf: eco-%: final-%
	@$(STAGE)/eco $(RESULTS)/$*/final/final.odb $($*_ECO_SDC) $($*_SDC) $(FLOW_LIB) \
	    flow/$*/setup.tcl flow/$*/eco.tcl $(LAYOUT_TOOL_FILE) -- \
	    $(FLOW_ENV) $(run_layout) flow/$*/eco.tcl
eco-elmshorn_snf: private FLOW_LIB += $(snf_core_TOP_VIEWS)
eco-elmshorn_snf: private FLOW_ENV += FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS)

# The ECO's GDS, with the partitions' GDS as signed off
eco-final-elmshorn_snf: eco-final-%: eco-% final-snf_core
	@$(STAGE)/eco_final $(RESULTS)/$*/eco/eco.def \
	    $(RESULTS)/snf_core/final/final.gds $(RESULTS)/snf_core/views/snf_core.lef scripts/gds.py -- \
	    sh -c "cp $(RESULTS)/$*/eco/eco.odb $(RESULTS)/$*/eco_final/eco_final.odb && \
	           cp $(RESULTS)/$*/eco/eco.def $(RESULTS)/$*/eco_final/eco_final.def && \
	           cp $(RESULTS)/$*/eco/eco.v $(RESULTS)/$*/eco_final/eco_final.v && \
	           klayout -zz -r scripts/gds.py -rd def=$(RESULTS)/$*/eco_final/eco_final.def \
	               -rd gds=$(RESULTS)/$*/eco_final/eco_final.gds \
	               -rd blocks=snf_core:$(RESULTS)/snf_core/views/snf_core.lef:$(RESULTS)/snf_core/final/final.gds"

# The ECO's hand-off views, one corner a session, with its own constraints
eco-views-elmshorn_snf: eco-views-%: eco-%
	@$(STAGE)/eco_views $(RESULTS)/$*/eco/eco.odb $(RESULTS)/$*/eco/eco.spef $($*_ECO_SDC) $($*_SDC) \
	    $(FLOW_LIB) flow/views.tcl scripts/abstract_pins.py $(LAYOUT_TOOL_FILE) -- \
	    sh -c "for corner in SS TT FF; do \
	               $(FLOW_ENV) FLOW_CORNER=\$$corner FLOW_VIEW_STAGE=eco $(run_layout) flow/views.tcl || exit 1; done"
eco-views-elmshorn_snf: private FLOW_LIB += $(snf_core_TOP_VIEWS)
eco-views-elmshorn_snf: private FLOW_ENV += FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS)

# The ECO's layout, drawn like the top's routed picture
eco-picture-elmshorn_snf: eco-final-elmshorn_snf
	@scripts/stage.sh $(RESULTS)/elmshorn_snf/eco_picture $(RESULTS)/elmshorn_snf/eco_final/eco_final.def \
	    $(RESULTS)/snf_core/views/snf_core.lef scripts/picture.tcl -- \
	    env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/elmshorn_snf/eco_final/eco_final.def \
	    PICTURE_LEFS=$(RESULTS)/snf_core/views/snf_core.lef \
	    PICTURE_PNG=$(RESULTS)/elmshorn_snf/eco_picture/eco.png PICTURE_RESOLUTION=1.0 \
	    openroad -exit scripts/picture.tcl

# The ECO's netlist proved equal to the unchanged RTL, on both clocks
elmshorn_snf_CLOCKS := clk pclk

equiv-eco-elmshorn_snf: equiv-eco-%: eco-%
	@$(STAGE)/equiv_eco $($*_RTL) $(RESULTS)/$*/eco/eco.v $(RESULTS)/$*/synth/stamp \
	    $(snf_core_TOP_VIEWS) $(EQUIV_SCRIPTS) $(SYNTH_TOOL_FILE) $(EQUIV_TOOL_FILE) -- \
	    env FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) EQUIV_CLOCKS="$($*_CLOCKS)" \
	    $(run_equivalence) $* eco $(RESULTS) $(THREADS) $($*_RTL)

# The ECO's layout held to the floorplan targets, with the spike pins at
# their new site
floorplan-check-eco:
	@if env FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) python3 scripts/check_floorplan.py --results $(RESULTS) --eco \
	    $(if $(CHECK_STAGE),--stage $(CHECK_STAGE)); then echo "CHECK PASS floorplan-eco"; \
	else echo "CHECK FAIL floorplan-eco"; exit 1; fi

# Continuous integration, stopping at the first failure. The top is placed
# as well, since the floorplan check holds both levels to their targets.
CI_OUT ?= $(RESULTS)/ci
SIGNOFF_JOBS := 4

ci:
	python3 -m pytest -q -p no:cacheprovider model
	signoff run signoff/elmshorn_snf.toml --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_function
	signoff run signoff/snf_core.toml --only lock,design -j $(SIGNOFF_JOBS) --out $(CI_OUT)/core_function
	$(MAKE) --no-print-directory equiv-snf_core
	signoff run signoff/snf_core.toml --early $(RESULTS)/snf_core/place/place.def \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/core_early
	$(MAKE) --no-print-directory place-elmshorn_snf PARTITION_VIEWS=place_views
	signoff run signoff/elmshorn_snf.toml --early $(RESULTS)/elmshorn_snf/synth/synth.v \
	    -j $(SIGNOFF_JOBS) --out $(CI_OUT)/top_early
	python3 scripts/check_floorplan.py --results $(RESULTS)

# own checks
# The targets that the sign-off command does not measure. Each check
# prints its items and ends with "CHECK PASS name" or "CHECK FAIL name".
# A check takes each level's latest stage, and CHECK_STAGE=final holds it
# to the final netlists and parasitics.
CHECKS_OUT ?= $(RESULTS)/checks
CHECK_THREADS := 4
CHECK_STAGE ?=
OWN_CHECKS := scan-shift flat-timing flat-timing-eco eco-budgets vt-share fourstate floorplan-check floorplan-check-eco \
    power-windows

.PHONY: $(OWN_CHECKS) own-checks signoff

scan-shift:
	python3 scripts/scan_shift.py --results $(RESULTS) --out $(CHECKS_OUT)/scan_shift \
	    --threads $(CHECK_THREADS) $(if $(CHECK_STAGE),--stage $(CHECK_STAGE))

flat-timing:
	env FLAT_RESULTS=$(RESULTS) FLAT_OUT=$(CHECKS_OUT)/flat_timing FLAT_JOBS=$(CHECK_THREADS) \
	    FLAT_STAGE=$(CHECK_STAGE) sta -no_init -exit scripts/flat_timing.tcl

flat-timing-eco:
	env FLAT_RESULTS=$(RESULTS) FLAT_OUT=$(CHECKS_OUT)/flat_timing_eco FLAT_JOBS=$(CHECK_THREADS) \
	    FLAT_ECO=1 sta -no_init -exit scripts/flat_timing.tcl

# The ECO's stream budgets in its functional SDC, which the sign-off
# command's locked 470 ps entries would let pass. BUDGET_SDC names
# another SDC to hold to them.
eco-budgets:
	env BUDGET_RESULTS=$(RESULTS) BUDGET_OUT=$(CHECKS_OUT)/eco_budgets BUDGET_SDC=$(BUDGET_SDC) \
	    sta -no_init -exit scripts/check_eco_budgets.tcl

vt-share:
	python3 scripts/vt_share.py --results $(RESULTS) $(if $(CHECK_STAGE),--stage $(CHECK_STAGE))

# These two give their verdict by exit code alone, so make prints the line.
# FOURSTATE_ROOT names another copy of the RTL, such as one with a fault.
fourstate:
	@if $(run_fourstate) $(CHECKS_OUT)/fourstate $(FOURSTATE_ROOT); then echo "CHECK PASS fourstate"; \
	else echo "CHECK FAIL fourstate"; exit 1; fi

floorplan-check:
	@if env FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) python3 scripts/check_floorplan.py --results $(RESULTS) \
	    $(if $(CHECK_STAGE),--stage $(CHECK_STAGE)); then echo "CHECK PASS floorplan"; \
	else echo "CHECK FAIL floorplan"; exit 1; fi

# Each level's power window held to the steps window that the port monitor
# prints for the workload run. POWER_MONITOR names another monitor, such
# as one with a fault.
POWER_WINDOW_CONFIGS := signoff/snf_core.toml signoff/elmshorn_snf.toml signoff/elmshorn_snf_eco.toml
POWER_MONITOR ?= tests/monitors/snf_power_windows.sv

power-windows:
	$(run_power_windows) $(CHECKS_OUT)/power_windows $(POWER_MONITOR)
	python3 scripts/check_power_windows.py $(CHECKS_OUT)/power_windows/figures.txt $(POWER_WINDOW_CONFIGS)

# Every check runs, even after another has failed.
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

# Sign-off from the sources: the partition to its final layout and views,
# the top to its final layout, the change-order ECO on it with its proof,
# the hand-off views, then the sign-off command and the own checks. The
# partition's run goes first, side by side with the own checks, since the
# top's and the ECO's levels checks read its verdict; the top and the ECO
# then run side by side. Thread counts are fixed, so that the sequence
# repeats exactly, and together they stay within the machine's 15 cores.
# SIGNOFF_FLAGS=--release applies the release bars. It is not run in CI.
# The design is signed off only when every level gives SIGNOFF PASS and
# every check passes, so an open verdict fails here as well.
SIGNOFF_OUT = $(CHECKS_OUT)/signoff
SIGNOFF_LEVELS := snf_core elmshorn_snf elmshorn_snf_eco
SIGNOFF_FLAGS ?=
snf_core_SIGNOFF_JOBS := 10
elmshorn_snf_SIGNOFF_JOBS := 7
elmshorn_snf_eco_SIGNOFF_JOBS := 7
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $($(1)_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	> $(SIGNOFF_OUT)/$(1).log 2>&1

signoff:
	$(MAKE) --no-print-directory views-snf_core final-elmshorn_snf views-elmshorn_snf \
	    eco-final-elmshorn_snf eco-views-elmshorn_snf equiv-eco-elmshorn_snf proofs handoff-views
	@rm -rf $(SIGNOFF_OUT); mkdir -p $(SIGNOFF_OUT); \
	echo "sign-off of snf_core and the own checks, from $$(date +%T)"; \
	$(call SIGNOFF_RUN,snf_core) & \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final > $(SIGNOFF_OUT)/checks.log 2>&1; \
	wait; \
	echo "sign-off of elmshorn_snf and elmshorn_snf_eco, from $$(date +%T)"; \
	$(call SIGNOFF_RUN,elmshorn_snf) & \
	$(call SIGNOFF_RUN,elmshorn_snf_eco) & \
	wait; \
	echo "sign-off summary, at $$(date +%T):"; status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    verdict=$$(tail -n 1 $(SIGNOFF_OUT)/$$level.log); echo "  $$level: $$verdict"; \
	    case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	grep '^CHECK ' $(SIGNOFF_OUT)/checks.log | sed 's/^/  /'; \
	passed=$$(grep -c '^CHECK PASS' $(SIGNOFF_OUT)/checks.log); \
	[ "$$passed" -eq $(words $(OWN_CHECKS)) ] || status=1; \
	exit $$status

# Power of each level in the idle window and over the whole run, after
# make signoff, whose runs take the steps window. The top's power counts
# each partition's own run, so the partition's run of the same window goes
# first. The top takes a partition's run only when it has read the
# partition's GDS, so that run does lvs as well. A run that fails or gives
# no power figure fails the target.
comma := ,
POWER_OUT = $(RESULTS)/power
POWER_JOBS := 3
POWER_WINDOWS := idle whole
POWER_FIGURES = $(CHECKS_OUT)/power_windows/figures.txt
POWER_TOPS := elmshorn_snf elmshorn_snf_eco
POWER_RUN = python3 scripts/power_configs.py signoff/$(1).toml $(POWER_OUT)/$(1)_$(2).toml --window $(2) \
	    --figures $(POWER_FIGURES) $(3) && \
	signoff run $(POWER_OUT)/$(1)_$(2).toml --only $(4) -j $(POWER_JOBS) --out $(POWER_OUT)/$(1)_$(2) \
	    > $(POWER_OUT)/$(1)_$(2).log 2>&1

.PHONY: power-report

power-report: power-windows
	@rm -rf $(POWER_OUT); mkdir -p $(POWER_OUT); status=0; \
	echo "power of snf_core, idle and whole run, from $$(date +%T)"; \
	$(foreach window,$(POWER_WINDOWS),($(call POWER_RUN,snf_core,$(window),,power$(comma)lvs)) & ) wait; \
	echo "power of the top's revisions, idle and whole run, from $$(date +%T)"; \
	$(foreach top,$(POWER_TOPS),$(foreach window,$(POWER_WINDOWS),\
	    ($(call POWER_RUN,$(top),$(window),--partition-report $(POWER_OUT)/snf_core_$(window)/report.json,power)) & )) wait; \
	for run in $(foreach level,snf_core $(POWER_TOPS),$(foreach window,$(POWER_WINDOWS),$(level)_$(window))); do \
	    figure=$$(grep -o 'power_mw=[0-9.]*' $(POWER_OUT)/$$run.log | head -n 1); \
	    if [ -n "$$figure" ]; then echo "  $$run: $$figure"; else echo "  $$run: no power figure"; status=1; fi; \
	done; exit $$status

# Each revision's idle power against release 1.2's in the same window, from
# make power-report's runs
.PHONY: idle-power

idle-power:
	@status=0; for top in $(POWER_TOPS); do \
	    echo "$$top:"; \
	    python3 scripts/check_idle_power.py $(POWER_OUT)/$${top}_idle $(POWER_OUT)/snf_core_idle || status=1; \
	done; exit $$status

# Release 1.2 measured in the same three windows, built from its own commit
# in a folder of its own, for the comparison in the Integration notes
MEASURE_OUT ?= $(RESULTS)/release_1.2

.PHONY: measure-release-1.2

measure-release-1.2: power-windows
	python3 scripts/measure_release_1_2.py --work $(MEASURE_OUT) --figures $(POWER_FIGURES) --jobs 4

# protocol models, outside CI
include formal/model.mk

# hand-off
# The LEF and Liberty views of every level as committed under views/, and
# each revision collected for the chip with its manifest. make handoff
# follows make signoff, since it takes the verdicts, figures and
# parasitics of the sign-off runs. It writes each level's constraints for
# every mode and corner with the clock arrivals resolved, in timing
# sessions of its own under HANDOFF_WORK, and writes the manifests only
# once handoff-sdc has passed.
HANDOFF_VIEWS := $(RESULTS)/handoff_views
HANDOFF_SIGNOFF ?= $(RESULTS)/signoff
HANDOFF_OUT ?= $(RESULTS)/handoff
HANDOFF_WORK ?= $(RESULTS)/handoff_work
HANDOFF_THREADS := 8
HANDOFF_REVISIONS := elmshorn_snf elmshorn_snf_eco
HANDOFF_COMMIT ?=
HANDOFF_MANIFESTS ?= handoff
HANDOFF_SKIP ?= verdict/*

.PHONY: handoff-views handoff handoff-sdc handoff-compare

handoff-views: views-snf_core views-elmshorn_snf eco-views-elmshorn_snf
	scripts/handoff_views.sh snf_core $(RESULTS)/snf_core/views $(HANDOFF_VIEWS)/snf_core
	scripts/handoff_views.sh elmshorn_snf $(RESULTS)/elmshorn_snf/views $(HANDOFF_VIEWS)/elmshorn_snf
	scripts/handoff_views.sh elmshorn_snf $(RESULTS)/elmshorn_snf/eco_views $(HANDOFF_VIEWS)/elmshorn_snf_eco

# Each revision is collected, even after another has failed.
handoff: handoff-views
	@status=0; collected=; for revision in $(HANDOFF_REVISIONS); do \
	    rm -f $(HANDOFF_OUT)/$$revision.manifest; \
	    if python3 scripts/handoff.py signoff/$$revision.toml --views $(HANDOFF_VIEWS) \
	        --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF_OUT) --work $(HANDOFF_WORK) \
	        --threads $(HANDOFF_THREADS); then collected="$$collected $$revision"; else status=1; fi; \
	done; \
	[ -n "$$collected" ] || exit 1; \
	$(MAKE) --no-print-directory handoff-sdc HANDOFF_REVISIONS="$$collected" || exit 1; \
	for revision in $$collected; do \
	    python3 scripts/manifest.py write $(HANDOFF_OUT)/$$revision $(HANDOFF_OUT)/$$revision.manifest \
	        $(if $(HANDOFF_COMMIT),--commit $(HANDOFF_COMMIT)) || status=1; \
	done; exit $$status

# The hand-off constraints timed against the source constraints, each
# level on the netlist, parasitics and partition views of its hand-off
# folder, for every mode and corner. A slack that differs by more than
# 1 ps, or a file or figure missing, fails.
handoff-sdc:
	@python3 scripts/handoff_sdc.py $(addprefix $(HANDOFF_OUT)/,$(HANDOFF_REVISIONS)) \
	    --work $(HANDOFF_WORK)/check --threads $(HANDOFF_THREADS)

# A rebuilt hand-off held to the committed manifests. The verdict files
# carry each run's own report checksum and run times, so they are left
# out unless HANDOFF_SKIP is emptied.
handoff-compare:
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
	    python3 scripts/manifest.py compare $(HANDOFF_MANIFESTS)/$$revision.manifest $(HANDOFF_OUT)/$$revision \
	        --skip $(foreach pattern,$(HANDOFF_SKIP),'$(pattern)') || status=1; \
	done; exit $$status

# A fault patch planted in a copy of the commit FAULT_REV, with the testbench
# run on it. It fails when every run passes, so the fault was missed.
FAULT ?= tests/faults/passed_over_below_19_bank1.patch
FAULT_REV ?= HEAD
FAULT_JOBS := 3

.PHONY: fault-bench

fault-bench:
	python3 tests/faults/run_fault.py $(FAULT) --rev $(FAULT_REV) -j $(FAULT_JOBS) \
	    --out $(RESULTS)/faults/$(basename $(notdir $(FAULT)))
