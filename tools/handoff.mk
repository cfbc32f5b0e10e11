# Hand-off constraints and final timing

# Each level and revision is written and timed on its final routed database with its own parasitics. The ECO
# revision's top is named griffin_ec_eco here, and its cell stays griffin_ec.
HANDOFF_SDC_DIR := build/handoff_sdc
HANDOFF_TIMING_DIR := $(HANDOFF_SDC_DIR)/timing
HANDOFF_SDC_NAMES := ec_lane ec_estimator griffin_ec griffin_ec_eco
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := slow fast
HANDOFF_THREADS := 4

HANDOFF_CELL_ec_lane := ec_lane
HANDOFF_CELL_ec_estimator := ec_estimator
HANDOFF_CELL_griffin_ec := griffin_ec
HANDOFF_CELL_griffin_ec_eco := griffin_ec
HANDOFF_DB_ec_lane := build/ec_lane/$(FINAL_STAGE_ec_lane).odb
HANDOFF_DB_ec_estimator := build/ec_estimator/$(FINAL_STAGE_ec_estimator).odb
HANDOFF_DB_griffin_ec := build/griffin_ec/$(FINAL_STAGE_griffin_ec).odb
HANDOFF_DB_griffin_ec_eco := $(ECO_DIR)/eco_revision.odb

# the mode constraints that each sign-off configuration names, and the files they source
HANDOFF_MODE_SDC_ec_lane_func := constraints/ec_lane.func.sdc
HANDOFF_MODE_SDC_ec_lane_shift := constraints/ec_lane.shift.sdc
HANDOFF_MODE_SDC_ec_estimator_func := constraints/ec_estimator.func.sdc
HANDOFF_MODE_SDC_ec_estimator_shift := constraints/ec_estimator.shift.sdc
HANDOFF_MODE_SDC_griffin_ec_func := constraints/griffin_ec.func.sdc
HANDOFF_MODE_SDC_griffin_ec_shift := constraints/griffin_ec.shift.sdc
HANDOFF_MODE_SDC_griffin_ec_eco_func := constraints/griffin_ec_eco.func.sdc
HANDOFF_MODE_SDC_griffin_ec_eco_shift := constraints/griffin_ec.shift.sdc
HANDOFF_SOURCED_griffin_ec_eco_func := constraints/griffin_ec.func.sdc

# Scan shift holds the clock gates' test enable high, so its reference pins are taken behind no clock gate.
HANDOFF_UNGATED_func := 0
HANDOFF_UNGATED_shift := 1

# a corner's libraries for level $(1): the kit's cells and SRAMs, and at the top the partitions' models
handoff_libs = $(CORNER_LIBS_$(2)) $(SRAM_LIBS) \
  $(if $(filter griffin_ec%,$(1)),build/ec_lane/ec_lane_$(2).lib build/ec_estimator/ec_estimator_$(2).lib)
handoff_inputs = $(HANDOFF_DB_$(1)) build/$(1)/final.spef $(HANDOFF_MODE_SDC_$(1)_$(2)) $(HANDOFF_SOURCED_$(1)_$(2)) \
  $(if $(filter griffin_ec%,$(1)),$(foreach corner,$(HANDOFF_SDC_CORNERS),build/ec_lane/ec_lane_$(corner).lib \
  build/ec_estimator/ec_estimator_$(corner).lib))

define handoff_sdc_rules
$(HANDOFF_SDC_DIR)/$(1).$(2).sdc: $(call handoff_inputs,$(1),$(2)) scripts/write_handoff_sdc.tcl
	@mkdir -p $$(@D)/logs
	@echo "hand-off constraints $(1).$(2)"
	@HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNERS="$(HANDOFF_SDC_CORNERS)" HANDOFF_OUT=$$@ \
	HANDOFF_UNGATED=$(HANDOFF_UNGATED_$(2)) \
	HANDOFF_DB=$(HANDOFF_DB_$(1)) HANDOFF_SPEF=build/$(1)/final.spef HANDOFF_SDC=$(HANDOFF_MODE_SDC_$(1)_$(2)) \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),HANDOFF_LIBS_$(corner)="$(call handoff_libs,$(1),$(corner))") \
	$$(LAYPNR) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) -log $$(@D)/logs/$(1).$(2).log \
	  scripts/write_handoff_sdc.tcl > /dev/null || (tail -20 $$(@D)/logs/$(1).$(2).log; rm -f $$@; exit 1)
	@test -s $$@ || (echo "hand-off constraints $(1).$(2) were not written"; exit 1)

$(foreach corner,slow fast,$(HANDOFF_TIMING_DIR)/$(1)_$(2)_$(corner).txt): \
  $(HANDOFF_TIMING_DIR)/$(1)_$(2)_%.txt: $(call handoff_inputs,$(1),$(2)) scripts/handoff_timing.tcl
	@mkdir -p $$(@D)/logs
	@echo "final timing $(1) $(2) $$*"
	@TIMING_LEVEL=$(HANDOFF_CELL_$(1)) TIMING_DB=$(HANDOFF_DB_$(1)) TIMING_SPEF=build/$(1)/final.spef \
	TIMING_SDC=$(HANDOFF_MODE_SDC_$(1)_$(2)) TIMING_REPORT=$$@.new TIMING_LIBS="$$(call handoff_libs,$(1),$$*)" \
	$$(LAYPNR) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) -log $$(@D)/logs/$(1)_$(2)_$$*.log \
	  scripts/handoff_timing.tcl > /dev/null || (tail -20 $$(@D)/logs/$(1)_$(2)_$$*.log; rm -f $$@.new; exit 1)
	@mv $$@.new $$@
endef

$(foreach name,$(HANDOFF_SDC_NAMES),$(foreach mode,$(HANDOFF_SDC_MODES),$(eval $(call handoff_sdc_rules,$(name),$(mode)))))

HANDOFF_SDC_FILES := $(foreach name,$(HANDOFF_SDC_NAMES),$(HANDOFF_SDC_MODES:%=$(HANDOFF_SDC_DIR)/$(name).%.sdc))
HANDOFF_TIMING_FILES := $(foreach name,$(HANDOFF_SDC_NAMES),$(foreach mode,$(HANDOFF_SDC_MODES),\
  $(foreach corner,slow fast,$(HANDOFF_TIMING_DIR)/$(name)_$(mode)_$(corner).txt)))
