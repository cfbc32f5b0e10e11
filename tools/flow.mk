# Physical flow

FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LAYPNR ?= laypnr
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout

# slow corner libraries, macros last because the first one sets the units
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLOW_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
SRAM_NAMES := fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeram_32x46
SRAM_LIBS := $(SRAM_NAMES:%=$(FLOW_LIB_DIR)/%.lib)
SRAM_LEFS := $(SRAM_NAMES:%=$(PLATFORM_DIR)/lef/%.lef)
SYNTH_DONT_USE := DFFHQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* SDF*

# sources and constraints of each level
RTL_COMMON := rtl/pkg/ec_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_ec_lane ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
RTL_ec_estimator ?= $(RTL_COMMON) $(sort $(wildcard rtl/est/*.sv))
RTL_griffin_ec ?= $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv rtl/est/*.sv rtl/top/*.sv))
BLACKBOXES_griffin_ec := ec_lane ec_estimator
FLOW_SDC_ec_lane ?= constraints/ec_lane.flow.sdc
FLOW_SDC_ec_estimator ?= constraints/ec_estimator.flow.sdc
FLOW_SDC_griffin_ec ?= constraints/griffin_ec.flow.sdc

# The top reads each partition as a block, by the abstract and the slow and fast views of its routed layout.
BLOCK_LEFS_griffin_ec := build/ec_lane/ec_lane.lef build/ec_estimator/ec_estimator.lef
BLOCK_LIBS_griffin_ec := build/ec_lane/ec_lane_slow.lib build/ec_estimator/ec_estimator_slow.lib
BLOCK_FAST_LIBS_griffin_ec := build/ec_lane/ec_lane_fast.lib build/ec_estimator/ec_estimator_fast.lib
BLOCK_GDS_griffin_ec := build/ec_lane/final.gds build/ec_estimator/final.gds

# other corners, for hold repair and the partitions' views
CORNER_LIBS_slow = $(CELL_LIBS)
CORNER_LIBS_typical = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLOW_LIB_DIR)/asap7sc7p5t_*_$(vt)_TT_nldm_2[0-2]*.lib*)))
CORNER_LIBS_fast = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLOW_LIB_DIR)/asap7sc7p5t_*_$(vt)_FF_nldm_2[0-2]*.lib*)))

FLOW_LEVELS := ec_lane ec_estimator griffin_ec

# The top's routed layout gets a timing ECO, which rewrites its final views.
FINAL_STAGE_ec_lane := route
FINAL_STAGE_ec_estimator := route
FINAL_STAGE_griffin_ec := eco_timing
LAYOUT_STAGES := floorplan scan_swap pins pdn spares scan_stitch place cts route
LAYOUT_COMMON := flow/open.tcl flow/record.tcl flow/settings/outline.tcl tools/layout_hooks.tcl
export FLOW_HOOKS := tools/layout_hooks.tcl
LAYOUT_KEY = $(FLOW_THREADS) $(CELL_LIBS) $(CORNER_LIBS_fast) $(SRAM_LIBS) $(SRAM_LEFS)

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# Rewrite a stamp only when the sha256 of its inputs changes, so that a stage reruns on content, not on time.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@echo "$(2)" | sha256sum >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

define level_rules

# synthesis
build/$(1)/synth.sha: $$(RTL_$(1)) $$(FLOW_SDC_$(1)) constraints/$(1).func.sdc tools/synth.tcl tools/synth_report.sh tools/flow.mk FORCE
	$$(call stamp,$(1),$$(FLOW_THREADS) $$(SYNTH_DONT_USE) $$(BLACKBOXES_$(1)) $$(CELL_LIBS) $$(SRAM_LIBS))

build/$(1)/synth.v: build/$(1)/synth.sha
	@echo "synthesis of $(1)"
	@mkdir -p build/$(1)/logs
	@rm -rf build/$(1)/sources
	@for file in $$(RTL_$(1)); do mkdir -p build/$(1)/sources/$$$$(dirname $$$$file); cp $$$$file build/$(1)/sources/$$$$file; done
	@SYNTH_TOP=$(1) SYNTH_OUT=build/$(1) FLOW_THREADS=$$(FLOW_THREADS) \
	SYNTH_LIBS="$$(CELL_LIBS) $$(SRAM_LIBS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_SDC=$$(FLOW_SDC_$(1)) \
	SYNTH_SOURCES="$$(addprefix build/$(1)/sources/,$$(RTL_$(1)))" \
	$$(GATESYN) tools/synth.tcl > build/$(1)/logs/synth.log 2>&1 || (tail -20 build/$(1)/logs/synth.log; exit 1)
	@tools/synth_report.sh build/$(1)/synth_cells.rpt | tee build/$(1)/synth_summary.txt

synth-$(1): build/$(1)/synth.v

# cells by module, from a synthesis that keeps every module
build/$(1)/breakdown_cells.rpt: build/$(1)/synth.v tools/synth_breakdown.tcl
	@echo "cells by module of $(1)"
	@SYNTH_TOP=$(1) SYNTH_OUT=build/$(1) FLOW_THREADS=$$(FLOW_THREADS) \
	SYNTH_LIBS="$$(CELL_LIBS) $$(SRAM_LIBS)" SYNTH_DONT_USE="$$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_SDC=$$(FLOW_SDC_$(1)) \
	SYNTH_SOURCES="$$(addprefix build/$(1)/sources/,$$(RTL_$(1)))" \
	$$(GATESYN) tools/synth_breakdown.tcl > build/$(1)/logs/breakdown.log 2>&1 || (tail -20 build/$(1)/logs/breakdown.log; exit 1)

breakdown-$(1): build/$(1)/breakdown_cells.rpt
	python3 scripts/module_cells.py $$<

# layout stages
build/$(1)/floorplan.sha: build/$(1)/synth.v flow/floorplan.tcl flow/settings/$(1).tcl $$(FLOW_SDC_$(1)) constraints/$(1).func.sdc $$(LAYOUT_COMMON) $$(BLOCK_LEFS_$(1)) $$(BLOCK_LIBS_$(1)) FORCE
	$$(call stamp,$(1),$$(LAYOUT_KEY))
build/$(1)/scan_swap.sha: build/$(1)/floorplan.odb flow/scan_swap.tcl flow/settings/$(1).tcl $$(FLOW_SDC_$(1)) constraints/$(1).func.sdc $$(LAYOUT_COMMON) $$(BLOCK_LIBS_$(1)) FORCE
	$$(call stamp,$(1),$$(LAYOUT_KEY))
build/$(1)/pins.sha: build/$(1)/scan_swap.odb flow/pins.tcl flow/settings/$(1).tcl $$(FLOW_SDC_$(1)) constraints/$(1).func.sdc $$(LAYOUT_COMMON) $$(BLOCK_LIBS_$(1)) FORCE
	$$(call stamp,$(1),$$(LAYOUT_KEY) $$(PIN_REVISION))
build/$(1)/pdn.sha: build/$(1)/pins.odb flow/pdn.tcl flow/settings/$(1).tcl $$(FLOW_SDC_$(1)) constraints/$(1).func.sdc $$(LAYOUT_COMMON) $$(BLOCK_LIBS_$(1)) FORCE
	$$(call stamp,$(1),$$(LAYOUT_KEY))
build/$(1)/spares.sha: build/$(1)/pdn.odb flow/spares.tcl flow/settings/$(1).tcl $$(FLOW_SDC_$(1)) constraints/$(1).func.sdc $$(LAYOUT_COMMON) $$(BLOCK_LIBS_$(1)) FORCE
	$$(call stamp,$(1),$$(LAYOUT_KEY))
build/$(1)/scan_stitch.sha: build/$(1)/spares.odb flow/scan_stitch.tcl flow/settings/$(1).tcl $$(FLOW_SDC_$(1)) constraints/$(1).func.sdc $$(LAYOUT_COMMON) $$(BLOCK_LIBS_$(1)) FORCE
	$$(call stamp,$(1),$$(LAYOUT_KEY))
build/$(1)/place.sha: build/$(1)/scan_stitch.odb flow/place.tcl flow/settings/$(1).tcl $$(FLOW_SDC_$(1)) constraints/$(1).func.sdc $$(LAYOUT_COMMON) $$(BLOCK_LIBS_$(1)) FORCE
	$$(call stamp,$(1),$$(LAYOUT_KEY))
build/$(1)/cts.sha: build/$(1)/place.odb flow/cts.tcl flow/settings/$(1).tcl $$(FLOW_SDC_$(1)) constraints/$(1).func.sdc $$(LAYOUT_COMMON) $$(BLOCK_LIBS_$(1)) $$(BLOCK_FAST_LIBS_$(1)) FORCE
	$$(call stamp,$(1),$$(LAYOUT_KEY))
build/$(1)/route.sha: build/$(1)/cts.odb flow/route.tcl flow/settings/$(1).tcl $$(FLOW_SDC_$(1)) constraints/$(1).func.sdc $$(LAYOUT_COMMON) $$(BLOCK_LIBS_$(1)) $$(BLOCK_FAST_LIBS_$(1)) FORCE
	$$(call stamp,$(1),$$(LAYOUT_KEY))

build/$(1)/floorplan.odb: STAGE_ENV = NETLIST=build/$(1)/synth.v
build/$(1)/scan_swap.odb: STAGE_ENV = STAGE_INPUT=build/$(1)/floorplan.odb
build/$(1)/pins.odb: STAGE_ENV = STAGE_INPUT=build/$(1)/scan_swap.odb PIN_REVISION=$$(PIN_REVISION)
build/$(1)/pdn.odb: STAGE_ENV = STAGE_INPUT=build/$(1)/pins.odb
build/$(1)/spares.odb: STAGE_ENV = STAGE_INPUT=build/$(1)/pdn.odb
build/$(1)/scan_stitch.odb: STAGE_ENV = STAGE_INPUT=build/$(1)/spares.odb
build/$(1)/place.odb: STAGE_ENV = STAGE_INPUT=build/$(1)/scan_stitch.odb
build/$(1)/cts.odb: STAGE_ENV = STAGE_INPUT=build/$(1)/place.odb FAST_LIBS="$$(CORNER_LIBS_fast) $$(SRAM_LIBS) $$(BLOCK_FAST_LIBS_$(1))"
build/$(1)/route.odb: STAGE_ENV = STAGE_INPUT=build/$(1)/cts.odb CLOCK_TREE_BUILT=1 FAST_LIBS="$$(CORNER_LIBS_fast) $$(SRAM_LIBS) $$(BLOCK_FAST_LIBS_$(1))"

$$(LAYOUT_STAGES:%=build/$(1)/%.odb): build/$(1)/%.odb: build/$(1)/%.sha
	@echo "$$* of $(1)"
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@$$(STAGE_ENV) LEVEL=$(1) BUILD_DIR=build/$(1) STAGE_OUTPUT=$$@ \
	PLATFORM_DIR=$$(PLATFORM_DIR) FLOW_THREADS=$$(FLOW_THREADS) FLOW_SDC=$$(FLOW_SDC_$(1)) \
	FLOW_LIBS="$$(CELL_LIBS) $$(SRAM_LIBS) $$(BLOCK_LIBS_$(1))" MACRO_LEFS="$$(SRAM_LEFS) $$(BLOCK_LEFS_$(1))" \
	$$(LAYPNR) -exit -no_init -no_splash -threads $$(FLOW_THREADS) -log build/$(1)/logs/$$*.log flow/$$*.tcl > /dev/null \
	  || (tail -30 build/$(1)/logs/$$*.log; rm -f $$@; exit 1)
	@test -s $$@ || (echo "$$* of $(1) wrote no database"; exit 1)

$$(LAYOUT_STAGES:%=%-$(1)): %-$(1): build/$(1)/%.odb

# timing ECO on the routed layout
build/$(1)/eco_timing.sha: build/$(1)/route.odb flow/eco_timing.tcl flow/settings/$(1).tcl $$(FLOW_SDC_$(1)) constraints/$(1).func.sdc $$(LAYOUT_COMMON) $$(BLOCK_LIBS_$(1)) $$(BLOCK_FAST_LIBS_$(1)) FORCE
	$$(call stamp,$(1),$$(LAYOUT_KEY))

build/$(1)/eco_timing.odb: build/$(1)/eco_timing.sha
	@echo "timing ECO of $(1)"
	@STAGE_INPUT=build/$(1)/route.odb CLOCK_TREE_BUILT=1 FAST_LIBS="$$(CORNER_LIBS_fast) $$(SRAM_LIBS) $$(BLOCK_FAST_LIBS_$(1))" \
	LEVEL=$(1) BUILD_DIR=build/$(1) STAGE_OUTPUT=$$@ \
	PLATFORM_DIR=$$(PLATFORM_DIR) FLOW_THREADS=$$(FLOW_THREADS) FLOW_SDC=$$(FLOW_SDC_$(1)) \
	FLOW_LIBS="$$(CELL_LIBS) $$(SRAM_LIBS) $$(BLOCK_LIBS_$(1))" MACRO_LEFS="$$(SRAM_LEFS) $$(BLOCK_LEFS_$(1))" \
	$$(LAYPNR) -exit -no_init -no_splash -threads $$(FLOW_THREADS) -log build/$(1)/logs/eco_timing.log flow/eco_timing.tcl > /dev/null \
	  || (tail -30 build/$(1)/logs/eco_timing.log; rm -f $$@; exit 1)
	@test -s $$@ || (echo "timing ECO of $(1) wrote no database"; exit 1)

eco_timing-$(1): build/$(1)/eco_timing.odb

build/$(1)/place.def build/$(1)/place.v: build/$(1)/place.odb

build/$(1)/final.def build/$(1)/final.v build/$(1)/final.sdc build/$(1)/final.spef: build/$(1)/$$(FINAL_STAGE_$(1)).odb

# Merge the layout with the cells' drawings. The rule names the database too, because make does not look at the DEF
# again after the stage that rewrote it.
build/$(1)/final.gds: build/$(1)/$$(FINAL_STAGE_$(1)).odb build/$(1)/final.def flow/gds.py $$(BLOCK_GDS_$(1))
	@echo "gds of $(1)"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$$(PLATFORM_DIR) DEF=build/$(1)/final.def GDS=$$@ MACRO_LEFS="$$(SRAM_LEFS) $$(BLOCK_LEFS_$(1))" BLOCK_GDS="$$(BLOCK_GDS_$(1))" \
	$$(KLAYOUT) -zz -r flow/gds.py > build/$(1)/logs/gds.log 2>&1 || (tail -20 build/$(1)/logs/gds.log; exit 1)

gds-$(1): build/$(1)/final.gds

# picture of the routed layout
build/flow/$(1).png: build/$(1)/final.def flow/image.tcl
	@mkdir -p build/flow
	@QT_QPA_PLATFORM=offscreen LEVEL=$(1) PLATFORM_DIR=$$(PLATFORM_DIR) DEF=build/$(1)/final.def IMAGE=$$(abspath $$@) \
	MACRO_LEFS="$$(SRAM_LEFS) $$(BLOCK_LEFS_$(1))" \
	$$(OPENROAD) -exit -no_init -no_splash -threads $$(FLOW_THREADS) flow/image.tcl > build/$(1)/logs/image.log 2>&1 \
	  || (tail -20 build/$(1)/logs/image.log; exit 1)

image-$(1): build/flow/$(1).png

.PHONY: synth-$(1) breakdown-$(1) image-$(1) gds-$(1) $$(LAYOUT_STAGES:%=%-$(1))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# partition views for the top, one session a corner, from the routed layout and its parasitics
VIEW_CORNERS := slow typical fast

define view_rules
build/$(1)/$(1).lef: build/$(1)/route.odb flow/abstract.tcl constraints/$(1).views.sdc constraints/$(1).func.sdc
	@echo "abstract of $(1)"
	@LEVEL=$(1) STAGE_INPUT=$$< ABSTRACT_LEF=$$@ BUILD_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) \
	FLOW_THREADS=$$(FLOW_THREADS) FLOW_SDC=constraints/$(1).views.sdc FLOW_LIBS="$$(CELL_LIBS) $$(SRAM_LIBS)" \
	$$(LAYPNR) -exit -no_init -no_splash -threads $$(FLOW_THREADS) -log build/$(1)/logs/abstract.log flow/abstract.tcl > /dev/null \
	  || (tail -30 build/$(1)/logs/abstract.log; exit 1)

$$(VIEW_CORNERS:%=build/$(1)/$(1)_%.lib): build/$(1)/$(1)_%.lib: build/$(1)/route.odb flow/abstract.tcl constraints/$(1).views.sdc constraints/$(1).func.sdc
	@echo "$$* timing view of $(1)"
	@LEVEL=$(1) STAGE_INPUT=$$< VIEW_LIB=$$@ BUILD_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) \
	FLOW_THREADS=$$(FLOW_THREADS) FLOW_SDC=constraints/$(1).views.sdc FLOW_LIBS="$$(CORNER_LIBS_$$*) $$(SRAM_LIBS)" \
	$$(LAYPNR) -exit -no_init -no_splash -threads $$(FLOW_THREADS) -log build/$(1)/logs/view_$$*.log flow/abstract.tcl > /dev/null \
	  || (tail -30 build/$(1)/logs/view_$$*.log; exit 1)

views-$(1): build/$(1)/$(1).lef $$(VIEW_CORNERS:%=build/$(1)/$(1)_%.lib)

.PHONY: views-$(1)
endef

$(foreach level,ec_lane ec_estimator,$(eval $(call view_rules,$(level))))

# Flat timing of the routed hierarchy, each mode and corner in a session of its own
FLAT_RUNS := $(foreach mode,func shift,$(foreach corner,slow fast,$(mode)_$(corner)))

$(FLAT_RUNS:%=build/flow/flat_%.txt): build/flow/flat_%.txt: $(FLOW_LEVELS:%=build/%/final.def) flow/flat.tcl
	@mkdir -p build/flow
	@echo "flat timing $*"
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	if [ $$corner = slow ]; then libs="$(CORNER_LIBS_slow) $(SRAM_LIBS)"; else libs="$(CORNER_LIBS_fast) $(SRAM_LIBS)"; fi; \
	FLAT_TOP_DIR=build/griffin_ec FLAT_SDC=constraints/griffin_ec.$$mode.sdc \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORT=$@.new PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LIBS="$$libs" MACRO_LEFS="$(SRAM_LEFS)" \
	$(LAYPNR) -exit -no_init -no_splash -threads $(FLOW_THREADS) -log build/flow/flat_$*.log flow/flat.tcl > /dev/null; status=$$?; \
	tail -1 build/flow/flat_$*.log; mv $@.new $@; exit $$status

flat-timing: $(FLAT_RUNS:%=build/flow/flat_%.txt)

.PHONY: flat-timing

# Outlines from the partitions' synthesized areas, fixed at RTL freeze, so they are written on request only.
outline: build/ec_lane/synth.v build/ec_estimator/synth.v
	python3 flow/outline.py

.PHONY: outline

include tools/eqcheck.mk

# placement of the main partition and its proof, as CI runs them
flow-ci: place-ec_lane equiv-ec_lane

.PHONY: flow-ci

# ECO revision of the top: a script on the base revision's final database, with the partitions and the clock
# tree as they are
ECO_DIR := build/griffin_ec_eco

$(ECO_DIR)/eco_revision.sha: build/griffin_ec/eco_timing.odb build/griffin_ec/final.spef flow/eco_revision.tcl \
  flow/settings/griffin_ec.tcl flow/settings/griffin_ec_eco.tcl constraints/griffin_ec_eco.flow.sdc \
  constraints/griffin_ec_eco.func.sdc constraints/griffin_ec.func.sdc $(LAYOUT_COMMON) $(BLOCK_LIBS_griffin_ec) \
  $(BLOCK_FAST_LIBS_griffin_ec) FORCE
	$(call stamp,griffin_ec_eco,$(LAYOUT_KEY))

$(ECO_DIR)/eco_revision.odb: $(ECO_DIR)/eco_revision.sha
	@echo "ECO revision of griffin_ec"
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@STAGE_INPUT=build/griffin_ec/eco_timing.odb BASE_SPEF=build/griffin_ec/final.spef CLOCK_TREE_BUILT=1 \
	FAST_LIBS="$(CORNER_LIBS_fast) $(SRAM_LIBS) $(BLOCK_FAST_LIBS_griffin_ec)" \
	LEVEL=griffin_ec BUILD_DIR=$(ECO_DIR) STAGE_OUTPUT=$@ \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=constraints/griffin_ec_eco.flow.sdc \
	FLOW_LIBS="$(CELL_LIBS) $(SRAM_LIBS) $(BLOCK_LIBS_griffin_ec)" MACRO_LEFS="$(SRAM_LEFS) $(BLOCK_LEFS_griffin_ec)" \
	$(LAYPNR) -exit -no_init -no_splash -threads $(FLOW_THREADS) -log $(ECO_DIR)/logs/eco_revision.log flow/eco_revision.tcl > /dev/null \
	  || (tail -30 $(ECO_DIR)/logs/eco_revision.log; rm -f $@; exit 1)
	@test -s $@ || (echo "ECO revision wrote no database"; exit 1)

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.sdc $(ECO_DIR)/final.spef: $(ECO_DIR)/eco_revision.odb

$(ECO_DIR)/final.gds: $(ECO_DIR)/eco_revision.odb $(ECO_DIR)/final.def flow/gds.py $(BLOCK_GDS_griffin_ec)
	@echo "gds of the ECO revision"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_DIR)/final.def GDS=$@ MACRO_LEFS="$(SRAM_LEFS) $(BLOCK_LEFS_griffin_ec)" \
	BLOCK_GDS="$(BLOCK_GDS_griffin_ec)" $(KLAYOUT) -zz -r flow/gds.py > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/logs/gds.log; exit 1)

# The synthesized netlist is the base revision's, because the ECO changes no RTL.
$(ECO_DIR)/synth.v: build/griffin_ec/synth.v
	@mkdir -p $(ECO_DIR)
	cp $< $@

eco_revision: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v $(ECO_DIR)/scan_chains.txt

# The scan chains are the base revision's, because the ECO adds no flop.
$(ECO_DIR)/scan_chains.txt: build/griffin_ec/scan_chains.txt
	@mkdir -p $(ECO_DIR)
	cp $< $@

# flat timing of the ECO revision with the partitions as they are
$(FLAT_RUNS:%=build/flow/flat_eco_%.txt): build/flow/flat_eco_%.txt: $(ECO_DIR)/final.def build/ec_lane/final.def \
  build/ec_estimator/final.def flow/flat.tcl constraints/griffin_ec_eco.func.sdc
	@mkdir -p build/flow
	@echo "flat timing of the ECO revision $*"
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	if [ $$corner = slow ]; then libs="$(CORNER_LIBS_slow) $(SRAM_LIBS)"; else libs="$(CORNER_LIBS_fast) $(SRAM_LIBS)"; fi; \
	sdc=constraints/griffin_ec.$$mode.sdc; [ $$mode = func ] && sdc=constraints/griffin_ec_eco.func.sdc; \
	FLAT_TOP_DIR=$(ECO_DIR) FLAT_SDC=$$sdc FLAT_SDC_OUT=build/flow/flat_eco_$*.sdc FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	FLAT_REPORT=$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_LIBS="$$libs" MACRO_LEFS="$(SRAM_LEFS)" \
	$(LAYPNR) -exit -no_init -no_splash -threads $(FLOW_THREADS) -log build/flow/flat_eco_$*.log flow/flat.tcl > /dev/null; \
	status=$$?; tail -1 build/flow/flat_eco_$*.log; mv $@.new $@; exit $$status

flat-timing-eco: $(FLAT_RUNS:%=build/flow/flat_eco_%.txt)

build/flow/griffin_ec_eco.png: $(ECO_DIR)/final.def flow/image.tcl
	@mkdir -p build/flow
	@QT_QPA_PLATFORM=offscreen LEVEL=griffin_ec PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_DIR)/final.def IMAGE=$(abspath $@) \
	MACRO_LEFS="$(SRAM_LEFS) $(BLOCK_LEFS_griffin_ec)" \
	$(OPENROAD) -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/image.tcl > $(ECO_DIR)/logs/image.log 2>&1 \
	  || (tail -20 $(ECO_DIR)/logs/image.log; exit 1)

image-griffin_ec_eco: build/flow/griffin_ec_eco.png

.PHONY: eco_revision image-griffin_ec_eco flat-timing-eco

# Views of the top for either revision, from the revision's build folder $(1), whose name the views take, its final
# database $(2) and the functional constraints $(3) that its views SDC reads. The cell inside stays griffin_ec, and
# a corner's model reads the partitions' views of that same corner.
define top_view_rules
build/$(1)/$(1).lef: $(2) build/$(1)/final.spef flow/abstract.tcl constraints/$(1).views.sdc $(3) $$(BLOCK_LIBS_griffin_ec)
	@echo "abstract of $(1)"
	@mkdir -p build/$(1)/logs
	@LEVEL=griffin_ec STAGE_INPUT=$(2) ABSTRACT_LEF=$$@ BUILD_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) \
	FLOW_THREADS=$$(FLOW_THREADS) FLOW_SDC=constraints/$(1).views.sdc FLOW_LIBS="$$(CELL_LIBS) $$(SRAM_LIBS) $$(BLOCK_LIBS_griffin_ec)" \
	$$(LAYPNR) -exit -no_init -no_splash -threads $$(FLOW_THREADS) -log build/$(1)/logs/abstract.log flow/abstract.tcl > /dev/null \
	  || (tail -30 build/$(1)/logs/abstract.log; exit 1)

$$(VIEW_CORNERS:%=build/$(1)/$(1)_%.lib): build/$(1)/$(1)_%.lib: $(2) build/$(1)/final.spef flow/abstract.tcl \
  constraints/$(1).views.sdc $(3) build/ec_lane/ec_lane_%.lib build/ec_estimator/ec_estimator_%.lib
	@echo "$$* timing view of $(1)"
	@mkdir -p build/$(1)/logs
	@LEVEL=griffin_ec STAGE_INPUT=$(2) VIEW_LIB=$$@ BUILD_DIR=build/$(1) PLATFORM_DIR=$$(PLATFORM_DIR) \
	FLOW_THREADS=$$(FLOW_THREADS) FLOW_SDC=constraints/$(1).views.sdc \
	FLOW_LIBS="$$(CORNER_LIBS_$$*) $$(SRAM_LIBS) build/ec_lane/ec_lane_$$*.lib build/ec_estimator/ec_estimator_$$*.lib" \
	$$(LAYPNR) -exit -no_init -no_splash -threads $$(FLOW_THREADS) -log build/$(1)/logs/view_$$*.log flow/abstract.tcl > /dev/null \
	  || (tail -30 build/$(1)/logs/view_$$*.log; exit 1)

views-$(1): build/$(1)/$(1).lef $$(VIEW_CORNERS:%=build/$(1)/$(1)_%.lib)

.PHONY: views-$(1)
endef

$(eval $(call top_view_rules,griffin_ec,build/griffin_ec/$(FINAL_STAGE_griffin_ec).odb,constraints/griffin_ec.func.sdc))
$(eval $(call top_view_rules,griffin_ec_eco,build/griffin_ec_eco/eco_revision.odb,constraints/griffin_ec_eco.func.sdc constraints/griffin_ec.func.sdc))
