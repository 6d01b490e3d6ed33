# Scan chains stitched by location, from scan_in[k] to scan_out[k]

source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Scan flops and their centres
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chains} {
  error "scan_stitch: $total scan flops for $chains chains"
}

# Chain order
# The flops are cut into vertical stripes of equal count, west to east, one stripe a chain. A
# chain runs south through the west half of its stripe and back north through the east half, so
# both of its ends lie near the north edge where the scan pins are.
set by_x [lsort -integer -index 1 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set stripe [lrange $by_x $first $last]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $stripe $half end]]
  lappend order [lmap flop [concat $down $up] { lindex $flop 0 }]
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# Stitch
# scan_out[k] is tied low in the netlist; its tie cell is removed and a buffer from the last flop
# drives the port instead.
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set report [open $::env(STAGE_OUT).chains w]
puts $report "# Scan chains of $::env(DESIGN), from scan_in\[k\] to scan_out\[k\], written by flow/scan_stitch.tcl"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is already stitched"
    }
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  set out_net [port_net "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach pin [$tie getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set box [[lindex $members end] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED

  puts $report [format "chain %d length %d first %s last %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
close $report
global_connect
puts "scan_stitch: $total flops in $chains chains"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
