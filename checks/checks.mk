# The project's own checks of what sign-off does not measure, and their bad-input tests

CHECK_DIR := $(BUILD)/checks
SIGNOFF_OUT := $(BUILD)/signoff/$(FLOW_DESIGN)
LIMITS_FILE := signoff/$(FLOW_DESIGN).limits.toml
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
KIT_CELL_MODELS := $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v) $(KIT_VERILOG)/empty.v
MACRO_MODELS := $(foreach cell,$(MACRO_CELLS),models/$(cell).v)
SIM_ARGS = --simulator '$(SIM_RUN)' --kit-models $(KIT_CELL_MODELS) --models $(MACRO_MODELS)

# Views of one corner (SS, TT or FF), LVT first because it sets the units
corner_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach cell,$(MACRO_CELLS),$(LIB_DIR)/$(cell).lib)

# Layout views written beside each stage's database
$(LAYOUT_DIR)/9_place.v $(LAYOUT_DIR)/9_place.def: $(LAYOUT_DIR)/9_place.odb

.PHONY: own-checks own-checks-test scan-flush scan-flush-test four-state four-state-rtl four-state-synth \
  four-state-test slvt-share slvt-share-test latency latency-test latency-table latency-table-test \
  pin-order pin-order-test throughput-seeds worst-paths

TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Every check runs, and the target fails at the end if one of them failed.
own-checks:
	@status=0; for check in scan-flush four-state slvt-share latency latency-table; do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$check || { echo "own-checks: $$check failed"; status=1; }; done; exit $$status

own-checks-test:
	@status=0; for test in scan-flush-test four-state-test slvt-share-test latency-test latency-table-test; do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$test || { echo "own-checks-test: $$test failed"; status=1; }; done; exit $$status

# Scan flush
# The placed netlist is flushed until the routed one exists.
SCAN_NETLIST ?= $(LAYOUT_DIR)/9_place.v

scan-flush: $(SCAN_NETLIST)
	@python3 checks/scan_flush.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(CHECK_DIR)/scan_flush \
	  $(SIM_ARGS)

scan-flush-test: $(SCAN_NETLIST)
	@python3 tests/scan_flush_bad.py --netlist $(SCAN_NETLIST) --work $(CHECK_DIR)/scan_flush_bad \
	  python3 checks/scan_flush.py --chains $(SCAN_CHAINS) $(SIM_ARGS)

# Four-state run from reset, on the RTL and on the synthesized netlist
four_state = python3 checks/four_state.py --name $(1) --sources $(2) --work $(CHECK_DIR)/four_state/$(1) $(SIM_ARGS)

four-state: $(NETLIST)
	@status=0; $(call four_state,rtl,$(RTL_FILES)) || status=1; \
	$(call four_state,synth,$(NETLIST)) || status=1; exit $$status

four-state-rtl:
	@$(call four_state,rtl,$(RTL_FILES))

four-state-synth: $(NETLIST)
	@$(call four_state,synth,$(NETLIST))

four-state-test:
	@sh tests/four_state_lost_reset.sh $(CHECK_DIR)/four_state/lost_reset $(RTL_FILES) -- $(SIM_ARGS)

# SLVT share
SLVT_DESIGN ?= $(LAYOUT_DIR)/9_place.def

slvt-share: $(SLVT_DESIGN)
	@python3 checks/slvt_share.py --design $(SLVT_DESIGN) --limit $(SLVT_MAX) --macros $(MACRO_CELLS)

slvt-share-test: $(LAYOUT_DIR)/9_place.v
	@mkdir -p $(CHECK_DIR)
	@python3 tests/slvt_share_over.py --netlist $(LAYOUT_DIR)/9_place.v --out $(CHECK_DIR)/slvt_over.v \
	  python3 checks/slvt_share.py --limit $(SLVT_MAX) --macros $(MACRO_CELLS)

# Latencies measured on the final netlist by sign-off's gate-level runs
latency:
	@python3 checks/latency.py --logs $(SIGNOFF_OUT)/gatesim/final --limits $(LIMITS_FILE)

latency-test:
	@sh tests/latency_bad.sh $(CHECK_DIR)/latency_bad $(LIMITS_FILE)

# Latency table of the final netlist, one row a bank, handed over with the views
LATENCY_BANKS := 8

latency-table:
	@mkdir -p $(VIEW_DIR)
	@python3 checks/latency_table.py --logs $(SIGNOFF_OUT)/gatesim/final --banks $(LATENCY_BANKS) \
	  --out $(VIEW_DIR)/latency.rst

latency-table-test:
	@sh tests/latency_table_bad.sh $(CHECK_DIR)/latency_table

# Pin order table
# Pins are fixed at the floorplan, so the placed DEF gives the final positions.
PIN_ORDER := doc/pin_order.rst
PIN_DEF := $(LAYOUT_DIR)/9_place.def

pin-order: $(PIN_DEF)
	@python3 checks/pin_order.py --def $(PIN_DEF) --check $(PIN_ORDER)

pin-order-test: $(PIN_DEF)
	@sh tests/pin_order_moved.sh $(PIN_DEF) $(PIN_ORDER) $(CHECK_DIR)/pin_order_moved

# Workload rates over traffic seeds, each held to the locked output rate
THROUGHPUT_SEEDS ?= 20

throughput-seeds:
	@python3 checks/throughput_seeds.py --seeds $(THROUGHPUT_SEEDS) --jobs 4 --limits $(LIMITS_FILE) \
	  --work $(CHECK_DIR)/throughput_seeds $(SIM_ARGS)

# Ten worst endpoints of each mode and corner of the last sign-off run, for the run records
worst-paths:
	@python3 checks/worst_paths.py --timing $(SIGNOFF_OUT)/timing --count 10
