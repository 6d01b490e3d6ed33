# Bank, metadata and epoch ring macros, found by instance name

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]

# Macros by role
# Names may carry escaped brackets, so the patterns allow a backslash before each one.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_(data|meta)\.u_macro$} $name -> bank kind]} {
    set macro($kind,$bank) $inst
  } elseif {[regexp {u_order\.u_ring_(even|odd)\.u_macro$} $name -> parity]} {
    set macro(ring,$parity) $inst
  } else {
    error "macros: $name has no place in the floorplan"
  }
}
foreach key {ring,even ring,odd} {
  if {![info exists macro($key)]} {
    error "macros: no instance for $key"
  }
}
for {set bank 0} {$bank < 8} {incr bank} {
  foreach kind {data meta} {
    if {![info exists macro($kind,$bank)]} {
      error "macros: no $kind macro for bank $bank"
    }
  }
}

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value origin step} {
  expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}

proc put {inst x y orient} {
  global core_lx core_ly site_width row_height
  set x [snap $x $core_lx $site_width]
  set y [snap $y $core_ly $row_height]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts [format "macros: %-36s %-6s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Bank columns
# Each column is meta macro, logic strip, data macro from west to east, with the pins of both
# macros on the strip. Bank 2k is the north bank and 2k+1 the south bank of column k; south
# banks are flipped about the x axis.
set west_zone $::env(WEST_ZONE)
set pitch $::env(BANK_PITCH)
set strip $::env(STRIP_WIDTH)
lassign [size_of $macro(meta,0)] meta_w meta_h
lassign [size_of $macro(data,0)] data_w data_h
for {set column 0} {$column < 4} {incr column} {
  set meta_x [expr {$west_zone + $column * $pitch}]
  set data_x [expr {$meta_x + $meta_w + $strip}]
  set north [expr {2 * $column}]
  set south [expr {2 * $column + 1}]
  put $macro(meta,$north) $meta_x [expr {$core_uy - $meta_h}] MY
  put $macro(data,$north) $data_x [expr {$core_uy - $data_h}] R0
  put $macro(meta,$south) $meta_x $core_ly R180
  put $macro(data,$south) $data_x $core_ly MX
}

# Epoch ring macros
# They close the north and south rows at the east end, one column gap past the last bank, with
# their pins facing west towards the ordering engine.
set bank_gap [expr {$pitch - $meta_w - $strip - $data_w}]
set ring_x [expr {$data_x + $data_w + $bank_gap}]
lassign [size_of $macro(ring,even)] ring_w ring_h
if {$ring_x + $ring_w > $core_ux - $::env(EAST_ZONE)} {
  error [format "macros: ring macros end at %.2f, inside the east zone" [expr {$ring_x + $ring_w}]]
}
put $macro(ring,even) $ring_x [expr {$core_uy - $ring_h}] R0
put $macro(ring,odd) $ring_x $core_ly MX

# Keep-out around every macro
# Rows are cut by this margin in the tap stage, which keeps cells off the macro pin edges.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach key [array names macro] {
  odb::dbBox_create $macro($key) $halo $halo $halo $halo
}

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
