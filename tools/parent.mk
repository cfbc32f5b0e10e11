# Parent test of the hand-off folders

# Each revision's abstract and timing models are read from its hand-off folder, and held to the folder's manifest
# first, so that the test never runs on a view that make handoff did not write. The parent's cells are the kit's
# RVT flops and buffers of each corner.
PARENT_BUILD := build/parent
PARENT_THREADS ?= 4
PARENT_CELL_LIBS_slow = $(wildcard $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_2*.lib $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_2*.lib.gz)
PARENT_CELL_LIBS_fast = $(wildcard $(FLOW_LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_2*.lib $(FLOW_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_2*.lib.gz)
PARENT_VIEW_base := $(HANDOFF_DIR)/base/griffin_ec
PARENT_VIEW_eco := $(HANDOFF_DIR)/eco/griffin_ec_eco
PARENT_DAMAGED := $(PARENT_BUILD)/damaged_griffin_ec.lef

# Run $(1) with the notes' rules of revision $(2), the abstract $(3) and the timing models $(4)_CORNER.lib: the
# netlist, the layout session, one timing session a corner, then the check.
define parent_run
	@echo "parent test of $(1), $(3)"
	@rm -rf $(PARENT_BUILD)/$(1); mkdir -p $(PARENT_BUILD)/$(1)
	@$(PYTHON) tests/parent/make_parent.py --lef $(3) --out $(PARENT_BUILD)/$(1)
	@echo "parent layout of $(1)"
	@PLATFORM_DIR=$(PLATFORM_DIR) PARENT_DIR=$(PARENT_BUILD)/$(1) PARENT_THREADS=$(PARENT_THREADS) BLOCK_LEF=$(3) \
	PARENT_LIBS="$(PARENT_CELL_LIBS_slow) $(4)_slow.lib" PARENT_HOOKS=tools/parent_hooks.tcl \
	$(LAYPNR) -exit -no_init -no_splash -threads $(PARENT_THREADS) -log $(PARENT_BUILD)/$(1)/layout.log tests/parent/layout.tcl \
	  > /dev/null || { tail -5 $(PARENT_BUILD)/$(1)/layout.log; echo "parent layout of $(1) stopped, checking the abstract alone"; \
	  $(PYTHON) tests/parent/check_parent.py --lef $(3) --revision $(2); exit 1; }
	@tail -1 $(PARENT_BUILD)/$(1)/layout.log
	@for corner in slow fast; do \
	  echo "parent timing of $(1) at the $$corner corner"; \
	  if [ $$corner = slow ]; then libs="$(PARENT_CELL_LIBS_slow)"; else libs="$(PARENT_CELL_LIBS_fast)"; fi; \
	  PARENT_DIR=$(PARENT_BUILD)/$(1) PARENT_CORNER=$$corner PARENT_THREADS=$(PARENT_THREADS) \
	  PARENT_LIBS="$$libs $(4)_$$corner.lib" \
	  $(LAYPNR) -exit -no_init -no_splash -threads $(PARENT_THREADS) -log $(PARENT_BUILD)/$(1)/timing_$$corner.log \
	    tests/parent/timing.tcl > /dev/null || { tail -20 $(PARENT_BUILD)/$(1)/timing_$$corner.log; exit 1; }; \
	done
	@$(PYTHON) tests/parent/check_parent.py --lef $(3) --revision $(2) --dir $(PARENT_BUILD)/$(1) \
	  > $(PARENT_BUILD)/$(1)/check.txt; status=$$?; cat $(PARENT_BUILD)/$(1)/check.txt; exit $$status
endef

define parent_rules
parent-$(1):
	@test -f $(HANDOFF_DIR)/$(1)/MANIFEST.txt || { echo "parent-$(1): no $(HANDOFF_DIR)/$(1)/MANIFEST.txt, run make handoff handoff-eco"; exit 1; }
	@cd $(HANDOFF_DIR)/$(1) && grep -E '  $(notdir $(PARENT_VIEW_$(1)))(\.lef|_slow\.lib|_fast\.lib)$$$$' MANIFEST.txt \
	  | sha256sum -c --quiet - && test $$$$(grep -cE '  $(notdir $(PARENT_VIEW_$(1)))(\.lef|_slow\.lib|_fast\.lib)$$$$' MANIFEST.txt) -eq 3 \
	  || { echo "parent-$(1): the abstract or a timing model differs from its manifest entry, or lacks one"; exit 1; }
	$$(call parent_run,$(1),$(1),$(PARENT_VIEW_$(1)).lef,$(PARENT_VIEW_$(1)))
endef

$(foreach revision,base eco,$(eval $(call parent_rules,$(revision))))

# Both revisions, one after the other, each to the end, then every miss named
handoff-check:
	@started=$$(date +%s); failed=""; \
	for revision in base eco; do $(MAKE) --no-print-directory parent-$$revision || failed="$$failed $$revision"; done; \
	echo "handoff-check: $$(( $$(date +%s) - started )) s"; \
	if [ -n "$$failed" ]; then echo "handoff-check: FAILED on the revisions:$$failed"; exit 1; fi; \
	echo "handoff-check: both revisions passed"

# The whole test on the base revision's abstract with fe_rx_data[7] moved off its track, which must fail.
handoff-check-damaged:
	@mkdir -p $(PARENT_BUILD)
	@$(PYTHON) tests/cases/parent/make_damaged.py --lef $(PARENT_VIEW_base).lef --fault pin --out $(PARENT_DAMAGED)
	@$(MAKE) --no-print-directory parent-damaged > $(PARENT_BUILD)/damaged.txt 2>&1; status=$$?; cat $(PARENT_BUILD)/damaged.txt; \
	if [ $$status -eq 0 ]; then echo "handoff-check-damaged: the damaged abstract passed"; exit 1; fi; \
	grep -q "FAILED: pin fe_rx_data\[7\] is on M7 at (102.692" $(PARENT_BUILD)/damaged.txt \
	  || { echo "handoff-check-damaged: the moved pin is not named"; exit 1; }; \
	echo "handoff-check-damaged: failed as expected, on the moved pin"

parent-damaged:
	$(call parent_run,damaged,base,$(PARENT_DAMAGED),$(PARENT_VIEW_base))

.PHONY: handoff-check handoff-check-damaged parent-damaged $(foreach revision,base eco,parent-$(revision))
