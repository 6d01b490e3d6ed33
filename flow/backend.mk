# Layout of termite_woc from the placed design to the final DEF, GDS and hand-off views

# Fast corner views
# The macros have typical views only, so both corners read the same macro Liberty.
ff_libs = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_FF_nldm_220123.lib
FAST_LIB_FILES := $(foreach vt,LVT RVT SLVT,$(call ff_libs,$(vt))) \
  $(foreach cell,$(MACRO_CELLS),$(LIB_DIR)/$(cell).lib)
CORNER_VARS := FAST_LIB_FILES

# Repair settings of every stage from the tree on: margins (ps), hold cells, and the ports held
# by case analysis whose nets still get their slew repaired
SETUP_MARGIN := 5
HOLD_MARGIN := 10
HOLD_CELLS := HB*xp67_ASAP7_75t_*
CASE_PORTS := scan_en
REPAIR_VARS := SETUP_MARGIN HOLD_MARGIN HOLD_CELLS CASE_PORTS

# Clock tree
CTS_WIRE_LAYER := M5
CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE := 24
CTS_CLUSTER_DIAMETER := 30
CTS_MAX_SKEW := 30
CTS_SRAM_BUFFER := BUFx12f_ASAP7_75t_L
CTS_SRAM_FEED_BUFFER := BUFx6f_ASAP7_75t_L
CTS_SRAM_LEVELS := 3
CTS_SRAM_GATE := ICGx4_ASAP7_75t_R
CTS_VARS := CTS_WIRE_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MAX_SKEW \
  CTS_SRAM_BUFFER CTS_SRAM_FEED_BUFFER CTS_SRAM_LEVELS CTS_SRAM_GATE $(REPAIR_VARS)

# Routing
# Detailed routing starts only without global route overflow and with setup at global route
# within ROUTE_WNS_LIMIT (ps) of met. Each detailed route call ends after ROUTE_TIME_LIMIT (s).
ROUTE_ADJUSTMENT := M2-M7 0
ROUTE_WNS_LIMIT := -20
ROUTE_ITERATIONS := 64
ROUTE_CALLS := 4
ROUTE_TIME_LIMIT := 7200
ROUTE_VARS := ROUTE_ADJUSTMENT ROUTE_WNS_LIMIT ROUTE_ITERATIONS ROUTE_CALLS ROUTE_TIME_LIMIT $(REPAIR_VARS)

# ECO
# Sign-off's SPEF of the last routed design, one file a corner, is read where both are given.
ECO_SPEF_SLOW ?=
ECO_SPEF_FAST ?=
ECO_PORT_HOLD_MARGIN := 10
ECO_VARS := ECO_SPEF_SLOW ECO_SPEF_FAST ECO_PORT_HOLD_MARGIN ROUTE_ITERATIONS ROUTE_TIME_LIMIT HOLD_CELLS HOLD_REPAIR_OPTIONS CASE_PORTS

# Finish
# Decap cells before plain fillers, in each threshold flavor (see flow/finish.tcl).
FILL_MASTERS := DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
FILL_CELLS := $(foreach vt,L R SL,$(foreach cell,$(FILL_MASTERS),$(cell)_ASAP7_75t_$(vt)))
FINISH_VARS := FILL_CELLS TAP_CELL

# GDS
# The kit ships the fakeram and fakeregfile macros without a layout; they stay empty cells.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY := fake.*
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_GDS := $(LAYOUT_DIR)/final.gds

# Hand-off views
VIEW_DIR := $(BUILD)/views
VIEW_VARS := VIEW_DIR FILL_CELLS TAP_CELL

# Run a stage from here on and keep its wall time: $(call backend_stage,script,input stage,output stage,variables)
define backend_stage
	@echo "layout: $(3)"
	@start=$$(date +%s); \
	  $(call stage_env,$(CORNER_VARS) $(4)) STAGE_IN=$(LAYOUT_DIR)/$(2).odb STAGE_OUT=$(LAYOUT_DIR)/$(3) \
	  $(LAYOUT_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/$(3).log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/$(3).log; exit 1; }; \
	  echo "layout: $(3) took $$(( $$(date +%s) - start )) s" | tee $(LAYOUT_DIR)/$(3).time
endef

.PHONY: cts route eco finish gds views views-compare views-compare-test

# Clock tree
cts: $(LAYOUT_DIR)/10_cts.odb

$(eval $(call stage_hash,$(LAYOUT_DIR)/10_cts.hash,$(LAYOUT_DIR)/9_place.odb $(SDC_FILE) flow/cts.tcl,$(COMMON_VARS) $(CORNER_VARS) $(CTS_VARS)))
$(LAYOUT_DIR)/10_cts.odb: $(LAYOUT_DIR)/10_cts.hash
	$(call backend_stage,cts,9_place,10_cts,$(CTS_VARS))

# Global and detailed route
route: $(LAYOUT_DIR)/12_route.odb

$(eval $(call stage_hash,$(LAYOUT_DIR)/12_route.hash,$(LAYOUT_DIR)/10_cts.odb $(SDC_FILE) flow/route.tcl,$(COMMON_VARS) $(CORNER_VARS) $(ROUTE_VARS)))
$(LAYOUT_DIR)/12_route.odb: $(LAYOUT_DIR)/12_route.hash
	$(call backend_stage,route,10_cts,12_route,$(ROUTE_VARS))
	@cat $(LAYOUT_DIR)/12_route.figures

# ECO on the routed design
eco: $(LAYOUT_DIR)/13_eco.odb

$(eval $(call stage_hash,$(LAYOUT_DIR)/13_eco.hash,$(LAYOUT_DIR)/12_route.odb $(SDC_FILE) flow/eco.tcl $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST),$(COMMON_VARS) $(CORNER_VARS) $(ECO_VARS)))
$(LAYOUT_DIR)/13_eco.odb: $(LAYOUT_DIR)/13_eco.hash
	$(call backend_stage,eco,12_route,13_eco,$(ECO_VARS))

# Fillers, final database, DEF and netlist, and pictures of the routed block: one with every
# wire, and one of the macros, placed cells and pins alone
finish: $(FINAL_DEF) $(REPORT_DIR)/routed.png $(REPORT_DIR)/layout.png

$(eval $(call stage_hash,$(LAYOUT_DIR)/final.hash,$(LAYOUT_DIR)/13_eco.odb flow/finish.tcl flow/load.tcl,$(COMMON_VARS) $(FINISH_VARS)))
$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/final.hash
	$(call backend_stage,finish,13_eco,final,$(FINISH_VARS))

$(FINAL_DEF) $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;

$(REPORT_DIR)/routed.png: $(FINAL_DEF) flow/picture.tcl
	@echo "layout: routed picture"
	@mkdir -p $(@D)
	@TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' MACRO_LEF='$(MACRO_LEF)' PICTURE_DEF=$(FINAL_DEF) \
	  PICTURE_FILE=$@ PICTURE_WIDTH=1600 $(PICTURE_RUN) flow/picture.tcl > $(REPORT_DIR)/routed_picture.log 2>&1 \
	  || { tail -30 $(REPORT_DIR)/routed_picture.log; exit 1; }
	@test -s $@ || { echo "picture: no image written"; exit 1; }

$(REPORT_DIR)/layout.png: $(FINAL_DEF) flow/layout_picture.tcl
	@echo "layout: layout picture"
	@mkdir -p $(@D)
	@TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' MACRO_LEF='$(MACRO_LEF)' PICTURE_DEF=$(FINAL_DEF) \
	  PICTURE_FILE=$@ PICTURE_WIDTH=1600 $(PICTURE_RUN) flow/layout_picture.tcl > $(REPORT_DIR)/layout_picture.log 2>&1 \
	  || { tail -30 $(REPORT_DIR)/layout_picture.log; exit 1; }
	@test -s $@ || { echo "picture: no image written"; exit 1; }

# Final GDS
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	@echo "layout: GDS"
	@python3 flow/gds.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --gds $(CELL_GDS) \
	  --tech $(GDS_TECH) --allow-empty '$(GDS_ALLOW_EMPTY)' --top $(FLOW_DESIGN) --out $@ \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { rm -f $@; tail -30 $(LAYOUT_DIR)/gds.log; exit 1; }

# Hand-off views
# The abstract, netlist, parasitics and model constraints come first, then the SDC of each mode
# and the Liberty model of each corner, every one in a session of its own.
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(FLOW_DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(FLOW_DESIGN)_$(mode).sdc)

# Run one step of the views: $(call view_step,step,log,settings)
define view_step
	@$(call stage_env,$(CORNER_VARS) $(VIEW_VARS)) STAGE_IN=$(LAYOUT_DIR)/final.odb VIEW_STEP=$(1) $(3) \
	  $(LAYOUT_RUN) flow/views.tcl > $(VIEW_DIR)/$(2).log 2>&1 || { tail -30 $(VIEW_DIR)/$(2).log; exit 1; }
endef

views: $(FINAL_GDS) $(VIEW_FILES)

$(eval $(call stage_hash,$(VIEW_DIR)/views.hash,$(LAYOUT_DIR)/final.odb $(SDC_FILE) flow/views.tcl flow/load.tcl,$(COMMON_VARS) $(CORNER_VARS) $(VIEW_VARS)))
$(VIEW_DIR)/$(FLOW_DESIGN).lef: $(VIEW_DIR)/views.hash
	@echo "views: LEF, netlist, SPEF, model SDC"
	$(call view_step,physical,views,)

$(VIEW_DIR)/$(FLOW_DESIGN)_%.sdc: $(VIEW_DIR)/$(FLOW_DESIGN).lef
	@echo "views: SDC of the $* mode"
	$(call view_step,sdc,views_$*_sdc,VIEW_MODE=$*)

$(VIEW_DIR)/$(FLOW_DESIGN)_%.lib: $(VIEW_DIR)/$(FLOW_DESIGN).lef
	@echo "views: Liberty at the $* corner"
	$(call view_step,liberty,views_$*,VIEW_CORNER=$*)

# Liberty arcs against the routed block's own timing of the same ports, at each corner
# The block is timed from an ideal clock edge at the clk pin with no port delays, which is what
# the model's arcs stand for. Arcs whose paths pass an SRAM are marked as estimates.
COMPARE_INPUTS := gpu0_req_valid link1_credit ahb_hwdata[0]
COMPARE_OUTPUTS := gpu1_req_ready link0_valid ahb_hrdata[0]
COMPARE_LOAD := 10
COMPARE_DERATE := 0.95 1.05
COMPARE_TOLERANCE := 2

views-compare: $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(FLOW_DESIGN)_$(corner).lib)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  echo "views: block timing at the $$corner corner"; \
	  $(call stage_env,$(CORNER_VARS) $(VIEW_VARS)) STAGE_IN=$(LAYOUT_DIR)/final.odb VIEW_CORNER=$$corner \
	    COMPARE_INPUTS='$(COMPARE_INPUTS)' COMPARE_OUTPUTS='$(COMPARE_OUTPUTS)' COMPARE_LOAD=$(COMPARE_LOAD) \
	    $(LAYOUT_RUN) flow/port_timing.tcl > $(VIEW_DIR)/port_timing_$$corner.log 2>&1 \
	    || { tail -30 $(VIEW_DIR)/port_timing_$$corner.log; exit 1; }; \
	  python3 checks/liberty_compare.py --liberty $(VIEW_DIR)/$(FLOW_DESIGN)_$$corner.lib \
	    --block $(VIEW_DIR)/port_timing_$$corner.tsv --tolerance $(COMPARE_TOLERANCE) \
	    --derate $(COMPARE_DERATE) || status=1; \
	done; exit $$status

# The comparison must fail on a measured arc moved by 10 ps
views-compare-test:
	@sh tests/liberty_compare_shifted.sh $(VIEW_DIR) $(FLOW_DESIGN) slow $(COMPARE_TOLERANCE) $(COMPARE_DERATE)
