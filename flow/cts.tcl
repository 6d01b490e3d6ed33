# Clock tree of clk, SRAM clock pins on the register tree, repair at SS and FF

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
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# The platform's default clock RC is far above that of the M5 and M6 wires the tree uses, and
# it overstates insertion delay by about half.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SRAM clock pins off the clock net
# The tree builder would put the macro clock pins on a tree of their own, clocked well ahead
# of the bank registers. They are taken off here and joined to leaves of the register tree below.
# A macro clock behind its own clock gate is moved by the gate's CLK pin. The gate then takes
# the place of the SRAM buffer below, and is sized up to drive the macro pin like that buffer.
set sram_pins {}
set sram_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate_clock [[$driver getInst] findITerm CLK]
      if {[$gate_clock getNet] ne "NULL"} {
        [$driver getInst] swapMaster [[ord::get_db] findMaster $::env(CTS_SRAM_GATE)]
        lappend sram_pins $gate_clock
        $gate_clock disconnect
        incr sram_gates
      }
    } else {
      lappend sram_pins $iterm
      $iterm disconnect
    }
  }
}
puts "cts: [llength $sram_pins] SRAM clock pins taken off the clock net, $sram_gates of them gate inputs"

# Clock tree
# The builder places its root buffer itself. Up to run r20 it stood near the middle of the die,
# so the north clock pin drove a long unbuffered wire to it, which the Liberty views count in the
# pin load, and in run r21 it stood 13 um from the pin. The root is left where the builder puts
# it. Moved beside the pin by hand in run r15, or fed by a buffer there, it made the mean register
# arrival later at every corner, with the lighter pin load counted for the SDC's driving cell. The upper
# levels are the trunk to the west port registers, the bank columns and the east port registers.
# The trunk is not built by hand, because the builder does not balance clock gate branches below
# a hand-built trunk. The skew bound keeps the port registers of both edges close to the mean
# arrival.
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -max_skew $::env(CTS_MAX_SKEW) -no_inverters

# Port buffers
# Sign-off wants a buffer between each switching port and the logic behind it, and synthesis
# leaves a few ports on logic gates. Every port gets a buffer of its own, after the tree so that
# the port registers keep the leaves they were clustered on. Constant ports (scan_en) are left
# out.
buffer_ports -inputs -outputs

# Port nets
# Timing repair at placement can leave a tight input on several buffers of its own (ahb_hready
# in one build), which buffer_ports then takes as buffered, and the next repair pulls logic onto
# the port's net. Such an input gets one buffer in front of them. Each net between a port and its
# one buffer is then marked do-not-touch, so that repair works behind the buffer.
proc is_buffer_master {master} {
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

set port_buffer BUFx3_ASAP7_75t_SL
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} continue
  set loads_buffered 1
  foreach iterm $iterms {
    if {![is_buffer_master [[$iterm getInst] getMaster]]} {
      set loads_buffered 0
    }
  }
  if {!$loads_buffered} continue
  insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_buffer
  puts "cts: [$bterm getName] took one buffer ahead of [llength $iterms]"
}

set kept_port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![is_buffer_master [[[lindex $iterms 0] getInst] getMaster]]} continue
  $net setDoNotTouch 1
  incr kept_port_nets
}
puts "cts: $kept_port_nets port nets kept to their buffers"

# Ungated leaves of the tree
# A leaf is a tree net that reaches flop clock pins from the clock port through buffers alone,
# so a clock gate's branch is never taken. Nets that only feed clock gates arrive early and are
# no leaves.
proc lib_property {master property} {
  global lib_properties
  set key "[$master getName] $property"
  if {![info exists lib_properties($key)]} {
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    set lib_properties($key) [expr {$cell ne "" && [get_property $cell $property]}]
  }
  return $lib_properties($key)
}

set leaves {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [lib_property $master is_clock_gate]} {
      continue
    } elseif {[$master isSequential]} {
      incr registers
    } elseif {[lib_property $master is_buffer]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  set driver [$net getFirstOutput]
  if {$registers > 0 && $driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
puts "cts: [llength $leaves] ungated leaf nets"
if {[llength $leaves] == 0} {
  error "cts: the tree has no ungated leaf for the SRAM clock pins"
}

# SRAM clock pins on buffers of their own
# A macro clock pin loads 25 fF, as much as two leaves of flops, so the pins are not put on a
# leaf net. Each group of pins gets a buffer that is fed from the same net as its nearest
# ungated leaf buffer, so the SRAMs start at about the depth of the bank registers.
set groups {}
foreach iterm $sram_pins {
  set box [$iterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  dict lappend groups [$best getName] $iterm
}

# Each SRAM group gets two buffers: one at the macros drives their pins, and one beside the
# driver of the feed net drives the wire to it. The feed net then takes one small input pin and
# no long wire. With a single buffer at the macros, two of them on the net of a BUFx4 put the AHB
# port registers below it 43 ps after the mean at SS (build of run r06).
set sram_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_BUFFER)]
set sram_front_buffer [[ord::get_db] findMaster $::env(CTS_SRAM_FEED_BUFFER)]
set sram_buffers {}
set index 0
dict for {leaf_name pins} $groups {
  set leaf_driver [[$block findNet $leaf_name] getFirstOutput]
  set feed NULL
  foreach iterm [[$leaf_driver getInst] getITerms] {
    if {[$iterm isInputSignal]} {
      set feed [$iterm getNet]
    }
  }
  set front [odb::dbInst_create $block $sram_front_buffer "clkbuf_sram_feed_$index"]
  set front_net [odb::dbNet_create $block "clknet_sram_feed_$index"]
  $front_net setSigType CLOCK
  [$front findITerm A] connect $feed
  [$front findITerm Y] connect $front_net
  lassign [[$leaf_driver getInst] getLocation] x y
  $front setLocation $x $y
  $front setPlacementStatus PLACED
  set macro_pin [lsearch -exact [lmap iterm $pins {[[$iterm getInst] getMaster] isBlock}] 1]
  if {$macro_pin < 0} {
    foreach iterm $pins {
      $iterm connect $front_net
    }
    set fronts($front) $front
    lappend sram_buffers $front
    puts "cts: clkbuf_sram_feed_$index beside [[$leaf_driver getInst] getName] drives [join [lmap iterm $pins {[$iterm getInst] getName}] {, }]"
    incr index
    continue
  }
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $front_net
  [$buffer findITerm Y] connect $net
  set fronts($buffer) $front
  set sum_x 0
  set sum_y 0
  foreach iterm $pins {
    $iterm connect $net
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  lappend sram_buffers $buffer
  puts "cts: clkbuf_sram_$index beside [[$leaf_driver getInst] getName] drives [join [lmap iterm $pins {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"
  incr index
}
detailed_placement

# Constraints on the built tree
# Port budgets follow the tree's mean arrival, so the SDC is read again once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# SRAM clock arrival
# A leaf's feed net can sit at another depth than the register mean, and the SRAM buffer is
# slower than a leaf buffer under its load. Each SRAM buffer is tried on its feed and on the
# nets up to CTS_SRAM_LEVELS levels above it, and keeps the one whose pins arrive nearest to
# the register mean at SS.
proc clock_arrival_at {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  expr {($early + $late) / 2}
}

proc sram_lateness {buffer corner mean} {
  set net [[$buffer findITerm Y] getNet]
  set worst ""
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend pins $iterm
    } elseif {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
      foreach gated [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[[$gated getInst] getMaster] isBlock]} {
          lappend pins $gated
        }
      }
    }
  }
  foreach iterm $pins {
    set late [expr {[clock_arrival_at [sta::db_to_sta_pin $iterm] $corner] - $mean}]
    if {$worst eq "" || abs($late) > abs($worst)} {
      set worst $late
    }
  }
  if {$worst eq ""} {
    error "cts: [$buffer getName] reaches no macro clock pin"
  }
  return $worst
}

proc feed_of {buffer} {
  global fronts
  [$fronts($buffer) findITerm A] getNet
}

proc feed_buffer {buffer net} {
  global fronts
  set input [$fronts($buffer) findITerm A]
  $input disconnect
  $input connect $net
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x y
    $fronts($buffer) setLocation $x $y
  }
}

foreach buffer $sram_buffers {
  set net [feed_of $buffer]
  set feeds($buffer) [list $net]
  for {set level 1} {$level <= $::env(CTS_SRAM_LEVELS)} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set upper NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upper [$iterm getNet]
      }
    }
    if {$upper eq "NULL"} break
    set net $upper
    lappend feeds($buffer) $net
  }
}

for {set level 0} {$level <= $::env(CTS_SRAM_LEVELS)} {incr level} {
  foreach buffer $sram_buffers {
    feed_buffer $buffer [lindex $feeds($buffer) [expr {min($level, [llength $feeds($buffer)] - 1)}]]
  }
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  foreach buffer $sram_buffers {
    set lateness($buffer,$level) [sram_lateness $buffer slow $mean]
  }
}

foreach buffer $sram_buffers {
  set best 0
  for {set level 1} {$level < [llength $feeds($buffer)]} {incr level} {
    if {abs($lateness($buffer,$level)) < abs($lateness($buffer,$best))} {
      set best $level
    }
  }
  set net [lindex $feeds($buffer) $best]
  feed_buffer $buffer $net
  puts [format "cts: %s fed from %s (leaf feed plus %d), %.1f ps after the mean" [$buffer getName] \
    [$net getName] $best $lateness($buffer,$best)]
}
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc clock_report {label} {
  puts [format "cts: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps at SS, %.1f ps at FF" $label \
    [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow] \
    [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
}
clock_report "after the tree"
report_clock_skew -digits 1 > $::env(STAGE_OUT).skew.rpt
report_clock_skew -hold -digits 1 >> $::env(STAGE_OUT).skew.rpt

# Setup repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Port budgets again
# Setup repair resizes some clock buffers, so the reference pin of the port budgets is chosen
# again from the repaired tree before hold is repaired against it.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# Hold repair at SS and FF
# The fakeram inputs want 50 ps of hold at every corner, and thousands of them miss it by one or
# two buffers at FF. The kit's hold cells, barred elsewhere for their thin pins, give that delay
# in one cell, so they are allowed for hold repair alone to keep the bank strips routable.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use $::env(HOLD_CELLS)

# Design rules, scan enable included
# Case analysis holds scan_en, so its nets go untimed and the repairs leave their slew alone,
# which sign-off checks all the same. The case is lifted for a last design rule repair, which
# also takes in the new hold cells, and then set again to the value it had.
set held [lmap port [get_ports $::env(CASE_PORTS)] {list $port [sta::pin_case_logic_value [sta::get_port_pin $port]]}]
unset_case_analysis [get_ports $::env(CASE_PORTS)]
repair_design
foreach entry $held {
  set_case_analysis [lindex $entry 1] [lindex $entry 0]
}
detailed_placement
estimate_parasitics -placement
clock_report "after repair"

# Clock arrival by corner
# The spread of the register clock arrivals is printed for each corner, with the worst port
# register's distance from the mean, which the port skew limit bounds. Scan and reset inputs
# are left out, as their first registers are no port registers. The arrivals come from the
# procedures of the sign-off clock arrival script that the SDC sources.
set inputs [get_ports -filter "direction == input" {gpu* link* host* ahb_*}]
set port_registers {}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}
set arrivals [::clock_arrival::sinks clk]
set summary [open $::env(STAGE_OUT).clock.rpt w]
puts $summary "# Register clock arrivals by corner (ps) and the root buffer's offset from the clk pin (um),\
  written by flow/cts.tcl"
dict for {corner pins} $arrivals {
  set values [dict values $pins]
  set mean [::clock_arrival::mean $pins]
  set port_deviation 0.0
  set port_count 0
  dict for {pin time} $pins {
    if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
      incr port_count
      set port_deviation [expr {max($port_deviation, abs($time - $mean))}]
    }
  }
  set line [format "%s registers %d min %.1f mean %.1f max %.1f port_registers %d port_deviation %.1f" \
    $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] \
    $port_count $port_deviation]
  puts $summary $line
  puts "cts: $line"
  set sram [lmap buffer $sram_buffers {sram_lateness $buffer $corner $mean}]
  set line [format "%s sram_after_mean min %.1f max %.1f" $corner [tcl::mathfunc::min {*}$sram] [tcl::mathfunc::max {*}$sram]]
  puts $summary $line
  puts "cts: $line"
}

# Root buffer place
set clock_pin [$block findBTerm clk]
set pin_box [$clock_pin getBBox]
foreach iterm [[$clock_pin getNet] getITerms] {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set offset_x [expr {(([$box xMin] + [$box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) / 2.0 / $dbu}]
  set offset_y [expr {(([$box yMin] + [$box yMax]) - ([$pin_box yMin] + [$pin_box yMax])) / 2.0 / $dbu}]
  set line [format "root %s %s offset_x %.1f offset_y %.1f distance %.1f" [$inst getName] \
    [[$inst getMaster] getName] $offset_x $offset_y [expr {abs($offset_x) + abs($offset_y)}]]
  puts $summary $line
  puts "cts: $line"
}
close $summary

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
