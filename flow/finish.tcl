# Filler cells, final database, DEF and netlist

source [file join [file dirname [info script]] load.tcl]

# Fillers
# Every gap in the rows is filled for the well and implant rules: decap cells first, widest first,
# and plain fillers in the gaps that are narrower than the smallest decap. The decaps add on-die
# decoupling, and take a third as many instances as plain fillers alone (232,291 against 803,270
# on the layout of r07), which keeps the database small. Their M1 shapes stand 0.04 um inside the
# cell; the router's check below reads them against the routed wires.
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
