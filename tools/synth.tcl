# Synthesis of termite_woc at the SS corner (gatesyn Tcl)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set slvt_limit $::env(SYNTH_SLVT_MAX)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The LVT SS view comes first because it sets the units (ps, fF); the macro views follow the cells.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)

# Cells kept out of the netlist
# DFFHQx4 and DFFLQx4 have no scan twin, the scan flops are swapped in after the floorplan, and the
# thin xp and x1p cells crowd the M1 pins. Clock gates come only from the RTL's wrapper.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}

# Design
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_SOURCES)
set_reset_inputs rst_n

# Register policy
# Constant and equal registers stay, so that register names match the RTL for the register check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Instantiated clock gates
# A gate whose enable is tied or always true would be removed, so every ICG instance is held.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates] == 0} {
  error "synth: no ICG instance found in the RTL"
}
set_dont_touch $gates

synthesize -stages $out/stages

# Netlist and reference
write_netlist $out/$top.v
write_reference -findings $out/ref.findings $out/ref.v
write_register_record $out/registers.tsv

# Reports
report_results > $out/results.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage -flat > $out/cells.rpt
report_memories > $out/memories.rpt

# Cell counts and threshold mix
# SLVT is taken only where a path needs it, because the leakier twin of a cell is priced as larger.
# Its share is held here and again on the placed design.
set all 0
set buffers 0
set ties 0
set macros 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr all
  if {[get_property $cell is_macro]} {
    incr macros
  } elseif {[string match TIE* $master]} {
    incr ties
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  }
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set logic [expr {$all - $buffers - $ties}]
set kept_gates [llength [get_cells -filter "ref_name =~ ICG*" *]]
if {$kept_gates != [llength $gates]} {
  error "synth: [llength $gates] clock gates in the RTL, $kept_gates in the netlist"
}
set share [expr {100.0 * $slvt / ($all - $macros)}]
set counts [open $out/counts.rpt w]
puts $counts "synth_cells $all"
puts $counts "logic_cells $logic"
puts $counts "buffers $buffers"
puts $counts "ties $ties"
puts $counts "macros $macros"
puts $counts "clock_gates $kept_gates"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_pct %.1f" $share]
close $counts
puts [format "synth: %d cells, %d logic cells, SLVT %.1f%%" $all $logic $share]

if {$share > 100.0 * $slvt_limit} {
  puts [format "synth: SLVT share %.1f%% is over %.0f%%" $share [expr {100.0 * $slvt_limit}]]
  exit 1
}
