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

# functional fix STATUS.DROPPED

# The fix's RTL, bench, model, cases and documents are a patched copy, so
# the frozen sources and the databases built from them stay those of 1.1.
# The cases are written afresh in the copy by its own generator.
FIX_SOURCE := $(RESULTS)/fix_source
FIX_TREES := rtl tb model tests doc
FIX_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: fix-source

fix-source:
	@scripts/stage.sh $(FIX_SOURCE) $(sort $(shell find $(FIX_TREES) -type f -not -name '*.pyc')) \
	    $(FIX_PATCHES) -- \
	    sh -c "rm -rf $(addprefix $(FIX_SOURCE)/,$(FIX_TREES)) && cp -r $(FIX_TREES) $(FIX_SOURCE)/ && \
	           for patch in $(FIX_PATCHES); do \
	               echo \$$patch; patch -p1 --no-backup-if-mismatch -d $(FIX_SOURCE) < \$$patch || exit 1; done && \
	           python3 $(FIX_SOURCE)/tests/cases/gen_cases.py"

# The proof of the flag reads the patched copy.
proofs: fix-source

# The patched RTL, synthesised as the top is, for the fix levels' proof
elmshorn_snf_FIX_RTL = $(addprefix $(FIX_SOURCE)/,$(elmshorn_snf_RTL))

fix-synth-elmshorn_snf: fix-synth-%: fix-source $(subst _,-,$(PARTITION_VIEWS))-snf_core
	@$(STAGE)/fix_synth $($*_FIX_RTL) $($*_SDC) $(FLOW_LIB) flow/$*/setup.tcl \
	    $(SYNTH_SCRIPT) $(SYNTH_TOOL_FILE) -- \
	    $(FLOW_ENV) SYNTH_OUT=$(RESULTS)/$*/fix_synth SYNTH_FILES="$($*_FIX_RTL)" $(run_synthesis)
fix-synth-elmshorn_snf: private FLOW_LIB += $(snf_core_TOP_VIEWS)
fix-synth-elmshorn_snf: private FLOW_ENV += FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS)

# The fix is made on each revision's routed database once that database's
# GDS, and the partition's, equal the released hand-off: a base that
# differs stops it. The stage writes the fixed database, netlist, SPEF and
# GDS, and the masks that changed against the base GDS.
FIX_REVISIONS := fix eco_fix
fix_BASE := final
eco_fix_BASE := eco_final
fix_MANIFEST := handoff/elmshorn_snf.manifest
eco_fix_MANIFEST := handoff/elmshorn_snf_eco.manifest
fix_SDC := constraints/elmshorn_snf_func.sdc
eco_fix_SDC := constraints/elmshorn_snf_eco_func.sdc
FIX_HELD := M8 V8 M9 V7
# Nets outside the fix's own whose wiring may change. The stage holds every
# other routed net while it routes the fix, so none may.
FIX_OTHER_NETS := 0

fix-elmshorn_snf: final-elmshorn_snf
eco-fix-elmshorn_snf: eco-final-elmshorn_snf
fix-elmshorn_snf eco-fix-elmshorn_snf: %-elmshorn_snf: final-snf_core
	@python3 scripts/check_base.py $($(subst -,_,$*)_MANIFEST) \
	    gds/elmshorn_snf.gds=$(RESULTS)/elmshorn_snf/$($(subst -,_,$*)_BASE)/$($(subst -,_,$*)_BASE).gds \
	    gds/snf_core.gds=$(RESULTS)/snf_core/final/final.gds
	@scripts/stage.sh $(RESULTS)/elmshorn_snf/$(subst -,_,$*) \
	    $(RESULTS)/elmshorn_snf/$($(subst -,_,$*)_BASE)/$($(subst -,_,$*)_BASE).odb \
	    $(RESULTS)/elmshorn_snf/$($(subst -,_,$*)_BASE)/$($(subst -,_,$*)_BASE).gds \
	    $(elmshorn_snf_SDC) $(elmshorn_snf_ECO_SDC) $(FLOW_LIB) $(snf_core_TOP_VIEWS) flow/elmshorn_snf/setup.tcl \
	    flow/elmshorn_snf/fix.tcl flow/elmshorn_snf/fix_clock.tcl flow/elmshorn_snf/fix_hold.tcl $(RESULTS)/snf_core/final/final.gds scripts/gds.py scripts/fix_masks.py scripts/fix_nets.py \
	    $(LAYOUT_TOOL_FILE) -- \
	    sh -c "env FLOW_BLOCK=elmshorn_snf FLOW_RESULTS=$(RESULTS) FLOW_THREADS=$(THREADS) \
	               FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) FLOW_FIX_BASE=$($(subst -,_,$*)_BASE) \
	               FLOW_FIX_STAGE=$(subst -,_,$*) FLOW_FIX_SDC=$($(subst -,_,$*)_SDC) \
	               $(run_layout) flow/elmshorn_snf/fix.tcl && \
	           klayout -zz -r scripts/gds.py -rd def=$(RESULTS)/elmshorn_snf/$(subst -,_,$*)/$(subst -,_,$*).def \
	               -rd gds=$(RESULTS)/elmshorn_snf/$(subst -,_,$*)/$(subst -,_,$*).gds \
	               -rd blocks=snf_core:$(RESULTS)/snf_core/views/snf_core.lef:$(RESULTS)/snf_core/final/final.gds && \
	           klayout -zz -r scripts/fix_masks.py \
	               -rd base=$(RESULTS)/elmshorn_snf/$($(subst -,_,$*)_BASE)/$($(subst -,_,$*)_BASE).gds \
	               -rd fix=$(RESULTS)/elmshorn_snf/$(subst -,_,$*)/$(subst -,_,$*).gds \
	               -rd out=$(RESULTS)/elmshorn_snf/$(subst -,_,$*)/masks.tsv -rd held='$(FIX_HELD)' && \
	           python3 scripts/fix_nets.py $(RESULTS)/elmshorn_snf/$($(subst -,_,$*)_BASE)/$($(subst -,_,$*)_BASE).def \
	               $(RESULTS)/elmshorn_snf/$(subst -,_,$*)/$(subst -,_,$*).def \
	               $(RESULTS)/elmshorn_snf/$(subst -,_,$*)/nets_routed.txt \
	               $(RESULTS)/elmshorn_snf/$(subst -,_,$*)/nets.tsv $(FIX_OTHER_NETS)"

# Hand-off views of both fixed revisions, one corner a session
fix-views-elmshorn_snf eco-fix-views-elmshorn_snf: %-views-elmshorn_snf: %-elmshorn_snf
	@scripts/stage.sh $(RESULTS)/elmshorn_snf/$(subst -,_,$*)_views \
	    $(RESULTS)/elmshorn_snf/$(subst -,_,$*)/$(subst -,_,$*).odb \
	    $(RESULTS)/elmshorn_snf/$(subst -,_,$*)/$(subst -,_,$*).spef \
	    $(elmshorn_snf_SDC) $(elmshorn_snf_ECO_SDC) $(FLOW_LIB) $(snf_core_TOP_VIEWS) \
	    flow/views.tcl scripts/abstract_pins.py $(LAYOUT_TOOL_FILE) -- \
	    sh -c "for corner in SS TT FF; do \
	               env FLOW_BLOCK=elmshorn_snf FLOW_RESULTS=$(RESULTS) FLOW_THREADS=$(THREADS) \
	               FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) FLOW_CORNER=\$$corner \
	               FLOW_VIEW_STAGE=$(subst -,_,$*) $(run_layout) flow/views.tcl || exit 1; done"

# Each fixed netlist proved equal to the patched RTL, on both clocks
equiv-fix-elmshorn_snf equiv-eco-fix-elmshorn_snf: equiv-%-elmshorn_snf: %-elmshorn_snf fix-synth-elmshorn_snf
	@scripts/stage.sh $(RESULTS)/elmshorn_snf/equiv_$(subst -,_,$*) $(elmshorn_snf_FIX_RTL) \
	    $(RESULTS)/elmshorn_snf/$(subst -,_,$*)/$(subst -,_,$*).v $(RESULTS)/elmshorn_snf/fix_synth/stamp \
	    $(snf_core_TOP_VIEWS) $(EQUIV_SCRIPTS) $(SYNTH_TOOL_FILE) $(EQUIV_TOOL_FILE) -- \
	    env FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) EQUIV_CLOCKS="$(elmshorn_snf_CLOCKS)" EQUIV_SYNTH=fix_synth \
	    EQUIV_REGISTERS=$(RESULTS)/elmshorn_snf/$(subst -,_,$*)/registers.txt \
	    $(run_equivalence) elmshorn_snf $(subst -,_,$*) $(RESULTS) $(THREADS) $(elmshorn_snf_FIX_RTL)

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
# the same checks on the top's two revisions with the metal-only fix
FIX_CHECKS := scan-shift-fix scan-shift-eco-fix flat-timing-fix flat-timing-eco-fix \
    eco-budgets-eco-fix vt-share-fix vt-share-eco-fix fourstate-fix floorplan-check-fix \
    floorplan-check-eco-fix fix-clock-check fix-hold-check
OWN_CHECKS := scan-shift flat-timing flat-timing-eco eco-budgets vt-share fourstate floorplan-check floorplan-check-eco \
    $(FIX_CHECKS)

.PHONY: $(OWN_CHECKS) own-checks signoff

scan-shift:
	python3 scripts/scan_shift.py --results $(RESULTS) --out $(CHECKS_OUT)/scan_shift \
	    --threads $(CHECK_THREADS) $(if $(CHECK_STAGE),--stage $(CHECK_STAGE))

# The fixed revisions of the top, each on the final partition. Its chains
# are held to those of the revision's base, so that a chain grows by the
# spare flops that the fix took and by nothing else.
scan-shift-fix scan-shift-eco-fix: scan-shift-%:
	python3 scripts/scan_shift.py --results $(RESULTS) --out $(CHECKS_OUT)/scan_shift_$(subst -,_,$*) \
	    --threads $(CHECK_THREADS) --revision $(subst -,_,$*)

flat-timing:
	env FLAT_RESULTS=$(RESULTS) FLAT_OUT=$(CHECKS_OUT)/flat_timing FLAT_JOBS=$(CHECK_THREADS) \
	    FLAT_STAGE=$(CHECK_STAGE) sta -no_init -exit scripts/flat_timing.tcl

flat-timing-eco:
	env FLAT_RESULTS=$(RESULTS) FLAT_OUT=$(CHECKS_OUT)/flat_timing_eco FLAT_JOBS=$(CHECK_THREADS) \
	    FLAT_ECO=1 sta -no_init -exit scripts/flat_timing.tcl

# Each fixed revision on the final partition, the change order's with its
# own SDC
flat-timing-fix flat-timing-eco-fix: flat-timing-%:
	env FLAT_RESULTS=$(RESULTS) FLAT_OUT=$(CHECKS_OUT)/flat_timing_$(subst -,_,$*) FLAT_JOBS=$(CHECK_THREADS) \
	    FLAT_FIX=$(subst -,_,$*) sta -no_init -exit scripts/flat_timing.tcl

# The ECO's stream budgets in its functional SDC, which the sign-off
# command's locked 470 ps entries would let pass. BUDGET_SDC names
# another SDC to hold to them.
eco-budgets:
	env BUDGET_RESULTS=$(RESULTS) BUDGET_OUT=$(CHECKS_OUT)/eco_budgets BUDGET_SDC=$(BUDGET_SDC) \
	    sta -no_init -exit scripts/check_eco_budgets.tcl

eco-budgets-eco-fix:
	env BUDGET_RESULTS=$(RESULTS) BUDGET_OUT=$(CHECKS_OUT)/eco_budgets_eco_fix BUDGET_SDC=$(BUDGET_SDC) \
	    BUDGET_STAGE=eco_fix sta -no_init -exit scripts/check_eco_budgets.tcl

vt-share:
	python3 scripts/vt_share.py --results $(RESULTS) $(if $(CHECK_STAGE),--stage $(CHECK_STAGE))

vt-share-fix vt-share-eco-fix: vt-share-%:
	python3 scripts/vt_share.py --results $(RESULTS) --revision $(subst -,_,$*)

# These two give their verdict by exit code alone, so make prints the line.
# FOURSTATE_ROOT names another copy of the RTL, such as one with a fault.
fourstate:
	@if $(run_fourstate) $(CHECKS_OUT)/fourstate $(FOURSTATE_ROOT); then echo "CHECK PASS fourstate"; \
	else echo "CHECK FAIL fourstate"; exit 1; fi

floorplan-check:
	@if env FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) python3 scripts/check_floorplan.py --results $(RESULTS) \
	    $(if $(CHECK_STAGE),--stage $(CHECK_STAGE)); then echo "CHECK PASS floorplan"; \
	else echo "CHECK FAIL floorplan"; exit 1; fi

# Both fixed revisions held to the floorplan on their routed layouts. The
# spares that the fix used (its spares_used.txt) count as used, and the
# count, reach and units are those of the spares left.
floorplan-check-fix floorplan-check-eco-fix: floorplan-check-%:
	@if env FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) python3 scripts/check_floorplan.py --results $(RESULTS) \
	    --revision $(subst -,_,$*); then echo "CHECK PASS floorplan-$*"; \
	else echo "CHECK FAIL floorplan-$*"; exit 1; fi

# The fix stage's choice of clock leaf on the first revision's database: a
# core-domain leaf of the top is taken, and a pclk leaf, a gated net and a
# partition's clock pin are refused. FIX_CLOCK_PROCS names another copy of
# the choice, such as one with a fault.
FIX_CLOCK_PROCS ?= flow/elmshorn_snf/fix_clock.tcl

fix-clock-check:
	@env FLOW_BLOCK=elmshorn_snf FLOW_RESULTS=$(RESULTS) FLOW_THREADS=$(CHECK_THREADS) \
	    FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) FLOW_FIX_CLOCK_PROCS=$(FIX_CLOCK_PROCS) \
	    $(run_layout) flow/elmshorn_snf/fix_clock_check.tcl

# The fix stage's hold of the base's wiring, on the first revision's routed
# database: each routed net held as special wires must stream to the same
# GDS as the base on every layer. FIX_HOLD_BASE_GDS names another GDS to
# compare with, such as the change-order revision's, which must fail.
FIX_HOLD_OUT = $(CHECKS_OUT)/fix_hold
FIX_HOLD_BASE_GDS ?= $(RESULTS)/elmshorn_snf/final/final.gds
FIX_HOLD_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

fix-hold-check:
	@mkdir -p $(CHECKS_OUT); if env FLOW_BLOCK=elmshorn_snf FLOW_RESULTS=$(RESULTS) FLOW_THREADS=$(CHECK_THREADS) \
	    FLOW_PARTITION_VIEWS=$(PARTITION_VIEWS) FLOW_FIX_BASE=final FLOW_HOLD_OUT=$(FIX_HOLD_OUT) \
	    $(run_layout) flow/elmshorn_snf/fix_hold_check.tcl > $(FIX_HOLD_OUT).log 2>&1 && \
	    klayout -zz -r scripts/gds.py -rd def=$(FIX_HOLD_OUT)/held.def -rd gds=$(FIX_HOLD_OUT)/held.gds \
	        -rd blocks=snf_core:$(RESULTS)/snf_core/views/snf_core.lef:$(RESULTS)/snf_core/final/final.gds && \
	    klayout -zz -r scripts/fix_masks.py -rd base=$(FIX_HOLD_BASE_GDS) -rd fix=$(FIX_HOLD_OUT)/held.gds \
	        -rd out=$(FIX_HOLD_OUT)/masks.tsv -rd held='$(FIX_HOLD_LAYERS)'; \
	then grep 'FLOW-FIX: held' $(FIX_HOLD_OUT).log; echo "CHECK PASS fix-hold"; \
	else tail -n 5 $(FIX_HOLD_OUT).log; echo "CHECK FAIL fix-hold"; exit 1; fi

# The patched copy of the fix with its own bench, which checks STATUS bit 5
# (DROPPED) on every STATUS read, so the flag must read 0 after each reset.
# A copy without the flag fails, so that a stale copy cannot pass.
# FOURSTATE_FIX_ROOT names another patched copy, such as one with a fault.
FOURSTATE_FIX_ROOT ?= $(FIX_SOURCE)

fourstate-fix:
	@status=0; for file in rtl/top/snf_fabric_regs.sv tb/tb_elmshorn_snf.sv; do \
	    if grep -q -i 'status_dropped' $(FOURSTATE_FIX_ROOT)/$$file 2>/dev/null; then \
	        echo "PASS  STATUS bit 5 (DROPPED) in $(FOURSTATE_FIX_ROOT)/$$file"; \
	    else echo "FAIL  no STATUS bit 5 (DROPPED) in $(FOURSTATE_FIX_ROOT)/$$file"; status=1; fi; \
	done; \
	$(run_fourstate) $(CHECKS_OUT)/fourstate_fix $(FOURSTATE_FIX_ROOT) || status=1; \
	if [ $$status -eq 0 ]; then echo "CHECK PASS fourstate-fix"; else echo "CHECK FAIL fourstate-fix"; exit 1; fi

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
SIGNOFF_LEVELS := snf_core elmshorn_snf elmshorn_snf_eco elmshorn_snf_fix elmshorn_snf_eco_fix
SIGNOFF_FLAGS ?=
snf_core_SIGNOFF_JOBS := 10
elmshorn_snf_SIGNOFF_JOBS := 7
elmshorn_snf_eco_SIGNOFF_JOBS := 7
elmshorn_snf_fix_SIGNOFF_JOBS := 7
elmshorn_snf_eco_fix_SIGNOFF_JOBS := 7
SIGNOFF_RUN = signoff run signoff/$(1).toml -j $($(1)_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	> $(SIGNOFF_OUT)/$(1).log 2>&1

signoff:
	$(MAKE) --no-print-directory views-snf_core final-elmshorn_snf views-elmshorn_snf \
	    eco-final-elmshorn_snf eco-views-elmshorn_snf equiv-eco-elmshorn_snf \
	    fix-elmshorn_snf eco-fix-elmshorn_snf fix-views-elmshorn_snf eco-fix-views-elmshorn_snf \
	    equiv-fix-elmshorn_snf equiv-eco-fix-elmshorn_snf proofs handoff-views
	@rm -rf $(SIGNOFF_OUT); mkdir -p $(SIGNOFF_OUT); \
	echo "sign-off of snf_core and the own checks, from $$(date +%T)"; \
	$(call SIGNOFF_RUN,snf_core) & \
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final > $(SIGNOFF_OUT)/checks.log 2>&1; \
	wait; \
	echo "sign-off of elmshorn_snf and elmshorn_snf_eco, from $$(date +%T)"; \
	$(call SIGNOFF_RUN,elmshorn_snf) & \
	$(call SIGNOFF_RUN,elmshorn_snf_eco) & \
	wait; \
	echo "sign-off of elmshorn_snf_fix and elmshorn_snf_eco_fix, from $$(date +%T)"; \
	$(call SIGNOFF_RUN,elmshorn_snf_fix) & \
	$(call SIGNOFF_RUN,elmshorn_snf_eco_fix) & \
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
HANDOFF_REVISIONS := elmshorn_snf elmshorn_snf_eco elmshorn_snf_fix elmshorn_snf_eco_fix
HANDOFF_COMMIT ?=
HANDOFF_MANIFESTS ?= handoff
HANDOFF_SKIP ?= verdict/*

.PHONY: handoff-views handoff handoff-sdc handoff-compare

handoff-views: views-snf_core views-elmshorn_snf eco-views-elmshorn_snf fix-views-elmshorn_snf eco-fix-views-elmshorn_snf
	scripts/handoff_views.sh snf_core $(RESULTS)/snf_core/views $(HANDOFF_VIEWS)/snf_core
	scripts/handoff_views.sh elmshorn_snf $(RESULTS)/elmshorn_snf/views $(HANDOFF_VIEWS)/elmshorn_snf
	scripts/handoff_views.sh elmshorn_snf $(RESULTS)/elmshorn_snf/eco_views $(HANDOFF_VIEWS)/elmshorn_snf_eco
	scripts/handoff_views.sh elmshorn_snf $(RESULTS)/elmshorn_snf/fix_views $(HANDOFF_VIEWS)/elmshorn_snf_fix
	scripts/handoff_views.sh elmshorn_snf $(RESULTS)/elmshorn_snf/eco_fix_views $(HANDOFF_VIEWS)/elmshorn_snf_eco_fix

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

# The fix's region with the spares that it used and its new wiring marked,
# on the DRC window grid
FIX_PICTURE_REGION := 495 5 515 62

.PHONY: fix-picture-elmshorn_snf eco-fix-picture-elmshorn_snf

fix-picture-elmshorn_snf eco-fix-picture-elmshorn_snf: %-picture-elmshorn_snf: %-elmshorn_snf
	@scripts/stage.sh $(RESULTS)/elmshorn_snf/$(subst -,_,$*)_picture \
	    $(RESULTS)/elmshorn_snf/$($(subst -,_,$*)_BASE)/$($(subst -,_,$*)_BASE).gds \
	    $(addprefix $(RESULTS)/elmshorn_snf/$(subst -,_,$*)/,$(subst -,_,$*).gds $(subst -,_,$*).def spares_used.txt) \
	    scripts/fix_picture.py -- \
	    klayout -zz -r scripts/fix_picture.py \
	        -rd base=$(RESULTS)/elmshorn_snf/$($(subst -,_,$*)_BASE)/$($(subst -,_,$*)_BASE).gds \
	        -rd gds=$(RESULTS)/elmshorn_snf/$(subst -,_,$*)/$(subst -,_,$*).gds \
	        -rd def=$(RESULTS)/elmshorn_snf/$(subst -,_,$*)/$(subst -,_,$*).def \
	        -rd spares=$(RESULTS)/elmshorn_snf/$(subst -,_,$*)/spares_used.txt \
	        -rd png=$(RESULTS)/elmshorn_snf/$(subst -,_,$*)_picture/$(subst -,_,$*).png \
	        -rd title=$(subst -,_,$*) -rd region="$(FIX_PICTURE_REGION)"

# The fix's DRC windows against sampled drc runs of its sign-off
# configuration (signoff run ... --only drc --seed N --out FOLDER/NAME).
# Every folder under FIX_DRC_SAMPLES is read as one run, and the target
# fails while a fix window is checked by none of them.
FIX_DRC_REVISION ?= fix
FIX_DRC_SAMPLES ?= $(RESULTS)/signoff/$(FIX_DRC_REVISION)_drc

.PHONY: fix-drc-windows

fix-drc-windows:
	python3 scripts/fix_windows.py \
	    $(RESULTS)/elmshorn_snf/$($(FIX_DRC_REVISION)_BASE)/$($(FIX_DRC_REVISION)_BASE).gds \
	    $(addprefix $(RESULTS)/elmshorn_snf/$(FIX_DRC_REVISION)/,$(FIX_DRC_REVISION).gds $(FIX_DRC_REVISION).def spares_used.txt) \
	    $(patsubst %/,%,$(sort $(wildcard $(FIX_DRC_SAMPLES)/*/)))
