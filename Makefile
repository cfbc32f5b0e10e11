# Griffin-EC

LEVELS := griffin_ec ec_lane ec_estimator
SIGNOFF ?= signoff
PYTHON ?= python3
CI_DIR := build/ci

# Coverage and mutants run in CI, since every bench run passes on the RTL.
CI_MUTANTS ?= 1
CI_BENCH_CHECKS := lock,design,bench,coverage
ifeq ($(CI_MUTANTS),1)
CI_BENCH_CHECKS := lock,design,bench,coverage,mutants
endif

# CI runs two lanes side by side, each on a fixed share of the 15 cores, so that every landing places, proves and
# simulates at the same thread counts. The flow lane keeps the 8 threads that the layouts' stamps are keyed on, and
# the bench lane gives the other 7 to the sign-off bench, its coverage and its mutants.
CI_FLOW_THREADS := 8
CI_EARLY_JOBS := 8
CI_SIGNOFF_JOBS := 7

# Steps of each lane, in order
CI_FLOW_STEPS := ci-designs ci-model ci-place ci-flow-reports ci-equiv ci-floorplan ci-vt ci-early-ec_lane \
  ci-synth-ec_estimator ci-early-ec_estimator ci-synth-griffin_ec ci-early-griffin_ec ci-xcheck ci-scripts
CI_BENCH_STEPS := ci-bench
CI_STEPS := $(CI_FLOW_STEPS) $(CI_BENCH_STEPS)

include tools/flow.mk

.DEFAULT_GOAL := help
.PHONY: help ci designs lock validate check-scripts acquisition muted-tracking narrowband-tracking reacquire \
  track-commands scan-shift xcheck check-clocks check-eco signoff whatif $(CI_STEPS)

help:
	@echo "make ci            the landing checks, as CI runs them"
	@echo "make designs       regenerate designs/*.json from rtl/ and tb/"
	@echo "make validate      read the sign-off configurations"
	@echo "make early-LEVEL   signoff --early on the placed DEF or the netlist"
	@echo "make check-floorplan-LEVEL hold the placed DEF to the floorplan and scan targets"
	@echo "make check-vt-LEVEL hold the placed DEF to the SLVT share (of all cells)"
	@echo "make acquisition   the acquisition test on a four-correlator copy against the limit, and as built against the formula"
	@echo "make muted-tracking run the long tracking test with a muted transmitter"
	@echo "make narrowband-tracking run the long tracking test with a tone on one reference"
	@echo "make reacquire  run the pursuit case after the muted case"
	@echo "make track-commands hold the RLS interval beside a load, a pass and a 16-tap acquisition"
	@echo "make scan-shift shift through every chain of the final layouts"
	@echo "make xcheck     check that no control output is unknown after reset"
	@echo "make check-clocks hold clock arrivals and top channels to the plan"
	@echo "make check-scripts show that the project's own checks fail on bad inputs"
	@echo "make signoff       whole sign-off of every level, then the project's own checks"
	@echo "make whatif        time the top against the ECO revision's 509 ps front-end budgets"
	@echo "make eco_revision  the ECO revision of the top, a script on the base revision's routed database"
	@echo "make check-eco     the project's own checks of the ECO revision"
	@echo "make handoff       copy the base revision's views of every level to build/handoff/base"
	@echo "make handoff-eco   the same for the ECO revision, to build/handoff/eco"

# Design descriptions and configurations
designs:
	$(PYTHON) scripts/design_files.py

validate:
	@for config in $(LEVELS) griffin_ec_eco; do echo "validate $$config"; $(SIGNOFF) validate signoff/$$config.toml || exit 1; done

lock:
	$(SIGNOFF) lock

# Early sign-off on the placed DEF where there is one, else on the netlist
early-%:
	@mkdir -p $(CI_DIR); input=build/$*/place.def; [ -f $$input ] || input=build/$*/synth.v; \
	echo "signoff --early $* on $$input"; \
	$(SIGNOFF) run signoff/$*.toml --early $$input --out $(CI_DIR)/early-$* > $(CI_DIR)/early-$*.txt 2>&1; status=$$?; \
	tail -25 $(CI_DIR)/early-$*.txt; exit $$status

# Floorplan and scan targets of a placed level, or of the final layout with LAYOUT_STAGE=final
LAYOUT_STAGE ?= place
check-floorplan-%:
	$(PYTHON) scripts/check_floorplan.py $* --def build/$*/$(LAYOUT_STAGE).def $(foreach lef,$(BLOCK_LEFS_$*),--lef $(lef))

# Threshold voltage share of a placed level
check-vt-%:
	$(PYTHON) scripts/check_vt.py build/$*/$(LAYOUT_STAGE).def

# Acquisition time, on a copy of the RTL at four correlators against the requirement and on the RTL as it is
# against the specification's formula. BENCH_DIR moves the builds and logs from build/bench.
acquisition:
	PYTHON=$(PYTHON) tests/bench/run_acquisition.sh

# These runs are too long for the sign-off bench list.
muted-tracking:
	tests/bench/run_muted_tracking.sh

narrowband-tracking:
	tests/bench/run_narrowband_tracking.sh

reacquire:
	tests/bench/run_reacquire.sh

track-commands:
	PYTHON=$(PYTHON) tests/bench/run_track_commands.sh

# Scan shift through every chain of the final layouts
scan-shift:
	$(PYTHON) tests/scan/run.py

# No control output unknown after reset
xcheck:
	tests/xcheck/run.sh

# Clock arrivals at the port registers and the top's channels
check-clocks:
	$(PYTHON) scripts/check_clocks.py

# Whole sign-off
# A partition's run peaks near 16 GB, so the two partitions run side by side. The top, whose DRC is most of its run,
# follows with the project's own checks beside it.
SIGNOFF_JOBS ?= 7
SIGNOFF_TOP_JOBS ?= 6
# Each whole run writes its figures to runs/signoff.csv, which the next run's record check compares with.
SIGNOFF_RECORD ?= --record
FINAL_LAYOUTS := $(foreach level,ec_lane ec_estimator,route-$(level) gds-$(level) views-$(level)) route-griffin_ec eco_timing-griffin_ec \
  gds-griffin_ec eco_revision

signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

# Rebuild every layout and view from the committed files, then judge the partitions before the top, whose
# levels check reads their runs. A failure is noted and the rest still runs.
SIGNOFF_FAILED := build/signoff/failed
signoff: $(FINAL_LAYOUTS)
	@mkdir -p $(dir $(SIGNOFF_FAILED)); rm -f $(SIGNOFF_FAILED)
	@for level in ec_lane ec_estimator; do \
	  ( $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) > build/signoff/$$level.log 2>&1 \
	    || echo "signoff run $$level" >> $(SIGNOFF_FAILED) ) & \
	done; wait
	@cat build/signoff/ec_lane.log build/signoff/ec_estimator.log
	@( $(MAKE) -k flat-timing $(LEVELS:%=check-floorplan-%) $(LEVELS:%=check-vt-%) acquisition muted-tracking \
	    narrowband-tracking reacquire track-commands scan-shift xcheck check-clocks check-eco LAYOUT_STAGE=final > build/signoff/checks.log 2>&1 \
	  || echo "project checks" >> $(SIGNOFF_FAILED) ) & \
	( $(SIGNOFF) run signoff/griffin_ec_eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) > build/signoff/griffin_ec_eco.log 2>&1 \
	  || echo "signoff run griffin_ec_eco" >> $(SIGNOFF_FAILED) ) & \
	$(SIGNOFF) run signoff/griffin_ec.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_RECORD) || echo "signoff run griffin_ec" >> $(SIGNOFF_FAILED); \
	wait
	@cat build/signoff/griffin_ec_eco.log
	@cat build/signoff/checks.log
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every level and check passed"

# The ECO revision's own checks, on a folder that holds its top beside the partitions as they are. Sign-off holds the
# front-end delays to the locked 407 ps entry, which binds ahead of the configuration's 509 ps one, so the ECO
# constraints as the timer read them are held to 509 ps here.
ECO_LAYOUTS := build/eco_layouts
ECO_BUDGET_PORTS := 'fe_ref_*' 'fe_rx_*' 'fe_res_*'
check-eco: eco_revision flat-timing-eco
	@mkdir -p $(ECO_LAYOUTS)
	@ln -sfn ../griffin_ec_eco $(ECO_LAYOUTS)/griffin_ec
	@for level in ec_lane ec_estimator; do ln -sfn ../$$level $(ECO_LAYOUTS)/$$level; done
	$(PYTHON) scripts/check_floorplan.py griffin_ec --revision eco --def $(ECO_DIR)/final.def \
	  $(foreach lef,$(BLOCK_LEFS_griffin_ec),--lef $(lef))
	$(PYTHON) scripts/check_vt.py $(ECO_DIR)/final.def
	$(PYTHON) scripts/check_port_budgets.py build/flow/flat_eco_func_slow.sdc --ports $(ECO_BUDGET_PORTS) --max-at-least 509 \
	  --expect 387
	$(PYTHON) scripts/check_clocks.py griffin_ec flat --layouts $(ECO_LAYOUTS) --work build/checks/clocks_eco
	$(PYTHON) tests/scan/run.py griffin_ec --layouts $(ECO_LAYOUTS) --build build/checks/scan_eco

# Timing of the base revision against the ECO revision's front-end budgets
whatif:
	$(SIGNOFF) run signoff/griffin_ec.toml -D func_sdc=constraints/griffin_ec.whatif.sdc --only timing --out build/signoff-whatif

# Hand-off
# A revision's folder holds the GDS, abstract, timing views, netlist and parasitics of the top and both partitions,
# their functional constraints under constraints/, where the ECO revision's SDC looks for the base one, and a
# manifest. The ECO revision is copied on request only, because its layout comes from a run of its own.
HANDOFF_DIR := build/handoff
HANDOFF_SDC := $(LEVELS:%=constraints/%.func.sdc)

# final views in the build folder $(1), named after it
handoff_views = build/$(1)/final.gds build/$(1)/$(1).lef $(VIEW_CORNERS:%=build/$(1)/$(1)_%.lib) build/$(1)/final.v \
  build/$(1)/final.spef

HANDOFF_FILES_base := $(foreach level,griffin_ec ec_lane ec_estimator,$(call handoff_views,$(level))) $(HANDOFF_SDC)
HANDOFF_FILES_eco := $(foreach level,griffin_ec_eco ec_lane ec_estimator,$(call handoff_views,$(level))) $(HANDOFF_SDC) \
  constraints/griffin_ec_eco.func.sdc

# Copy the views into folder $(1), each final.* under its level's name, then list every file with its sha256.
define copy_handoff
	@echo "hand-off to $(1)"
	@rm -rf $(1); mkdir -p $(1)/constraints
	@for file in $(filter build/%,$^); do \
	  level=$$(basename $$(dirname $$file)); name=$$(basename $$file); \
	  case $$name in final.*) name=$$level.$${name#final.};; esac; \
	  cp $$file $(1)/$$name; \
	done
	@cp $(filter constraints/%,$^) $(1)/constraints/
	@commit=$$(git rev-parse HEAD); [ -z "$$(git status --porcelain)" ] || commit="$$commit with local changes"; \
	( echo "commit $$commit"; cd $(1) && sha256sum *.gds *.lef *.lib *.v *.spef constraints/*.sdc ) > $(1)/MANIFEST.txt
	@cat $(1)/MANIFEST.txt
endef

handoff: $(HANDOFF_FILES_base)
	$(call copy_handoff,$(HANDOFF_DIR)/base)

handoff-eco: $(HANDOFF_FILES_eco)
	$(call copy_handoff,$(HANDOFF_DIR)/eco)

.PHONY: handoff handoff-eco

# Each bad input must make its check fail with exit code 1 and name the planted fault.
define expect_failure
	@echo "expect failure: $(1)"
	@$(2) > $(CI_DIR)/expected_failure.txt 2>&1; status=$$?; cat $(CI_DIR)/expected_failure.txt; \
	if [ $$status -ne 1 ]; then echo "check-scripts: wanted exit 1, got $$status"; exit 1; fi; \
	for word in $(3); do grep -q -- "$$word" $(CI_DIR)/expected_failure.txt || { echo "check-scripts: '$$word' not reported"; exit 1; }; done
endef

CASES := tests/cases/checks
check-scripts:
	@mkdir -p $(CI_DIR)
	$(call expect_failure,lane floorplan,$(PYTHON) scripts/check_floorplan.py ec_lane --def $(CASES)/lane_bad.def \
	  --settings $(CASES)/lane_bad_settings.tcl --chains $(CASES)/lane_bad_chains.txt,utilization halo overlap "west column pins" \
	  "south pins" "routing layers" "chain clocks" "chain ends")
	$(call expect_failure,top floorplan,$(PYTHON) scripts/check_floorplan.py griffin_ec --def $(CASES)/top_bad.def \
	  --settings $(CASES)/top_bad_settings.tcl --chains $(CASES)/top_bad_chains.txt,"front-end tracks" "west pins" outline channels)
	$(call expect_failure,placement reports,$(PYTHON) scripts/check_flow_reports.py --setup $(CASES)/place_check_setup_bad.rpt \
	  --place $(CASES)/place_bad.log --pdn $(CASES)/pdn_bad.log,"unconstrained endpoints" "not found" DPL-0033 "Unconnected")
	$(call expect_failure,ECO port budgets,$(PYTHON) scripts/check_port_budgets.py $(CASES)/eco_budget_low.sdc \
	  --ports $(ECO_BUDGET_PORTS) --max-at-least 509 --expect 3,"input delay -max 450 is under 509" \
	  "input delay -min 5 is over 0")
	$(call expect_failure,SLVT share,$(PYTHON) scripts/check_vt.py $(CASES)/vt_bad.def,"SLVT 50.0%")
	$(call expect_failure,acquisition over its limit,$(PYTHON) scripts/check_acquisition.py $(CASES)/acquisition_over.log,"over the limit")
	$(call expect_failure,acquisition figure unreadable,$(PYTHON) scripts/check_acquisition.py $(CASES)/acquisition_unparsed.log,"could read 0")
	$(call expect_failure,acquisition at two correlators over the formula,$(PYTHON) scripts/check_acquisition.py \
	  $(CASES)/acquisition_n2_over.log,"over the formula's worst case")
	$(call expect_failure,acquisition at two correlators off the formula,$(PYTHON) scripts/check_acquisition.py \
	  $(CASES)/acquisition_n2_drift.log,"+1.99% from ACQ_CYCLES" "+1.61% from ACQ_CYCLES")
	$(call expect_failure,RLS interval beside commands over the limit,$(PYTHON) scripts/check_intervals.py \
	  $(CASES)/intervals_over.log,"FAIL.*rls_acq16_cycles")
	$(call expect_failure,RLS interval beside commands unreadable,$(PYTHON) scripts/check_intervals.py \
	  $(CASES)/intervals_unparsed.log,"FAIL.*rls_load_cycles N" \
	  "FAIL.*rls_pass_cycles N")
	$(call expect_failure,scan shift,$(PYTHON) tests/scan/run.py ec_lane --layouts $(CASES)/scan_bad \
	  --build build/checks/scan_bad,"chain 1 FAILED" "fits 2 flops")
	$(call expect_failure,four-state reset,env XCHECK_DIR=build/checks/xcheck_bad tests/xcheck/run.sh \
	  $(CASES)/xcheck_unreset_top.sv,"fe_res_valid FAILED")
	$(call expect_failure,clock arrivals,$(PYTHON) scripts/check_clocks.py griffin_ec \
	  --arrivals griffin_ec=$(CASES)/clocks_bad_arrivals.txt --def $(CASES)/clocks_bad_top.def \
	  --lef $(CASES)/clocks_bad_blocks.lef,"port registers FAILED" "u_est to u_lane2 FAILED" "north edge FAILED")
	@echo "check-scripts: every bad input failed as expected"

# CI steps
ci-designs:
	$(PYTHON) scripts/design_files.py --check

ci-model:
	$(PYTHON) -m pytest model -q -p no:cacheprovider

ci-bench:
	$(SIGNOFF) run signoff/griffin_ec.toml -j $(CI_SIGNOFF_JOBS) --only $(CI_BENCH_CHECKS) --out $(CI_DIR)/signoff-bench

ci-place: place-ec_lane

# The placement stage stops on these itself. Read its reports again so that a stage that ends early can't pass.
ci-flow-reports:
	$(PYTHON) scripts/check_flow_reports.py --setup build/ec_lane/reports/place_check_setup.rpt \
	  --place build/ec_lane/logs/place.log --pdn build/ec_lane/logs/pdn.log

ci-equiv: equiv-ec_lane

ci-floorplan: check-floorplan-ec_lane

ci-vt: check-vt-ec_lane

ci-synth-ec_estimator: synth-ec_estimator

ci-synth-griffin_ec: synth-griffin_ec

# Early sign-off on the placed lane and on the other levels' netlists
CI_EARLY_INPUT_ec_lane := build/ec_lane/place.def
CI_EARLY_INPUT_ec_estimator := build/ec_estimator/synth.v
CI_EARLY_INPUT_griffin_ec := build/griffin_ec/synth.v

ci-early-ec_lane ci-early-ec_estimator ci-early-griffin_ec: ci-early-%:
	$(SIGNOFF) run signoff/$*.toml -j $(CI_EARLY_JOBS) --early $(CI_EARLY_INPUT_$*) --out $(CI_DIR)/early-$*

ci-xcheck: xcheck

ci-scripts: check-scripts

# Run both lanes, each step into its own log, and go on after a failure, so that one landing shows all that fails.
# A step's log is printed whole when the step ends, under a lock, so that the lanes' output never interleaves.
ci:
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/ci-*.log $(CI_DIR)/ci-*.result $(CI_DIR)/steps.txt; \
	ci_start=$$(date +%s); \
	say() { ( flock 9; "$$@" ) 9> $(CI_DIR)/print.lock; }; \
	lane() { \
	  local name=$$1 step began verdict; shift; \
	  for step in "$$@"; do \
	    began=$$(date +%s); say echo "--- $$step started in the $$name lane at $$((began - ci_start)) s"; \
	    if $(MAKE) --no-print-directory $$step FLOW_THREADS=$(CI_FLOW_THREADS) > $(CI_DIR)/$$step.log 2>&1; \
	    then verdict=passed; else verdict=FAILED; fi; \
	    echo "$$step $$verdict in $$(( $$(date +%s) - began )) s" > $(CI_DIR)/$$step.result; \
	    say sh -c "echo '=== $$step'; cat $(CI_DIR)/$$step.log $(CI_DIR)/$$step.result"; \
	  done; \
	}; \
	echo "ci: flow lane at $(CI_FLOW_THREADS) threads, bench lane at $(CI_SIGNOFF_JOBS) cores"; \
	lane bench $(CI_BENCH_STEPS) & \
	lane flow $(CI_FLOW_STEPS); \
	wait; \
	for step in $(CI_STEPS); do \
	  cat $(CI_DIR)/$$step.result 2> /dev/null || echo "$$step FAILED, it left no result"; \
	done > $(CI_DIR)/steps.txt; \
	echo "=== steps"; cat $(CI_DIR)/steps.txt; \
	echo "ci: $$(( $$(date +%s) - ci_start )) s in all"; \
	passed=$$(grep -c " passed in " $(CI_DIR)/steps.txt); failed=$$(grep -vc " passed in " $(CI_DIR)/steps.txt); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
