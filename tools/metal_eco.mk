# Metal-only ECO of the top

# A patch of pin moves on a final database of the top, in a folder of its own. The defaults take the base revision;
# give METAL_ECO_INPUT, METAL_ECO_PATCH and METAL_ECO_DIR for another revision or patch.
METAL_ECO_INPUT ?= build/griffin_ec/eco_timing.odb
METAL_ECO_PATCH ?= eco/metal_1/pins.txt
METAL_ECO_DIR ?= build/griffin_ec_metal
METAL_ECO_BLOCK_LIBS ?= $(BLOCK_LIBS_griffin_ec)
METAL_ECO_BLOCK_FAST_LIBS ?= $(BLOCK_FAST_LIBS_griffin_ec)
METAL_ECO_BLOCK_LEFS ?= $(BLOCK_LEFS_griffin_ec)
METAL_ECO_BLOCK_GDS ?= $(BLOCK_GDS_griffin_ec)

$(METAL_ECO_DIR)/metal_eco.odb: $(METAL_ECO_INPUT) $(METAL_ECO_PATCH) flow/metal_eco.tcl tools/metal_eco_hooks.tcl \
  $(FLOW_SDC_griffin_ec) constraints/griffin_ec.func.sdc $(LAYOUT_COMMON) $(METAL_ECO_BLOCK_LIBS) $(METAL_ECO_BLOCK_FAST_LIBS)
	@echo "metal ECO of griffin_ec from $(METAL_ECO_INPUT)"
	@mkdir -p $(METAL_ECO_DIR)/logs $(METAL_ECO_DIR)/reports
	@STAGE_INPUT=$(METAL_ECO_INPUT) ECO_PATCH=$(METAL_ECO_PATCH) ECO_HOOKS=tools/metal_eco_hooks.tcl CLOCK_TREE_BUILT=1 \
	FAST_LIBS="$(CORNER_LIBS_fast) $(SRAM_LIBS) $(METAL_ECO_BLOCK_FAST_LIBS)" \
	LEVEL=griffin_ec BUILD_DIR=$(METAL_ECO_DIR) STAGE_OUTPUT=$@ \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_THREADS=$(FLOW_THREADS) FLOW_SDC=$(FLOW_SDC_griffin_ec) \
	FLOW_LIBS="$(CELL_LIBS) $(SRAM_LIBS) $(METAL_ECO_BLOCK_LIBS)" \
	$(LAYPNR) -exit -no_init -no_splash -threads $(FLOW_THREADS) -log $(METAL_ECO_DIR)/logs/metal_eco.log flow/metal_eco.tcl > /dev/null \
	  || (tail -30 $(METAL_ECO_DIR)/logs/metal_eco.log; rm -f $@; exit 1)
	@test -s $@ || (echo "metal ECO wrote no database"; exit 1)

$(METAL_ECO_DIR)/final.def $(METAL_ECO_DIR)/final.v $(METAL_ECO_DIR)/final.sdc $(METAL_ECO_DIR)/final.spef: $(METAL_ECO_DIR)/metal_eco.odb

$(METAL_ECO_DIR)/final.gds: $(METAL_ECO_DIR)/metal_eco.odb $(METAL_ECO_DIR)/final.def flow/gds.py
	@echo "gds of the metal ECO"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(METAL_ECO_DIR)/final.def GDS=$@ \
	MACRO_LEFS="$(SRAM_LEFS) $(METAL_ECO_BLOCK_LEFS)" BLOCK_GDS="$(METAL_ECO_BLOCK_GDS)" \
	$(KLAYOUT) -zz -r flow/gds.py > $(METAL_ECO_DIR)/logs/gds.log 2>&1 || (tail -20 $(METAL_ECO_DIR)/logs/gds.log; exit 1)

metal-eco: $(METAL_ECO_DIR)/metal_eco.odb
metal-eco-gds: $(METAL_ECO_DIR)/final.gds

.PHONY: metal-eco metal-eco-gds
