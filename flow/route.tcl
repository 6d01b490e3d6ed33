# Global route, repair on the global routes, detailed route

# Slow and fast corners
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set global_out [file join [file dirname $::env(STAGE_OUT)] 11_global_route]

proc markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set count 0
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $stream
  return $count
}

proc timing_line {label} {
  puts [format "route: %s setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at SS, %.1f ps at FF" $label \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
}

# Global route
# Capacity is taken in full, as in the placement report's congestion check. Cuts of 5 to 15%
# left a few overfull edges at the pin edges of the data macros, or over the macros where M6
# alone carries horizontal wires, and the detailed router cleared those with tracks to spare.
# Overflow is read from the congestion report, which lists each overfull gcell edge.
foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layers $adjustment
}
file delete $global_out.congestion.rpt
global_route -congestion_report_file $global_out.congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets on the routed clock
# The reference pin of the port budgets is chosen when the SDC is read, from the parasitics at
# hand, so the SDC is read again whenever the clock wires are known better.
read_sdc $::env(SDC_FILE)
timing_line "global route"
puts "route: [markers $global_out.congestion.rpt] overfull gcell edges at global route"

# Repair on the global routes
# The design rules come last, with the case analysis of scan_en lifted so that its nets are
# repaired too, as in the clock tree stage.
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)
set held [lmap port [get_ports $::env(CASE_PORTS)] {list $port [sta::pin_case_logic_value [sta::get_port_pin $port]]}]
unset_case_analysis [get_ports $::env(CASE_PORTS)]
repair_design
foreach entry $held {
  set_case_analysis [lindex $entry 1] [lindex $entry 0]
}
detailed_placement
file delete $global_out.congestion.rpt
global_route -end_incremental -congestion_report_file $global_out.congestion.rpt
set overflow [markers $global_out.congestion.rpt]
estimate_parasitics -global_routing
timing_line "global route repaired"
puts "route: $overflow overfull gcell edges after repair"
set global_wns [sta::worst_slack -max -scene slow]
report_checks -path_delay max -group_path_count 200 -scene slow -format end -digits 1 > $global_out.setup.rpt
report_checks -path_delay max -group_path_count 5 -scene slow -fields {slew capacitance fanout} \
  -digits 1 > $global_out.paths.rpt

write_db $global_out.odb
write_def $global_out.def

# Detailed route
# It only starts on a global route without overflow and with setup nearly met, since the
# detailed router cannot recover a miss that placement left.
if {$overflow > 0} {
  error "route: $overflow gcell edges overflow after repair, no detailed route"
}
if {$global_wns < $::env(ROUTE_WNS_LIMIT)} {
  error [format "route: setup WNS %.1f ps at global route is below %s ps, no detailed route" \
    $global_wns $::env(ROUTE_WNS_LIMIT)]
}

# A call stops once its count of violations no longer falls, and the next call goes on from
# its wires. Calls are repeated while each one still lowers the count, and the time limit ends
# a call that does not converge.
set violations -1
for {set call 1} {$call <= $::env(ROUTE_CALLS)} {incr call} {
  detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1
  set left [markers $::env(STAGE_OUT).drc.rpt]
  puts "route: $left violations after detailed route call $call"
  if {$left == 0 || ($violations >= 0 && $left >= $violations)} {
    set violations $left
    break
  }
  set violations $left
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

# Routed timing
# The SDC is read again on the extracted clock, and the design extracted once more after it, so
# that the port loads are timed with the extracted wires.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
timing_line "detailed route"
report_checks -path_delay max -group_path_count 200 -scene slow -format end -digits 1 > $::env(STAGE_OUT).setup.rpt
report_checks -path_delay min -group_path_count 200 -scene fast -format end -digits 1 > $::env(STAGE_OUT).hold.rpt
report_checks -path_delay max -group_path_count 5 -scene slow -fields {slew capacitance fanout} \
  -digits 1 > $::env(STAGE_OUT).paths.rpt

# Figures
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set figures [open $::env(STAGE_OUT).figures w]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max -scene slow]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max -scene slow]]
puts $figures [format "hold_wns_ss_ps %.1f" [sta::worst_slack -min -scene slow]]
puts $figures [format "hold_wns_ff_ps %.1f" [sta::worst_slack -min -scene fast]]
puts $figures "global_route_overflow $overflow"
puts $figures "router_violations $violations"
# Slew and capacitance are counted with scan_en free, as sign-off sees its nets.
unset_case_analysis [get_ports $::env(CASE_PORTS)]
puts $figures "slew_misses [sta::max_slew_violation_count]"
puts $figures "capacitance_misses [sta::max_capacitance_violation_count]"
puts $figures [format "cell_area_um2 %.1f" $cell_area]
close $figures
