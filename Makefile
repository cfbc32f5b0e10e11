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

# CI runs two lanes side by side at fixed thread counts, so that every landing places, proves and simulates alike.
# The flow lane keeps the 8 threads that the layouts' stamps are keyed on. The bench lane takes 12 jobs for the
# sign-off bench, its coverage and its mutants: the flow lane ends within about six minutes, and the mutants, most of
# the bench lane's time, then have the machine to themselves.
CI_FLOW_THREADS := 8
CI_EARLY_JOBS := 8
CI_SIGNOFF_JOBS := 12

# Steps of each lane, in order
CI_FLOW_STEPS := ci-designs ci-model ci-place ci-flow-reports ci-equiv ci-floorplan ci-vt ci-spares ci-early-ec_lane \
  ci-synth-ec_estimator ci-early-ec_estimator ci-synth-griffin_ec ci-early-griffin_ec ci-xcheck ci-unit-sram ci-scripts
CI_BENCH_STEPS := ci-bench
CI_STEPS := $(CI_FLOW_STEPS) $(CI_BENCH_STEPS)

# Operating modes for power, each a bench test and a window in ns at the 1.01725 ns core period. The gate-level
# simulation runs about 76 core cycles a second, and 11 while it traces, so each window is a few thousand cycles in
# a steady stretch of its mode. The workload and the acquisition take the cycles 40,000 to 45,000, inside the
# correlation pass, tracking one RLS interval of 3,680 cycles from cycle 30,000, and the canceller alone the cycles
# 18,500 to 22,500 of the workload, after its taps are loaded at cycle 18,094 and before the pass's capture.
POWER_MODES := workload tracking acquisition canceller
POWER_TEST_workload := workload
POWER_FROM_NS_workload := 40690
POWER_TO_NS_workload := 45776.25
POWER_TEST_tracking := tracking
POWER_FROM_NS_tracking := 30517.5
POWER_TO_NS_tracking := 34261
POWER_TEST_acquisition := pursuit
POWER_FROM_NS_acquisition := 40690
POWER_TO_NS_acquisition := 45776.25
POWER_TEST_canceller := workload
POWER_FROM_NS_canceller := 18819.1
POWER_TO_NS_canceller := 22888.1

include tools/flow.mk
include tools/views.mk
include tools/handoff.mk
include tools/power.mk

.DEFAULT_GOAL := help
.PHONY: help ci designs lock validate check-scripts acquisition muted-tracking narrowband-tracking reacquire \
  track-commands bank-reset status-hold tone-band scan-shift xcheck unit-sram check-clocks spare-report revision-swap bench-faults check-eco check-views release-built release-views signoff release whatif $(CI_STEPS)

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
	@echo "make bank-reset check that the lanes' taps read 0 after power-up and after core resets"
	@echo "make status-hold hold the tracking bit through updates and passes, and the pursuit-done bits through a pass"
	@echo "make tone-band  track two chains through a tone on adjacent taps at LAMBDA 0xE8D8"
	@echo "make scan-shift shift through every chain of the final layouts"
	@echo "make xcheck     check that no control output is unknown after reset"
	@echo "make unit-sram  check each SRAM wrapper's gated macro clock and reads, and that two faulty gates fail"
	@echo "make check-clocks hold clock arrivals and top channels to the plan"
	@echo "make spare-report  spare cells, register distances, area, leakage and utilization of every final layout"
	@echo "make bench-faults  REVISION, support clock, tone and tracking bit checks on faulty RTL copies, which must fail"
	@echo "make revision-swap move metal revision bit 0 to its TIEHI in a copy of the routed top and read REVISION from both"
	@echo "make check-scripts show that the project's own checks fail on bad inputs"
	@echo "make signoff       whole sign-off of every level, then the project's own checks"
	@echo "make release       make signoff with every sign-off run a release run, then both hand-off folders"
	@echo "make whatif        time the top against the ECO revision's 509 ps front-end budgets"
	@echo "make eco_revision  the ECO revision of the top, a script on the base revision's routed database"
	@echo "make check-eco     the project's own checks of the ECO revision"
	@echo "make handoff       copy the base revision's views of every level to build/handoff/base"
	@echo "make handoff-eco   the same for the ECO revision, to build/handoff/eco"
	@echo "make handoff-sdc   write every level's stand-alone hand-off constraints and time them as the flow and sign-off do"
	@echo "make check-handoff-sdc time both hand-off folders from their own files and compare"
	@echo "make check-views   hold both revisions' abstracts, timing models and GDS to their layouts"
	@echo "make release-views copy the abstracts and timing models of both revisions into release/"
	@echo "make handoff-check place, route and time both hand-off folders' top views in a parent"
	@echo "make handoff-check-damaged the same on a base abstract with one pin off its track, which must fail"
	@echo "make power-modes   power of every level by group and module in the workload, tracking, acquisition and canceller modes"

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

status-hold:
	tests/bench/run_status_hold.sh

tone-band:
	tests/bench/run.sh tone_band

# This run needs the simulator's random start for the registers without a reset, which the sign-off list does not use.
bank-reset:
	tests/bench/run_bank_reset.sh

# Scan shift through every chain of the final layouts
scan-shift:
	$(PYTHON) tests/scan/run.py

# No control output unknown after reset
xcheck:
	tests/xcheck/run.sh

unit-sram:
	tests/unit/sram/run.sh

# Spare cells of every level's final layout
# The bounds are the spare stage's radii plus 10 um, because the timing-driven placement moves registers after the
# banks are placed.
SPARE_STAGE ?= final
SPARE_DISTANCE_ec_lane := 35
SPARE_DENSE_DISTANCE_ec_lane := 20
SPARE_DENSE_ec_lane := 'u_regs.*'
SPARE_DISTANCE_ec_estimator := 35
SPARE_DENSE_DISTANCE_ec_estimator := 20
SPARE_DENSE_ec_estimator := 'u_regs.*' 'u_control.command*' 'u_control.*state*' 'u_control.step*' 'u_control.after*'
SPARE_DISTANCE_griffin_ec := 80
SPARE_DENSE_DISTANCE_griffin_ec := 40
SPARE_DENSE_griffin_ec := 'u_regs.*' 'u_config.*' 'u_sequencer.*'

spare-report-%:
	$(PYTHON) scripts/spare_report.py $* --def build/$*/$(SPARE_STAGE).def --lef $(KIT_LEFS) $(SRAM_LEFS) $(BLOCK_LEFS_$*) \
	  --lib $(CORNER_LIBS_typical) --max-distance $(SPARE_DISTANCE_$*) --max-distance-dense $(SPARE_DENSE_DISTANCE_$*) \
	  --dense $(SPARE_DENSE_$*) --out build/$*/reports/spares.txt

spare-report:
	@failed=0; \
	for level in ec_lane ec_estimator griffin_ec; do \
	  $(MAKE) --no-print-directory spare-report-$$level || failed=$$((failed + 1)); \
	done; \
	echo "spare-report: $$failed of 3 levels failed"; test $$failed -eq 0

# Faulty RTL copies that the bench must fail: metal revision 1, a support macro clocked on the falling edge, lambda^-1
# not the square of lambda^-1/2, a tracking bit cleared only when idle, CORE_RESETS with a bit set outside its count,
# and a regressor energy summed between the words instead of at them
bench-faults:
	tests/bench/run_faults.sh

# Metal revision bit 0 moved by its tie connections alone in a copy of the routed top
revision-swap:
	$(PYTHON) tests/revision/run.py

# Clock arrivals at the port registers and the top's channels
check-clocks:
	$(PYTHON) scripts/check_clocks.py

# Whole sign-off
# A partition's run peaks near 16 GB, so the two partitions run side by side. The top, whose DRC is most of its run,
# follows with the project's own checks beside it.
SIGNOFF_JOBS ?= 7
SIGNOFF_TOP_JOBS ?= 6
# Each whole run writes its figures to runs/signoff.csv, which the next run's record check compares with. A release
# run compares with the committed file instead.
SIGNOFF_FLAGS ?= --record
FINAL_LAYOUTS := $(foreach level,ec_lane ec_estimator,route-$(level) gds-$(level) views-$(level)) route-griffin_ec eco_timing-griffin_ec \
  gds-griffin_ec eco_revision views-griffin_ec views-griffin_ec_eco release-built

signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS)

# Rebuild every layout and view from the committed files, then judge the partitions before the top, whose
# levels check reads their runs. A failure is noted and the rest still runs.
SIGNOFF_FAILED := build/signoff/failed
signoff: $(FINAL_LAYOUTS)
	@mkdir -p $(dir $(SIGNOFF_FAILED)); rm -f $(SIGNOFF_FAILED)
	@for level in ec_lane ec_estimator; do \
	  ( $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff/$$level.log 2>&1 \
	    || echo "signoff run $$level" >> $(SIGNOFF_FAILED) ) & \
	done; wait
	@cat build/signoff/ec_lane.log build/signoff/ec_estimator.log
	@( $(MAKE) -k flat-timing $(LEVELS:%=check-floorplan-%) $(LEVELS:%=check-vt-%) acquisition muted-tracking \
	    narrowband-tracking reacquire track-commands bank-reset status-hold tone-band scan-shift xcheck unit-sram check-clocks spare-report revision-swap check-eco check-views LAYOUT_STAGE=final > build/signoff/checks.log 2>&1 \
	  || echo "project checks" >> $(SIGNOFF_FAILED) ) & \
	( $(SIGNOFF) run signoff/griffin_ec_eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) > build/signoff/griffin_ec_eco.log 2>&1 \
	  || echo "signoff run griffin_ec_eco" >> $(SIGNOFF_FAILED) ) & \
	$(SIGNOFF) run signoff/griffin_ec.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_FLAGS) || echo "signoff run griffin_ec" >> $(SIGNOFF_FAILED); \
	wait
	@cat build/signoff/griffin_ec_eco.log
	@cat build/signoff/checks.log
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "signoff: failed:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "signoff: every level and check passed"

# The release: the same rebuild and checks with every sign-off run a release run, then both hand-off folders, the
# check of their constraints and the parent test. The constraints check runs four timer sessions side by side, because
# one at a time its 56 sessions take most of an hour.
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff handoff-eco
	$(MAKE) -j4 check-handoff-sdc
	$(MAKE) handoff-check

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

# Final timing as sign-off's timer gives it
# OpenSTA, which sign-off runs, counts an output delay from its reference pin's late clock arrival
# for setup and its early one for hold. The router's shell takes the opposite ends with reconvergence credit, so its
# output figures in $(HANDOFF_TIMING_DIR) are 25 to 73 ps more pessimistic. Each level is therefore also timed here by
# openroad from its final DEF and abstracts, one session a mode and corner, and the hand-off check compares with these.
SIGNOFF_TIMING_DIR := $(HANDOFF_TIMING_DIR)/openroad
KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
HANDOFF_DEF_ec_lane := build/ec_lane/final.def
HANDOFF_DEF_ec_estimator := build/ec_estimator/final.def
HANDOFF_DEF_griffin_ec := build/griffin_ec/final.def
HANDOFF_DEF_griffin_ec_eco := $(ECO_DIR)/final.def
signoff_timer_lefs = $(KIT_LEFS) $(SRAM_LEFS) $(if $(filter griffin_ec%,$(1)),$(BLOCK_LEFS_griffin_ec))

define signoff_timing_rules
$(foreach corner,slow fast,$(SIGNOFF_TIMING_DIR)/$(1)_$(2)_$(corner).txt): \
  $(SIGNOFF_TIMING_DIR)/$(1)_$(2)_%.txt: $(HANDOFF_DEF_$(1)) $(call handoff_inputs,$(1),$(2)) scripts/handoff_timing.tcl
	@mkdir -p $$(@D)/logs
	@echo "sign-off timer $(1) $(2) $$*"
	@TIMING_LEVEL=$(HANDOFF_CELL_$(1)) TIMING_DEF=$(HANDOFF_DEF_$(1)) TIMING_LEFS="$(call signoff_timer_lefs,$(1))" \
	TIMING_SPEF=build/$(1)/final.spef TIMING_SDC=$(HANDOFF_MODE_SDC_$(1)_$(2)) TIMING_REPORT=$$@.new \
	TIMING_LIBS="$$(call handoff_libs,$(1),$$*)" \
	$$(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) -log $$(@D)/logs/$(1)_$(2)_$$*.log \
	  scripts/handoff_timing.tcl > /dev/null || (tail -20 $$(@D)/logs/$(1)_$(2)_$$*.log; rm -f $$@.new; exit 1)
	@mv $$@.new $$@
endef

$(foreach name,$(HANDOFF_SDC_NAMES),$(foreach mode,$(HANDOFF_SDC_MODES),$(eval $(call signoff_timing_rules,$(name),$(mode)))))

SIGNOFF_TIMING_FILES := $(subst $(HANDOFF_TIMING_DIR)/,$(SIGNOFF_TIMING_DIR)/,$(HANDOFF_TIMING_FILES))

# Hand-off constraints with the final timing of both timers
handoff-sdc: $(HANDOFF_SDC_FILES) $(HANDOFF_TIMING_FILES) $(SIGNOFF_TIMING_FILES)

# Hand-off constraints against the final timing
# Each revision's folder is timed by OpenSTA from its own files and the kit's libraries, one session a level, mode
# and corner, and compared with sign-off's timer. Four sessions run side by side, four threads each.
HANDOFF_CHECK_DIR := build/checks/handoff_sdc
check-handoff-sdc: $(SIGNOFF_TIMING_FILES) $(HANDOFF_TIMING_FILES)
	@failed=0; \
	for revision in base eco; do \
	  $(PYTHON) scripts/check_handoff_sdc.py --folder $(HANDOFF_DIR)/$$revision --revision $$revision \
	    --reference $(SIGNOFF_TIMING_DIR) --flow $(HANDOFF_TIMING_DIR) --work $(HANDOFF_CHECK_DIR)/$$revision \
	    --libs slow "$(CORNER_LIBS_slow) $(SRAM_LIBS)" --libs fast "$(CORNER_LIBS_fast) $(SRAM_LIBS)" \
	    --jobs 4 --threads $(HANDOFF_THREADS) || failed=1; \
	done; \
	test $$failed -eq 0

.PHONY: handoff-sdc check-handoff-sdc

# Hand-off
# A revision's folder holds the GDS, abstract, timing views, netlist and parasitics of the top and both partitions,
# the stand-alone functional and shift constraints of each under constraints/, and a manifest. The ECO revision's folder also holds the ECO script with every file it sources from the repository,
# under eco_script/ at their repository paths. The ECO revision is copied on request only, because its layout comes
# from a run of its own.
HANDOFF_DIR := build/handoff
ECO_SCRIPT_FILES := flow/eco_revision.tcl flow/open.tcl flow/record.tcl flow/settings/griffin_ec.tcl \
  flow/settings/griffin_ec_eco.tcl flow/settings/outline.tcl tools/layout_hooks.tcl constraints/griffin_ec_eco.flow.sdc \
  constraints/griffin_ec_eco.func.sdc constraints/griffin_ec.func.sdc

# final views in the build folder $(1), named after it, with the abstract and timing models of revision $(2) as
# released
handoff_views = build/$(1)/final.gds build/release/$(2)/$(1).lef $(VIEW_CORNERS:%=build/release/$(2)/$(1)_%.lib) \
  build/$(1)/final.v build/$(1)/final.spef

handoff_constraints = $(foreach level,$(1),$(HANDOFF_SDC_MODES:%=$(HANDOFF_SDC_DIR)/$(level).%.sdc))

HANDOFF_FILES_base := $(foreach level,griffin_ec ec_lane ec_estimator,$(call handoff_views,$(level),base)) \
  $(call handoff_constraints,griffin_ec ec_lane ec_estimator)
HANDOFF_FILES_eco := $(foreach level,griffin_ec_eco ec_lane ec_estimator,$(call handoff_views,$(level),eco)) \
  $(call handoff_constraints,griffin_ec_eco ec_lane ec_estimator)

# Copy the views of revision $(1) into its folder, each final.* under its level's name, its hand-off constraints
# into constraints/, and the repository files $(2)
# at their paths under eco_script/, then list every file with its sha256 under the commit checked out, with which make
# has just brought the build folder up to date. A tree with local changes is named so in the manifest.
define copy_handoff
	@echo "hand-off to $(HANDOFF_DIR)/$(1)"
	@rm -rf $(HANDOFF_DIR)/$(1); mkdir -p $(HANDOFF_DIR)/$(1)/constraints
	@for file in $(filter-out $(HANDOFF_SDC_DIR)/%,$(filter build/%,$(HANDOFF_FILES_$(1)))); do \
	  level=$$(basename $$(dirname $$file)); name=$$(basename $$file); \
	  case $$name in final.*) name=$$level.$${name#final.};; esac; \
	  cp $$file $(HANDOFF_DIR)/$(1)/$$name; \
	done
	@cp $(filter $(HANDOFF_SDC_DIR)/%,$(HANDOFF_FILES_$(1))) $(HANDOFF_DIR)/$(1)/constraints/
	@for file in $(2); do mkdir -p $(HANDOFF_DIR)/$(1)/eco_script/$$(dirname $$file); cp $$file $(HANDOFF_DIR)/$(1)/eco_script/$$file; done
	@commit=$$(git rev-parse HEAD); [ -z "$$(git status --porcelain)" ] || commit="$$commit with local changes"; \
	( echo "commit $$commit"; echo "revision $(1)"; echo "flow threads $(FLOW_THREADS)"; cd $(HANDOFF_DIR)/$(1) && \
	  find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | LC_ALL=C sort | xargs sha256sum ) > $(HANDOFF_DIR)/$(1)/MANIFEST.txt
	@cat $(HANDOFF_DIR)/$(1)/MANIFEST.txt
endef

handoff: $(HANDOFF_FILES_base)
	$(call copy_handoff,base)

handoff-eco: $(HANDOFF_FILES_eco) $(ECO_SCRIPT_FILES)
	$(call copy_handoff,eco,$(ECO_SCRIPT_FILES))

.PHONY: handoff handoff-eco

# Parent test of both hand-off folders, outside sign-off
include tools/parent.mk

# Hand-off views against their layouts
# Both revisions share the partitions, which are checked once. The top's timing models are compared on the
# front-end buses, the configuration stream and the scan ports. The resets are left out, because the functional
# SDC bounds them with set_max_delay, which a model's arcs do not carry.
VIEW_NAMES := griffin_ec griffin_ec_eco ec_lane ec_estimator
VIEW_TOP_PORTS := 'fe_*' 'cfg_in_*' 'cfg_out_*' 'scan_*'
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))

check-views: $(foreach view,$(VIEW_NAMES),build/$(view)/$(view).lef build/$(view)/final.gds \
  $(VIEW_CORNERS:%=build/$(view)/$(view)_%.lib) $(VIEW_CORNERS:%=$(VIEW_TIMING_DIR)/$(view)_%.txt))
	@failed=0; \
	for view in $(VIEW_NAMES); do \
	  $(PYTHON) scripts/check_views.py lef --lef build/$$view/$$view.lef --def build/$$view/final.def \
	    --top-metal $$(case $$view in griffin_ec*) echo 7;; *) echo 6;; esac) || failed=$$((failed + 1)); \
	  for corner in $(VIEW_CORNERS); do \
	    case $$view in griffin_ec*) set -- $(VIEW_TOP_PORTS);; *) set --;; esac; \
	    $(PYTHON) scripts/check_views.py timing --lib build/$$view/$${view}_$$corner.lib \
	      --measured $(VIEW_TIMING_DIR)/$${view}_$$corner.txt --ports "$$@" || failed=$$((failed + 1)); \
	  done; \
	  $(KLAYOUT_PYTHON) scripts/check_views.py gds --gds build/$$view/final.gds --def build/$$view/final.def \
	    || failed=$$((failed + 1)); \
	done; \
	$(PYTHON) scripts/check_views.py eco-pins --base build/griffin_ec/griffin_ec.lef \
	  --eco build/griffin_ec_eco/griffin_ec_eco.lef || failed=$$((failed + 1)); \
	echo "check-views: $$failed of 21 checks failed"; test $$failed -eq 0

# Abstracts and timing models of both revisions as released. Each is the flow's view without its first line, the
# writer's stamp, which names the tool. release/ holds the committed copies, which sign-off's rebuilt check holds
# equal to these.
RELEASE_BUILT := build/release
RELEASE_FILES_base := $(foreach level,griffin_ec ec_lane ec_estimator,$(level).lef $(VIEW_CORNERS:%=$(level)_%.lib))
RELEASE_FILES_eco := $(foreach level,griffin_ec_eco ec_lane ec_estimator,$(level).lef $(VIEW_CORNERS:%=$(level)_%.lib))
release_level = $(firstword $(subst _slow.lib,,$(subst _typical.lib,,$(subst _fast.lib,,$(subst .lef,,$(1))))))

define release_rule
$(RELEASE_BUILT)/$(1)/$(2): build/$(call release_level,$(2))/$(2)
	@mkdir -p $$(@D)
	sed '1{/generated-by:/d}' $$< > $$@
endef

$(foreach file,$(RELEASE_FILES_base),$(eval $(call release_rule,base,$(file))))
$(foreach file,$(RELEASE_FILES_eco),$(eval $(call release_rule,eco,$(file))))

release-built: $(RELEASE_FILES_base:%=$(RELEASE_BUILT)/base/%) $(RELEASE_FILES_eco:%=$(RELEASE_BUILT)/eco/%)

release-views: release-built
	@rm -rf release/base release/eco; mkdir -p release/base release/eco
	cp $(RELEASE_FILES_base:%=$(RELEASE_BUILT)/base/%) release/base/
	cp $(RELEASE_FILES_eco:%=$(RELEASE_BUILT)/eco/%) release/eco/

# Each bad input must make its check fail with exit code 1 and name the planted fault.
define expect_failure
	@echo "expect failure: $(1)"
	@$(2) > $(CI_DIR)/expected_failure.txt 2>&1; status=$$?; cat $(CI_DIR)/expected_failure.txt; \
	if [ $$status -ne 1 ]; then echo "check-scripts: wanted exit 1, got $$status"; exit 1; fi; \
	for word in $(3); do grep -q -- "$$word" $(CI_DIR)/expected_failure.txt || { echo "check-scripts: '$$word' not reported"; exit 1; }; done
endef

CASES := tests/cases/checks
HANDOFF_CASES := tests/cases/handoff_sdc
comma := ,
VIEW_CASES := tests/cases/views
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
	  --build build/checks/scan_bad,"chain 1 FAILED" "fits 2 flops" "m_1 clocked 0 of")
	$(call expect_failure,four-state reset,env XCHECK_DIR=build/checks/xcheck_bad tests/xcheck/run.sh \
	  $(CASES)/xcheck_unreset_top.sv,"fe_res_valid FAILED")
	$(call expect_failure,clock arrivals,$(PYTHON) scripts/check_clocks.py griffin_ec \
	  --arrivals griffin_ec=$(CASES)/clocks_bad_arrivals.txt --def $(CASES)/clocks_bad_top.def \
	  --lef $(CASES)/clocks_bad_blocks.lef,"port registers FAILED" "u_est to u_lane2 FAILED" "north edge FAILED")
	$(call expect_failure,abstract against its layout,$(PYTHON) scripts/check_views.py lef --lef $(VIEW_CASES)/case_bad.lef \
	  --def $(VIEW_CASES)/case.def --top-metal 6,"abstract size" "pin data_out is" "obstruction on M2" "routes on M3")
	$(call expect_failure,ECO residual pins,$(PYTHON) scripts/check_views.py eco-pins --base $(VIEW_CASES)/residual_base.lef \
	  --eco $(VIEW_CASES)/residual_eco_bad.lef,"fe_res_data\[32\] is at" "fe_ref_data\[5\] moved")
	$(call expect_failure,timing model against its layout,$(PYTHON) scripts/check_views.py timing --lib $(VIEW_CASES)/case_bad.lib \
	  --measured $(VIEW_CASES)/case_measured.txt,"data_in clk setup: model -123.00" "data_out clk output_max" \
	  "hold is timed in the layout")
	$(call expect_failure,timing report that ends early,$(PYTHON) scripts/check_views.py timing \
	  --lib $(VIEW_CASES)/case_good.lib --measured $(VIEW_CASES)/case_measured_short.txt,"ends early")
	@$(KLAYOUT_PYTHON) $(VIEW_CASES)/make_cases.py --gds $(CI_DIR)/views_case_bad.gds
	$(call expect_failure,GDS against its layout,$(KLAYOUT_PYTHON) scripts/check_views.py gds --gds $(CI_DIR)/views_case_bad.gds \
	  --def $(VIEW_CASES)/case.def,"top cell is views_case_old" "GDS extent" "label data_out")
	$(call expect_failure,hand-off constraints that source and read variables,$(PYTHON) scripts/check_handoff_sdc.py \
	  --lint $(HANDOFF_CASES)/sourcing.sdc,"names the absolute path /opt/signoff/sdc.tcl" "sources a file" "reads a variable")
	$(call expect_failure,hand-off constraints without one port delay,$(PYTHON) scripts/check_handoff_sdc.py \
	  --folder $(HANDOFF_CASES) --levels handoff_case --modes func --corners slow --reference $(HANDOFF_CASES)/reference \
	  --work $(CI_DIR)/handoff_sdc_bad --libs slow "$(CORNER_LIBS_slow)" --groups "inputs in_data* outputs out_data*" \
	  --jobs 1 --threads 1,"port in_data\[1\] is untimed" "setup endpoints 1$(comma) reference 2")
	@$(PYTHON) tests/cases/parent/make_damaged.py --lef release/base/griffin_ec.lef --fault pin --out $(CI_DIR)/parent_pin_bad.lef
	$(call expect_failure,parent abstract with a pin off its track,$(PYTHON) tests/parent/check_parent.py \
	  --lef $(CI_DIR)/parent_pin_bad.lef --revision base,"pin fe_rx_data\[7\] is on M7 at" "102.692")
	@$(PYTHON) tests/cases/parent/make_damaged.py --lef release/base/griffin_ec.lef --fault size --out $(CI_DIR)/parent_size_bad.lef
	$(call expect_failure,parent abstract of another size,$(PYTHON) tests/parent/check_parent.py \
	  --lef $(CI_DIR)/parent_size_bad.lef --revision base,"abstract size 457.984 x 267.84 um")
	$(call expect_failure,parent abstract of the wrong revision,$(PYTHON) tests/parent/check_parent.py \
	  --lef release/base/griffin_ec.lef --revision eco,"pin fe_res_data\[0\] is on M7 at" "the notes put it on M7 at")
	$(call expect_failure,power table with pins unannotated and sessions missing,$(PYTHON) scripts/power_table.py \
	  tests/cases/power/modes --modes short,"only 60.0% of pins annotated" "u_est: no")
	$(call expect_failure,activity trace that outlasts its window,$(PYTHON) scripts/saif_window.py \
	  tests/cases/power/outlasting.saif $(CI_DIR)/outlasting.saif --from-ns 20,"outlasts the window")
	$(call expect_failure,activity trace with a slow core clock,$(PYTHON) scripts/saif_window.py \
	  tests/cases/power/slow_clock.saif $(CI_DIR)/slow_clock.saif --from-ns 20,"a period of 4 ns")
	$(call expect_failure,register far from both spare banks,$(PYTHON) scripts/spare_report.py spares_far \
	  --def $(CASES)/spares_far/spares_far.def --lef $(KIT_LEFS) --lib $(CORNER_LIBS_typical) --max-distance 15 \
	  --max-distance-dense 8 --dense 'u_regs.*' --out $(CI_DIR)/spares_far.txt,"FAIL registers beyond 15 um" \
	  "u_core.far_q_reg 20.71 um")
	$(call expect_failure,metal revision ties apart$(comma) of the wrong kind and missing,$(PYTHON) scripts/spare_report.py \
	  griffin_ec --def $(CASES)/spares_metal/spares_metal.def --lef $(KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
	  --lib $(CORNER_LIBS_typical) --max-distance 15 --max-distance-dense 8 --dense 'u_regs.*' \
	  --out $(CI_DIR)/spares_metal.txt,"bit 3: its ties are 4.48 um apart" "u_low is a TIEHIx1_ASAP7_75t_R" "bit 7 lacks")
	@echo "expect a pass: spare report on banks with every register near"
	@$(PYTHON) scripts/spare_report.py griffin_ec --def $(CASES)/spares_near/spares_near.def --lef $(KIT_LEFS) \
	  $(PLATFORM_DIR)/lef/fakeram_32x46.lef --lib $(CORNER_LIBS_typical) --max-distance 15 --max-distance-dense 8 \
	  --dense 'u_regs.*' 'u_core.count*' --out $(CI_DIR)/spares_near.txt > $(CI_DIR)/spares_near.log 2>&1 \
	  || { cat $(CI_DIR)/spares_near.log; echo "check-scripts: the spare report failed on spares_near"; exit 1; }
	$(call expect_failure,revision swap with the unchanged netlist in place of the copy,$(PYTHON) tests/revision/run.py \
	  --layouts build --netlist synth.v --skip-swap --build build/checks/revision_skip,"swapped: REVISION reads 00001500$(comma) expected 00001501" \
	  "1 passed$(comma) 1 failed")
	$(call expect_failure,revision ties that cannot be swapped,$(PYTHON) tests/revision/run.py --layouts $(CASES)/revision_bad \
	  --build build/checks/revision_bad,"read by no pin" "the TIEHI already has a load")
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

ci-spares:
	$(MAKE) --no-print-directory spare-report-ec_lane SPARE_STAGE=place

ci-synth-ec_estimator: synth-ec_estimator

ci-synth-griffin_ec: synth-griffin_ec

# Early sign-off on the placed lane and on the other levels' netlists
CI_EARLY_INPUT_ec_lane := build/ec_lane/place.def
CI_EARLY_INPUT_ec_estimator := build/ec_estimator/synth.v
CI_EARLY_INPUT_griffin_ec := build/griffin_ec/synth.v

ci-early-ec_lane ci-early-ec_estimator ci-early-griffin_ec: ci-early-%:
	$(SIGNOFF) run signoff/$*.toml -j $(CI_EARLY_JOBS) --early $(CI_EARLY_INPUT_$*) --out $(CI_DIR)/early-$*

ci-xcheck: xcheck

ci-unit-sram: unit-sram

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
