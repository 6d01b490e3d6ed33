# ECO round on the routed design for the last setup, hold, slew and capacitance misses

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
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Parasitics
# Sign-off's own SPEF of the last routed design is read where it is given, one file a corner,
# since its slacks are the ones to close. Without it the design is extracted here.
set use_spef [expr {$::env(ECO_SPEF_SLOW) ne "" && $::env(ECO_SPEF_FAST) ne ""}]
proc annotate {} {
  global rules use_spef
  if {$use_spef} {
    read_spef -corner slow $::env(ECO_SPEF_SLOW)
    read_spef -corner fast $::env(ECO_SPEF_FAST)
  } else {
    extract_parasitics -for_timing -ext_model_file $rules
  }
}

# Case analysis of scan_en
# Its nets are not timed under it, so it is lifted where slew and capacitance are counted or
# repaired, and then set again to the value it had.
proc lift_case {} {
  global held
  set held [lmap port [get_ports $::env(CASE_PORTS)] {list $port [sta::pin_case_logic_value [sta::get_port_pin $port]]}]
  unset_case_analysis [get_ports $::env(CASE_PORTS)]
}

proc restore_case {} {
  global held
  foreach entry $held {
    set_case_analysis [lindex $entry 1] [lindex $entry 0]
  }
}

# Misses
proc misses {label report} {
  set setup [sta::worst_slack -max -scene slow]
  set hold [expr {min([sta::worst_slack -min -scene slow], [sta::worst_slack -min -scene fast])}]
  set tns [sta::total_negative_slack -max -scene slow]
  lift_case
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  report_check_types -max_slew -max_capacitance -violators -digits 1 > $report
  restore_case
  puts [format "eco: %s setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps, %d slew and %d capacitance misses" \
    $label $setup $tns $hold $slew $capacitance]
  expr {$setup < 0 || $hold < 0 || $slew > 0 || $capacitance > 0}
}

# Port hold margin
# Detailed routing takes a few ps off the hold that the earlier stages repaired, and the input
# ports are the paths that an integrator's clock moves first (run r11: +2.9 ps at FF on
# gpu0_req_data[0]). Their earliest arrival is moved ECO_PORT_HOLD_MARGIN earlier for this round
# only, so hold repair lifts them to that margin and leaves the rest of the design alone.
proc port_hold_margin {} {
  set outside [at_mean_arrival clk]
  set inputs [get_ports -filter "direction == input" {gpu* link* host* ahb_* scan_in*}]
  set_input_delay {*}$outside -min [expr {-$::env(ECO_PORT_HOLD_MARGIN)}] $inputs
}

# The reference pin of the port budgets is chosen when the SDC is read, so it is read again
# on the annotated design, and the parasitics after it, because loads set after them are timed
# wrongly until they are read again.
annotate
read_sdc $::env(SDC_FILE)
port_hold_margin
annotate
if {![misses "before" $::env(STAGE_OUT).limits_before.rpt]} {
  puts "eco: nothing to repair"
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
  exit
}

# Repair
# Only the ends that miss are repaired, without the margins of the earlier stages, and the
# design rules come last so that new hold cells are held to them too. Cells that keep their
# name and size are locked while the new and resized ones are legalized, so that the routed
# neighbourhood stays as it is and only the touched nets are routed again.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold {*}$::env(HOLD_REPAIR_OPTIONS)
set_dont_use $::env(HOLD_CELLS)
lift_case
repair_design
restore_case

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Incremental detailed route
detailed_route -output_drc $::env(STAGE_OUT).drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def

# Sign-off's SPEF no longer fits the changed wires, so the result is extracted here.
set use_spef 0
annotate
read_sdc $::env(SDC_FILE)
annotate
misses "after" $::env(STAGE_OUT).limits_after.rpt
