# Die, core rows and tracks of termite_woc, sized from the synthesized netlist

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core outline
# The core holds cells and macros at the starting utilization, with the long side west to east.
set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]

set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites $die_width $die_height]
puts [format "floorplan: utilization %.1f%%, aspect %.2f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
