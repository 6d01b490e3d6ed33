# Synthesis of one module as its own top, with the block's synthesis settings

# Module, sources and folder; a measurement run may point the last two at copies
UNIT ?= woc_sched
UNIT_DIR ?= $(BUILD)/unit/$(UNIT)
UNIT_SOURCES ?= $(RTL_FILES)
UNIT_SDC := constraints/unit.sdc
UNIT_RESET := rst

.PHONY: unit

unit: $(UNIT_DIR)/$(UNIT).v

$(eval $(call stage_hash,$(UNIT_DIR)/synth.hash,$(UNIT_SOURCES) $(UNIT_SDC) $(SYNTH_SCRIPT),UNIT $(SYNTH_VARS)))
$(UNIT_DIR)/$(UNIT).v: $(UNIT_DIR)/synth.hash
	@echo "synth: $(UNIT)"
	@SYNTH_TOP=$(UNIT) SYNTH_OUT=$(UNIT_DIR) SYNTH_SOURCES='$(UNIT_SOURCES)' SYNTH_SDC=$(UNIT_SDC) \
	  SYNTH_RESET=$(UNIT_RESET) $(synth_env) $(SYNTH_RUN) > $(UNIT_DIR)/synth.log 2>&1 \
	  || { tail -30 $(UNIT_DIR)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_SDC_FAILED)' $(UNIT_DIR)/synth.log; then echo "synth: the SDC has lines that failed"; exit 1; fi
	@cat $(UNIT_DIR)/counts.rpt
