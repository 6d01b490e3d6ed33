# Die, core rows and tracks of termite_woc at the fixed outline

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# Outline
initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Cell and macro area against the core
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

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set rows [llength [$block getRows]]
set sites [[lindex [$block getRows] 0] getSiteCount]
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
  $core_width $core_height $rows $sites [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts [format "floorplan: utilization %.1f%%, aspect %.2f" \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
