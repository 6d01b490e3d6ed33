# Programs that run each step, and their options

# Every run uses the same thread count, so that results repeat.
THREADS := 8

# Synthesis
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout, from the floorplan through the reports (OpenROAD commands)
LAYOUT_TOOL := laypnr
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Hold repair in the ECO round mends the ends that miss and pads no others: without the option,
# the port margin's round added 524 hold cells for two failing ends (r11 layout).
HOLD_REPAIR_OPTIONS := -hold_missed_only

# Layout pictures, drawn from DEF by OpenROAD's own viewer
PICTURE_TOOL := openroad
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# Simulation and equivalence
SIM_TOOL := poppy
SIM_RUN = $(SIM_TOOL) sim
EQUIV_TOOL := eqcheck
EQUIV_RUN = $(EQUIV_TOOL) --config

# Log lines that fail a run
# An SDC line that synthesis could not apply, and a layout query that matched nothing.
SYNTH_SDC_FAILED := Warning: \[SDC-002\] [^:]*\.sdc:
LAYOUT_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)
