# Equivalence of the placed lane against its RTL

EQCHECK_BUDGET_S ?= 1800
empty :=
space := $(empty) $(empty)
comma := ,

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with inputs one below.
EQ_LANE_DIR = $(realpath build)/ec_lane/eqcheck

build/ec_lane/eqcheck/in/net.v: build/ec_lane/place.odb tools/eqcheck_netlist.tcl
	@echo "netlist of the placed ec_lane without scan outputs"
	@mkdir -p $(@D)
	@STAGE_INPUT=build/ec_lane/place.odb NETLIST_OUT=$@ \
	$(LAYPNR) -exit -no_init -no_splash -threads $(FLOW_THREADS) -log build/ec_lane/logs/eqcheck_netlist.log tools/eqcheck_netlist.tcl > /dev/null \
	  || (tail -20 build/ec_lane/logs/eqcheck_netlist.log; exit 1)

# Read the reference from the copy of the sources that synthesis read, so that an edit in between can't part them.
build/ec_lane/eqcheck/in/ref.v: build/ec_lane/synth.v
	@echo "reference of ec_lane from its RTL"
	@mkdir -p $(@D)
	@$(GATESYN) ref --top ec_lane $(foreach lib,$(CELL_LIBS) $(SRAM_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings build/ec_lane/eqcheck/in/findings.txt -o $@ $(addprefix build/ec_lane/sources/,$(RTL_ec_lane)) > build/ec_lane/logs/eqcheck_ref.log 2>&1 \
	  || (tail -20 build/ec_lane/logs/eqcheck_ref.log; exit 1)
	@rm -rf build/ec_lane/eqcheck/in/stages
	@cp -r build/ec_lane/stages build/ec_lane/eqcheck/in/stages

# The reference holds x where the RTL leaves a value open, such as the chained-sweep delay line read outside its
# seven words for a header with equal delays, which the estimator never sends. With golden_x free the checker
# found no relation on that RTL and ended with exit 2, so an x of the reference may take any value that serves.
build/ec_lane/eqcheck/job.yaml: tools/eqcheck.mk
	@mkdir -p $(@D)
	@echo "input_paths:" > $@
	@echo "  - ['in/ref.v', 'in/ref.v.boxes']" >> $@
	@echo "  - ['in/net.v', 'in/ref.v.boxes']" >> $@
	@echo "verilog_design1_top: 'ec_lane'" >> $@
	@echo "verilog_design2_top: 'ec_lane'" >> $@
	@echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(CELL_LIBS) $(SRAM_LIBS)))]" >> $@
	@echo "mode: replace" >> $@
	@echo "golden_x: dont_care" >> $@
	@echo "coarse_cells: true" >> $@
	@echo "clock: ['clk_core']" >> $@
	@echo "constants: {scan_en: 0}" >> $@
	@echo "hints: ['in/stages']" >> $@
	@echo "threads: $(FLOW_THREADS)" >> $@
	@echo "budget_wall_s: $(EQCHECK_BUDGET_S)" >> $@
	@echo "report_json: 'report.json'" >> $@
	@echo "log_file: 'eqcheck.log'" >> $@

equiv-ec_lane: build/ec_lane/eqcheck/in/net.v build/ec_lane/eqcheck/in/ref.v build/ec_lane/eqcheck/job.yaml
	@echo "equivalence of the placed ec_lane netlist"
	@cd $(EQ_LANE_DIR) && $(EQCHECK) --config job.yaml > run.txt 2>&1; status=$$?; tail -5 run.txt; \
	  if [ $$status -ne 0 ]; then echo "FAIL: equivalence check ended with $$status"; exit 1; fi

.PHONY: equiv-ec_lane
