# Port timing of the routed block at one corner, in the terms of its Liberty model

set design $::env(DESIGN)
set out $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
switch $corner {
  slow { set libraries $::env(LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "port_timing: no libraries for corner $corner" }
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(STAGE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

# Model constraints without port budgets
set sdc [open $out/$design.model.sdc]
set lines [split [read $sdc] "\n"]
close $sdc
set plain $out/port_timing_$corner.sdc
set file [open $plain w]
foreach line $lines {
  if {![regexp {^\s*set_(input|output)_delay\s} $line]} {
    puts $file $line
  }
}
close $file
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $plain

# Ideal edge at the clk pin
# The model's arcs leave uncertainty to the top, so it is taken out here too, and every compared
# port gets a zero delay against that edge.
set clock [get_clocks clk]
set period [get_property $clock period]
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set load $::env(COMPARE_LOAD)
foreach name $::env(COMPARE_INPUTS) {
  set_input_delay 0 -clock clk [get_ports $name]
}
foreach name $::env(COMPARE_OUTPUTS) {
  set_output_delay 0 -clock clk [get_ports $name]
  set_load $load [get_ports $name]
}

# Parasitics after the loads, which are otherwise timed without them
read_spef $out/${design}_$corner.spef

# Whether a path passes an SRAM
proc through_macro {path} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property [$pin instance] is_macro]} {
      return 1
    }
  }
  return 0
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] != 1} {
    error "port_timing: no path for $args"
  }
  lindex $paths 0
}

set table [open $out/port_timing_$corner.tsv w]
puts $table "port\tarc\tedge\tps\tload_ff\tsram"

# Setup and hold of each input
foreach name $::env(COMPARE_INPUTS) {
  set port [get_ports $name]
  foreach edge {rise fall} {
    set setup [worst -${edge}_from $port -path_delay max]
    set hold [worst -${edge}_from $port -path_delay min]
    puts $table [format "%s\tsetup\t%s\t%.3f\t\t%d" $name $edge \
      [expr {$period - [get_property $setup slack]}] [through_macro $setup]]
    puts $table [format "%s\thold\t%s\t%.3f\t\t%d" $name $edge \
      [expr {-[get_property $hold slack]}] [through_macro $hold]]
  }
}

# Clock to output, late and early
foreach name $::env(COMPARE_OUTPUTS) {
  set port [get_ports $name]
  foreach edge {rise fall} {
    set late [worst -${edge}_to $port -path_delay max]
    set early [worst -${edge}_to $port -path_delay min]
    puts $table [format "%s\tlate\t%s\t%.3f\t%g\t%d" $name $edge [get_property $late arrival] $load \
      [through_macro $late]]
    puts $table [format "%s\tearly\t%s\t%.3f\t%g\t%d" $name $edge [get_property $early arrival] $load \
      [through_macro $early]]
  }
}
close $table
puts "port_timing: wrote $out/port_timing_$corner.tsv"
