# Filler cells, final database, DEF and netlist

source [file join [file dirname [info script]] load.tcl]

# Fillers
# Every gap in the rows is filled for the well and implant rules. Only plain fillers are used,
# because decap cells carry M1 shapes that can break spacing to routed wires.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose -report_file_name $::env(STAGE_OUT).placement.rpt

# Router check of the filled design
detailed_route -check_only -output_drc $::env(STAGE_OUT).drc.rpt
set violations 0
if {[file exists $::env(STAGE_OUT).drc.rpt]} {
  set report [open $::env(STAGE_OUT).drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $report
}
puts "finish: $violations router violations after the fillers"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

# Netlist without the physical cells
write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $::env(STAGE_OUT).v
