# Signal pins by edge, in port order; the south edge has none

source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set corner $::env(PIN_CORNER)

# Ports of the design, by name
# Bus bits are ordered by index, so a bus keeps its bit order along the edge.
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set unplaced $name 1
}

proc bit_order {a b} {
  regexp {^(.*?)(?:\\?\[(\d+)\\?\])?$} $a -> base_a index_a
  regexp {^(.*?)(?:\\?\[(\d+)\\?\])?$} $b -> base_b index_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$index_a eq ""} { set index_a -1 }
  if {$index_b eq ""} { set index_b -1 }
  expr {$index_a - $index_b}
}

# Ports for a list of patterns, each port taken once
proc take {patterns} {
  global unplaced
  set taken {}
  foreach pattern $patterns {
    set found {}
    foreach name [dict keys $unplaced] {
      if {[string match $pattern $name]} {
        lappend found $name
      }
    }
    if {[llength $found] == 0} {
      error "pins: no port matches $pattern"
    }
    foreach name [lsort -command bit_order $found] {
      lappend taken $name
      dict unset unplaced $name
    }
  }
  return $taken
}

proc gpu_port {n} {
  list gpu${n}_req_valid gpu${n}_req_ready gpu${n}_req_attr* gpu${n}_req_stream* gpu${n}_req_line* \
    gpu${n}_req_sector* gpu${n}_req_mask* gpu${n}_req_data*
}

proc link_port {n} {
  list link${n}_valid link${n}_opcode* link${n}_tag* link${n}_line* link${n}_sector* link${n}_mask* \
    link${n}_data* link${n}_credit
}

# Even spread along one edge, layers taken in turn
proc spread {names edge from to layers} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      west { set location [list 0 [expr {$die_height - $along}]] }
      east { set location [list $die_width [expr {$die_height - $along}]] }
      north { set location [list $along $die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
  }
  puts [format "pins: %d on the %s edge, %.3f um apart" $count $edge $step]
}

# West edge, north to south
set west [concat [take [gpu_port 0]] [take {fence0_* fence1_*}] [take [gpu_port 1]]]
spread $west west $corner [expr {$die_height - $corner}] $::env(PIN_LAYERS_HORIZONTAL)

# East edge, north to south
set east [concat [take [link_port 0]] [take {host0_* host1_*}] [take [link_port 1]]]
spread $east east $corner [expr {$die_height - $corner}] $::env(PIN_LAYERS_HORIZONTAL)

# North edge, west to east, with clk in the middle slot
# The clock enters at the die centre, so half of the other north pins go on each side of it.
set clock [take clk]
set before [take {scan_in* scan_en rst_n ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata*}]
set after [take {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out*}]
set half [expr {([llength $before] + [llength $after]) / 2}]
set after [concat [lrange $before $half end] $after]
set before [lrange $before 0 [expr {$half - 1}]]
set north [concat $before $clock $after]
set span [expr {$die_width * $::env(PIN_NORTH_SPAN)}]
spread $north north [expr {($die_width - $span) / 2}] [expr {($die_width + $span) / 2}] $::env(PIN_LAYERS_VERTICAL)

if {[dict size $unplaced] > 0} {
  error "pins: no edge for [dict keys $unplaced]"
}

# Pin order for integration
set order [open $::env(STAGE_OUT).pins w]
puts $order "# Pin order of $::env(DESIGN) (edge, port, layer, centre x and y in um), written by flow/pins.tcl"
foreach {edge names} [list west $west east $east north $north] {
  foreach name $names {
    set bterm [$block findBTerm $name]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    puts $order [format "%s %s %s %.3f %.3f" $edge $name [[$box getTechLayer] getName] \
      [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
  }
}
close $order

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
