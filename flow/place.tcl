# Timing-driven global placement from the stitched first placement, timing repair and legalization

source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC_FILE)

global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# Repair on the placed netlist
# Synthesis leaves the sizing of long and wide nets to layout, so the cells are sized and buffered
# here from placement parasitics, before the clock tree.
estimate_parasitics -placement
puts [format "place: setup WNS %.1f ps after global placement" [sta::worst_slack -max]]
report_checks -path_delay max -group_path_count 10 -format end -digits 1 > $::env(STAGE_OUT).global.rpt
repair_design
repair_timing -setup
estimate_parasitics -placement
puts [format "place: setup WNS %.1f ps after repair" [sta::worst_slack -max]]

# Legalization
# Global placement leaves some cells over the macros; they are moved onto rows outside the halos.
detailed_placement
estimate_parasitics -placement
puts [format "place: setup WNS %.1f ps after legalization" [sta::worst_slack -max]]

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
