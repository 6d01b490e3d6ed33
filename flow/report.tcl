# Placed design at SS: outline, macros, supplies, constraints, timing and congestion

source [file join [file dirname [info script]] load.tcl]
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out $::env(REPORT_DIR)
file mkdir $out
set faults {}
set summary [open $out/summary.txt w]

proc figure {name value} {
  global summary
  puts $summary "$name $value"
  puts "report: $name $value"
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# Outline and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
figure die_um [format "%.3f x %.3f" [um [$die dx]] [um [$die dy]]]
figure core_um [format "%.3f x %.3f" [um [$core dx]] [um [$core dy]]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
figure cells $cells
figure cell_area_um2 [format "%.1f" $cell_area]
figure tap_area_um2 [format "%.1f" $tap_area]
figure macro_area_um2 [format "%.1f" $macro_area]
figure utilization_pct [format "%.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
figure slvt_pct [format "%.1f" [expr {100.0 * $slvt / $cells}]]
if {$slvt > $::env(SLVT_MAX) * $cells} {
  lappend faults "SLVT cells are over [expr {100 * $::env(SLVT_MAX)}]% of the cells"
}

# Macro legality
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
figure macros [llength $macros]
if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
  lappend faults "placement is not legal: $message"
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "report: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
      }
    }
  }
}
figure unconnected_supply_pins $unconnected
if {$unconnected > 0} {
  lappend faults "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "grid of $net: $message"
  }
}

# Constraints
if {![check_setup -verbose]} {
  lappend faults "the constraints leave ports, pins or clocks untimed"
}

# Timing
estimate_parasitics -placement
figure setup_wns_ps [format "%.1f" [sta::worst_slack -max]]
figure setup_tns_ps [format "%.1f" [sta::total_negative_slack -max]]
set paths [open $out/paths.txt w]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -sort_by_slack] {
  puts $paths [format "%8.1f  %s  ->  %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > $out/worst_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/endpoints.rpt

# Congestion
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt

close $summary
if {[llength $faults] > 0} {
  foreach fault $faults {
    puts "report: FAIL $fault"
  }
  error "report: [llength $faults] faults"
}
