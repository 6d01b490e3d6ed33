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

# Cells kept out of the netlist: the list and its reasons are the flow's settings
set_dont_use $::env(SYNTH_DONT_USE)

# Design
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_SOURCES)
# The block's reset input is rst_n; a unit run names its own.
if {[info exists ::env(SYNTH_RESET)]} {
  set_reset_inputs $::env(SYNTH_RESET)
} else {
  set_reset_inputs rst_n
}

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

# Inferred clock gates
# Enables shared by at least SYNTH_GATE_MIN_BITS register bits get a gate of the named cell; 0 turns
# inference off and leaves the RTL's gates alone.
if {$::env(SYNTH_GATE_MIN_BITS) > 0} {
  set nesting [expr {$::env(SYNTH_GATE_NESTED) ? {} : {-not_behind_gates}}]
  set_clock_gating -cells $::env(SYNTH_GATE_CELL) -min_bits $::env(SYNTH_GATE_MIN_BITS) {*}$nesting
}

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
# The RTL's gates are the u_cell of each clock gate wrapper; the rest are inferred.
set kept_gates 0
set inferred_gates 0
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  if {[string match *u_cell [get_property $gate full_name]]} {
    incr kept_gates
  } else {
    incr inferred_gates
  }
}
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
puts $counts "clock_gates [expr {$kept_gates + $inferred_gates}]"
puts $counts "rtl_clock_gates $kept_gates"
puts $counts "inferred_clock_gates $inferred_gates"
set registers 0
foreach cell [all_registers -cells -edge_triggered] {
  if {![get_property $cell is_macro]} {
    incr registers
  }
}
puts $counts "registers $registers"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_pct %.1f" $share]
# Setup WNS twice: with ideal clocks and fan-out wires, and by the layout estimate (its worst path)
puts $counts [format "setup_wns_ps %.1f" [worst_slack -max]]
set estimate [open $out/estimate.rpt]
set estimate_wns {}
foreach line [split [read $estimate] \n] {
  if {[regexp {^Path from .* slack (-?[0-9.]+)$} $line -> slack]} {
    if {$estimate_wns eq {} || $slack < $estimate_wns} {
      set estimate_wns $slack
    }
  }
}
close $estimate
if {$estimate_wns ne {}} {
  puts $counts [format "estimate_wns_ps %.1f" $estimate_wns]
}
close $counts
puts [format "synth: %d cells, %d logic cells, SLVT %.1f%%" $all $logic $share]

if {$share > 100.0 * $slvt_limit} {
  puts [format "synth: SLVT share %.1f%% is over %.0f%%" $share [expr {100.0 * $slvt_limit}]]
  exit 1
}
