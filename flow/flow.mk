# Synthesis and layout of termite_woc through global placement

FLOW_DESIGN := termite_woc
BUILD ?= build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
REPORT_DIR := $(LAYOUT_DIR)/reports

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_CELLS := fakeram7_64x256 fakeregfile_64x64 fakeram7_256x32
MACRO_LEF := $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)

# Slow corner views, LVT first because it sets the units, the macros last
ss_libs = $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
LIB_FILES := $(foreach vt,LVT RVT SLVT,$(call ss_libs,$(vt))) \
  $(foreach cell,$(MACRO_CELLS),$(LIB_DIR)/$(cell).lib)

# Design
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := constraints/termite_woc.sdc
NETLIST := $(SYNTH_DIR)/$(FLOW_DESIGN).v

# Synthesis settings
SLVT_MAX := 0.35
# Cells that synthesis may not use
# The thin inverting cells that synthesis takes (INV, NAND2, NAND3, NOR2, NOR3, AOI21, OAI21,
# AOI22, OAI22, AOI211, OAI211, AOI221, OAI221, AOI222 and OAI222 in xp sizes) routed with no
# violation in run r10, so they are allowed. Left out, each for its reason:
#   SDF*                   scan flops, swapped in after the floorplan
#   DFFHQx4* DFFLQx4*      no scan twin
#   HB*                    hold cells, kept for hold repair in layout
#   A2O1A1* O2A1O1*        three-level gates with three series devices, slowest at xp drive
#   AOI3* OAI3*            three-input legs, as above
#   *xp2_* *xp25_*         NAND5, NOR5 and the weakest NAND4 and NOR4
#   HA* MAJI* XOR2xp* XNOR2xp*  not inverting gates; their x1 and x2 sizes stay in use
#   *x1p*                  NAND2x1p5 and NOR2x1p5, not tried in run r10
SYNTH_DONT_USE := *x1p*_ASAP7* A2O1A1* O2A1O1* *xp2_* *xp25_* AOI3* OAI3* HA* MAJI* XOR2xp* \
  XNOR2xp* HB* SDF* DFFHQx4* DFFLQx4*
# Clock gates inferred for enable registers: the cell, and the fewest register bits that share one
# enable (0: only the RTL's gates). Synthesis may split a set over gates of four or five bits. At 8
# the netlist is smallest (run r10: 132,229 cells against 133,474 at 4 and 137,201 at 16).
SYNTH_GATE_CELL := ICGx1_ASAP7_75t_R
SYNTH_GATE_MIN_BITS := 8
# 1 lets synthesis put its gates behind the RTL's own gates
SYNTH_GATE_NESTED := 1

# Settings of every layout stage
# Signals route on M2 to M7 (M1 holds the rails and cell pins), M8 and M9 carry the grid.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICG*
SIGNAL_LAYERS := M2-M7
CLOCK_LAYERS := M4-M7
COMMON_VARS := PLATFORM_DIR TECH_LEF SC_LEF MACRO_LEF LIB_FILES DONT_USE SIGNAL_LAYERS CLOCK_LAYERS THREADS

# Floorplan
# The outline was fixed at RTL freeze (run r03): x0 y0 x1 y1 in um. The core is 738 rows of 5909
# sites, 1.08 um inside the die on every side.
DIE_AREA := 0 0 321.246 201.420
CORE_AREA := 1.08 1.08 320.166 200.340
PLACE_SITE := asap7sc7p5t
FLOORPLAN_VARS := DIE_AREA CORE_AREA PLACE_SITE

# Macros
WEST_ZONE := 20
BANK_PITCH := 58
STRIP_WIDTH := 12
EAST_ZONE := 8
MACRO_HALO := 1.08
MACRO_VARS := WEST_ZONE BANK_PITCH STRIP_WIDTH EAST_ZONE MACRO_HALO

# Pins
PIN_CORNER := 2
PIN_NORTH_SPAN := 0.7
PIN_LAYERS_HORIZONTAL := M4 M6
PIN_LAYERS_VERTICAL := M5 M7
PIN_VARS := PIN_CORNER PIN_NORTH_SPAN PIN_LAYERS_HORIZONTAL PIN_LAYERS_VERTICAL

# Taps
# Narrow row pieces between bank columns are dropped rather than tapped.
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25
ROW_MIN_WIDTH := 5
TAP_VARS := TAP_CELL TAP_DISTANCE ROW_MIN_WIDTH MACRO_HALO

# Power grid
# M6 straps (horizontal) under the M8 straps, M7 straps (vertical) at half the M8 pitch. Widths
# avoid the even multiples of 64 nm that the kit's deck forbids on M6 and M7. The macros carry M5
# straps at a quarter of the core pitch, because a register file's current otherwise enters its M4
# pins through one or two V4 arrays, and its drop was 4% of the supply (run r04).
PDN_M6_WIDTH := 0.288
PDN_M7_WIDTH := 0.288
PDN_M7_SPACING := 2.4
PDN_M7_PITCH := 5.4
PDN_M7_OFFSET := 2.0
PDN_MACRO_M5_PITCH := 1.35
PDN_VARS := MACRO_HALO PDN_MACRO_M5_PITCH PDN_M6_WIDTH PDN_M7_WIDTH PDN_M7_SPACING PDN_M7_PITCH PDN_M7_OFFSET

# Scan
SCAN_CHAINS := 16
SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_R
SCAN_VARS := SCAN_CHAINS SCAN_OUT_BUFFER

# Global placement
PLACE_DENSITY := 0.60
PLACE_PAD := 1
PLACE_VARS := PLACE_DENSITY PLACE_PAD

# Stage hashes
# A stage is redone when the content of its inputs or one of its settings changes. Its .hash file
# holds the sum of both and is rewritten only when the sum moves, so make's date test on the
# stage's outputs follows content. Use: $(call stage_hash,hash file,input files,variables)
FORCE:
define stage_hash
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' $(foreach var,$(3),'$(var)=$($(var))'); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

stage_env = $(foreach var,$(COMMON_VARS) $(1),$(var)='$($(var))') SDC_FILE=$(SDC_FILE) DESIGN=$(FLOW_DESIGN)

# Run a layout stage: $(call layout_stage,script,input stage,output stage,variables)
define layout_stage
	@echo "layout: $(3)"
	@$(call stage_env,$(4)) STAGE_IN=$(LAYOUT_DIR)/$(2).odb STAGE_OUT=$(LAYOUT_DIR)/$(3) \
	  $(LAYOUT_RUN) flow/$(1).tcl > $(LAYOUT_DIR)/$(3).log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/$(3).log; exit 1; }
endef

.PHONY: synth floorplan place report ci-flow floorplan-check floorplan-check-test floorplan-picture

# Synthesis
# The block and the unit runs share these settings.
SYNTH_VARS := LIB_FILES TECH_LEF SC_LEF MACRO_LEF SLVT_MAX THREADS SYNTH_DONT_USE SYNTH_GATE_CELL \
  SYNTH_GATE_MIN_BITS SYNTH_GATE_NESTED
synth_env = SYNTH_LIBS='$(LIB_FILES)' SYNTH_LEFS='$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)' SYNTH_SLVT_MAX=$(SLVT_MAX) \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_GATE_CELL=$(SYNTH_GATE_CELL) SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS) \
  SYNTH_GATE_NESTED=$(SYNTH_GATE_NESTED) SYNTH_THREADS=$(THREADS)

synth: $(NETLIST)

$(eval $(call stage_hash,$(SYNTH_DIR)/synth.hash,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT),$(SYNTH_VARS)))
$(NETLIST): $(SYNTH_DIR)/synth.hash
	@echo "synth: $(FLOW_DESIGN)"
	@SYNTH_TOP=$(FLOW_DESIGN) SYNTH_OUT=$(SYNTH_DIR) SYNTH_SOURCES='$(RTL_FILES)' SYNTH_SDC=$(SDC_FILE) \
	  $(synth_env) $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@if grep -E '$(SYNTH_SDC_FAILED)' $(SYNTH_DIR)/synth.log; then echo "synth: the SDC has lines that failed"; exit 1; fi
	@cat $(SYNTH_DIR)/counts.rpt

# Floorplan: outline, macros, pins, taps, grid
floorplan: $(LAYOUT_DIR)/5_pdn.odb

$(eval $(call stage_hash,$(LAYOUT_DIR)/1_floorplan.hash,$(NETLIST) flow/floorplan.tcl,$(COMMON_VARS) $(FLOORPLAN_VARS)))
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.hash
	@echo "layout: 1_floorplan"
	@$(call stage_env,$(FLOORPLAN_VARS)) NETLIST=$(NETLIST) STAGE_OUT=$(LAYOUT_DIR)/1_floorplan \
	  $(LAYOUT_RUN) flow/floorplan.tcl > $(LAYOUT_DIR)/1_floorplan.log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/1_floorplan.log; exit 1; }

$(eval $(call stage_hash,$(LAYOUT_DIR)/2_macros.hash,$(LAYOUT_DIR)/1_floorplan.odb flow/macros.tcl flow/load.tcl,$(COMMON_VARS) $(MACRO_VARS)))
$(LAYOUT_DIR)/2_macros.odb: $(LAYOUT_DIR)/2_macros.hash
	$(call layout_stage,macros,1_floorplan,2_macros,$(MACRO_VARS))

$(eval $(call stage_hash,$(LAYOUT_DIR)/3_pins.hash,$(LAYOUT_DIR)/2_macros.odb flow/pins.tcl flow/load.tcl,$(COMMON_VARS) $(PIN_VARS)))
$(LAYOUT_DIR)/3_pins.odb: $(LAYOUT_DIR)/3_pins.hash
	$(call layout_stage,pins,2_macros,3_pins,$(PIN_VARS))

$(eval $(call stage_hash,$(LAYOUT_DIR)/4_taps.hash,$(LAYOUT_DIR)/3_pins.odb flow/taps.tcl flow/load.tcl,$(COMMON_VARS) $(TAP_VARS)))
$(LAYOUT_DIR)/4_taps.odb: $(LAYOUT_DIR)/4_taps.hash
	$(call layout_stage,taps,3_pins,4_taps,$(TAP_VARS))

$(eval $(call stage_hash,$(LAYOUT_DIR)/5_pdn.hash,$(LAYOUT_DIR)/4_taps.odb flow/pdn.tcl flow/load.tcl,$(COMMON_VARS) $(PDN_VARS)))
$(LAYOUT_DIR)/5_pdn.odb: $(LAYOUT_DIR)/5_pdn.hash
	$(call layout_stage,pdn,4_taps,5_pdn,$(PDN_VARS))

# Placement: scan swap, first placement, scan stitch, timing-driven placement
place: $(LAYOUT_DIR)/9_place.odb

$(eval $(call stage_hash,$(LAYOUT_DIR)/6_scan_swap.hash,$(LAYOUT_DIR)/5_pdn.odb flow/scan_swap.tcl flow/load.tcl,$(COMMON_VARS)))
$(LAYOUT_DIR)/6_scan_swap.odb: $(LAYOUT_DIR)/6_scan_swap.hash
	$(call layout_stage,scan_swap,5_pdn,6_scan_swap,)

$(eval $(call stage_hash,$(LAYOUT_DIR)/7_place_first.hash,$(LAYOUT_DIR)/6_scan_swap.odb $(SDC_FILE) flow/place_first.tcl flow/load.tcl,$(COMMON_VARS) $(PLACE_VARS)))
$(LAYOUT_DIR)/7_place_first.odb: $(LAYOUT_DIR)/7_place_first.hash
	$(call layout_stage,place_first,6_scan_swap,7_place_first,$(PLACE_VARS))

$(eval $(call stage_hash,$(LAYOUT_DIR)/8_scan_stitch.hash,$(LAYOUT_DIR)/7_place_first.odb flow/scan_stitch.tcl flow/load.tcl,$(COMMON_VARS) $(SCAN_VARS)))
$(LAYOUT_DIR)/8_scan_stitch.odb: $(LAYOUT_DIR)/8_scan_stitch.hash
	$(call layout_stage,scan_stitch,7_place_first,8_scan_stitch,$(SCAN_VARS))

$(eval $(call stage_hash,$(LAYOUT_DIR)/9_place.hash,$(LAYOUT_DIR)/8_scan_stitch.odb $(SDC_FILE) flow/place.tcl flow/load.tcl,$(COMMON_VARS) $(PLACE_VARS)))
$(LAYOUT_DIR)/9_place.odb: $(LAYOUT_DIR)/9_place.hash
	$(call layout_stage,place,8_scan_stitch,9_place,$(PLACE_VARS))

# Reports of the placed design
# A query in the SDC that matched nothing fails the report, as do the report's own checks.
report: $(REPORT_DIR)/summary.txt $(REPORT_DIR)/placed.png

$(eval $(call stage_hash,$(REPORT_DIR)/report.hash,$(LAYOUT_DIR)/9_place.odb $(SDC_FILE) flow/report.tcl flow/load.tcl,$(COMMON_VARS) SLVT_MAX))
$(REPORT_DIR)/summary.txt: $(REPORT_DIR)/report.hash
	@echo "layout: report"
	@$(call stage_env,SLVT_MAX) STAGE_IN=$(LAYOUT_DIR)/9_place.odb REPORT_DIR=$(REPORT_DIR) \
	  $(LAYOUT_RUN) flow/report.tcl > $(REPORT_DIR)/report.log 2>&1 \
	  || { rm -f $@; tail -30 $(REPORT_DIR)/report.log; exit 1; }
	@if grep -E '$(LAYOUT_UNMATCHED)' $(REPORT_DIR)/report.log; then \
	  echo "report: the SDC names objects that do not exist"; rm -f $@; exit 1; fi
	@cat $@

$(eval $(call stage_hash,$(REPORT_DIR)/picture.hash,$(LAYOUT_DIR)/9_place.odb flow/picture.tcl,TECH_LEF SC_LEF MACRO_LEF))
$(REPORT_DIR)/placed.png: $(REPORT_DIR)/picture.hash
	@echo "layout: picture"
	@TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' MACRO_LEF='$(MACRO_LEF)' PICTURE_DEF=$(LAYOUT_DIR)/9_place.def \
	  PICTURE_FILE=$@ PICTURE_WIDTH=1600 $(PICTURE_RUN) flow/picture.tcl > $(REPORT_DIR)/picture.log 2>&1 \
	  || { tail -30 $(REPORT_DIR)/picture.log; exit 1; }
	@test -s $@ || { echo "picture: no image written"; exit 1; }

# Picture of the floorplan: macros, pins and the power grid
floorplan-picture: $(REPORT_DIR)/floorplan.png

$(REPORT_DIR)/floorplan.png: $(LAYOUT_DIR)/5_pdn.odb flow/picture.tcl
	@echo "layout: floorplan picture"
	@mkdir -p $(@D)
	@TECH_LEF=$(TECH_LEF) SC_LEF='$(SC_LEF)' MACRO_LEF='$(MACRO_LEF)' PICTURE_DEF=$(LAYOUT_DIR)/5_pdn.def \
	  PICTURE_FILE=$@ PICTURE_WIDTH=800 PICTURE_SUPPLY=1 $(PICTURE_RUN) flow/picture.tcl > $(REPORT_DIR)/floorplan_picture.log 2>&1 \
	  || { tail -30 $(REPORT_DIR)/floorplan_picture.log; exit 1; }
	@test -s $@ || { echo "picture: no image written"; exit 1; }

# Floorplan and scan targets of the placed design
FLOORPLAN_CHECK_ARGS = --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --limits $(LIMITS_FILE) \
  --setting DIE_AREA='$(DIE_AREA)' --setting CORE_AREA='$(CORE_AREA)' --setting SIGNAL_LAYERS=$(SIGNAL_LAYERS) \
  --setting CLOCK_LAYERS=$(CLOCK_LAYERS) --setting SCAN_CHAINS=$(SCAN_CHAINS) \
  --setting MACRO_HALO=$(MACRO_HALO) --setting STRIP_WIDTH=$(STRIP_WIDTH) --setting BANK_PITCH=$(BANK_PITCH)

floorplan-check: $(LAYOUT_DIR)/9_place.odb
	@python3 checks/floorplan_check.py \
	  --floorplan $(LAYOUT_DIR)/1_floorplan.def --placed $(LAYOUT_DIR)/9_place.def $(FLOORPLAN_CHECK_ARGS)

# The floorplan check must fail on a macro turned by 90 degrees, and on a die of another size
floorplan-check-test: $(LAYOUT_DIR)/9_place.odb
	@sh tests/floorplan_check_rotated.sh $(LAYOUT_DIR) $(FLOORPLAN_CHECK_ARGS)
	@sh tests/floorplan_check_wrong_die.sh $(LAYOUT_DIR) $(FLOORPLAN_CHECK_ARGS)

# Landing check: through global placement, with the reports, the floorplan check and the pin order
ci-flow: report floorplan-check floorplan-check-test pin-order pin-order-test

# Clock tree to GDS and hand-off views, and the equivalence check of the placed netlist
include flow/backend.mk
include tools/equiv.mk
