# Power by operating mode on the routed netlists

POWER_DIR := build/power
POWER_SIM_DIR := $(POWER_DIR)/sim
POWER_BENCH := $(POWER_SIM_DIR)/obj/bench
POWER_SESSIONS := griffin_ec u_lane0 u_lane1 u_lane2 u_lane3 u_est
POWER_LIBS := $(CORNER_LIBS_typical) $(SRAM_LIBS)

.PHONY: power-modes power-bench

# Keep each mode's trace, which takes up to half an hour to simulate, so that a change of the timer's script
# reruns the timer alone.
.SECONDARY: $(POWER_MODES:%=$(POWER_DIR)/modes/%/window.saif)

# The routed netlists are not prerequisites, since naming them would run the layout stages. The script keeps a
# digest of them instead and rewrites it only when they change.
$(POWER_SIM_DIR)/netlists.sha: FORCE
	$(PYTHON) tests/power/sources.py --layouts build --out $(POWER_SIM_DIR)

$(POWER_SIM_DIR)/sources.f: $(POWER_SIM_DIR)/netlists.sha

# Build the gate-level bench in Poppy. Verilator 5.046 stops with an internal error (V3Localize) on this testbench
# whenever tracing is on. Names that start with an underscore are traced too, since most of the netlists' cells
# carry such names.
$(POWER_BENCH): $(POWER_SIM_DIR)/sources.f $(POWER_SIM_DIR)/netlists.sha tests/power/window.sv $(shell cat tb/files.f)
	poppy verilate --cc --exe --main --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-TIMESCALEMOD -Wno-PINMISSING --x-assign unique --x-initial unique -f $(POWER_SIM_DIR)/sources.f \
	  --top-module griffin_ec_tb -Mdir $(POWER_SIM_DIR)/obj -o bench > $(POWER_SIM_DIR)/build.log 2>&1 \
	  || { tail -20 $(POWER_SIM_DIR)/build.log; exit 1; }
	$(MAKE) -C $(POWER_SIM_DIR)/obj -f Vgriffin_ec_tb.mk >> $(POWER_SIM_DIR)/build.log 2>&1 \
	  || { tail -20 $(POWER_SIM_DIR)/build.log; exit 1; }

power-bench: $(POWER_BENCH)

# Run one mode's test over its window, then restate the trace over the window alone. A window that ends before
# the test does cuts the run short, and a window without an end must reach BENCH PASS.
$(POWER_DIR)/modes/%/window.saif: $(POWER_BENCH) scripts/saif_window.py
	@mkdir -p $(dir $@)
	@echo "power: $* runs +test=$(POWER_TEST_$*) from $(POWER_FROM_NS_$*) to $(or $(POWER_TO_NS_$*),the end) ns"
	@start=$$(date +%s); \
	$(POWER_BENCH) +test=$(POWER_TEST_$*) +power_saif=$(dir $@)activity.saif +power_from_ns=$(POWER_FROM_NS_$*) \
	  $(if $(POWER_TO_NS_$*),+power_to_ns=$(POWER_TO_NS_$*)) +verilator+rand+reset+2 +verilator+seed+1 \
	  > $(dir $@)run.log 2>&1; status=$$?; \
	echo "power: $* simulated in $$(( $$(date +%s) - start )) s, exit $$status"; \
	! grep -q "BENCH FAIL" $(dir $@)run.log && \
	if [ -n "$(POWER_TO_NS_$*)" ]; then grep -q "^power: activity to" $(dir $@)run.log; \
	else [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(dir $@)run.log; fi \
	  || { grep -E "BENCH|power:" $(dir $@)run.log | tail -5; echo "power: $* FAILED in the simulation"; exit 1; }
	$(PYTHON) scripts/saif_window.py $(dir $@)activity.saif $@.new --from-ns $(POWER_FROM_NS_$*) \
	  --window $(dir $@)window.txt --note "+test=$(POWER_TEST_$*)"
	@rm -f $(dir $@)activity.saif
	@mv $@.new $@

# Time each level's power in the router's shell, one instance of the level a session.
$(POWER_DIR)/modes/%/sessions.done: $(POWER_DIR)/modes/%/window.saif scripts/power.tcl
	@for session in $(POWER_SESSIONS); do \
	  mkdir -p $(dir $@)$$session; \
	  echo "power: $* $$session"; \
	  POWER_LEVEL=$$(case $$session in griffin_ec) echo griffin_ec;; u_est) echo ec_estimator;; *) echo ec_lane;; esac) \
	  POWER_SCOPE=griffin_ec_tb/dut$$( [ $$session = griffin_ec ] || echo /$$session) \
	  POWER_LAYOUTS=build POWER_OUT=$(dir $@)$$session POWER_LIBS="$(POWER_LIBS)" POWER_SAIF=$< \
	  laypnr -exit -no_init -no_splash -threads 1 -log $(dir $@)$$session/power.log scripts/power.tcl > /dev/null 2>&1 \
	    || { tail -5 $(dir $@)$$session/power.log; echo "power: $* $$session FAILED in the timer"; exit 1; }; \
	done
	@touch $@

power-modes: $(POWER_MODES:%=$(POWER_DIR)/modes/%/sessions.done)
	@$(PYTHON) scripts/power_table.py $(POWER_DIR)/modes --modes $(POWER_MODES) > $(POWER_DIR)/modes/table.txt; \
	  status=$$?; cat $(POWER_DIR)/modes/table.txt; exit $$status
