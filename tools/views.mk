# Port timing of the routed levels for the views check

# Each view is timed by the router's shell from its final netlist and parasitics with the views SDC, one session a
# corner, as its models were written. The top's sessions read the partitions' models of the same corner.
VIEW_TIMING_DIR := build/checks/views
VIEW_LINK_ec_lane := ec_lane
VIEW_LINK_ec_estimator := ec_estimator
VIEW_LINK_griffin_ec := griffin_ec
VIEW_LINK_griffin_ec_eco := griffin_ec
VIEW_SDC_INPUTS_griffin_ec_eco := constraints/griffin_ec.func.sdc
view_block_libs = $(if $(filter griffin_ec%,$(1)),build/ec_lane/ec_lane_$(2).lib build/ec_estimator/ec_estimator_$(2).lib)

define view_timing_rules
$(VIEW_TIMING_DIR)/$(1)_$(2).txt: build/$(1)/final.v build/$(1)/final.spef constraints/$(1).views.sdc \
  constraints/$(1).func.sdc $(VIEW_SDC_INPUTS_$(1)) scripts/view_timing.tcl $(call view_block_libs,$(1),$(2))
	@mkdir -p $(VIEW_TIMING_DIR)
	@echo "port timing of $(1) at the $(2) corner"
	@VIEW_LEVEL=$(VIEW_LINK_$(1)) VIEW_NETLIST=build/$(1)/final.v VIEW_SPEF=build/$(1)/final.spef \
	VIEW_SDC=constraints/$(1).views.sdc VIEW_REPORT=$$@.new \
	VIEW_LIBS="$$(CORNER_LIBS_$(2)) $$(SRAM_LIBS) $(call view_block_libs,$(1),$(2))" \
	$$(LAYPNR) -exit -no_init -no_splash -threads $$(FLOW_THREADS) -log $(VIEW_TIMING_DIR)/$(1)_$(2).log \
	  scripts/view_timing.tcl > /dev/null || (tail -20 $(VIEW_TIMING_DIR)/$(1)_$(2).log; rm -f $$@.new; exit 1)
	@mv $$@.new $$@
endef

$(foreach view,ec_lane ec_estimator griffin_ec griffin_ec_eco,$(foreach corner,$(VIEW_CORNERS),\
  $(eval $(call view_timing_rules,$(view),$(corner)))))

view-timing: $(foreach view,ec_lane ec_estimator griffin_ec griffin_ec_eco,$(VIEW_CORNERS:%=$(VIEW_TIMING_DIR)/$(view)_%.txt))

.PHONY: view-timing
