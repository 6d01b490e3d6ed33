# Hand-off views of the routed block, one step a session

set design $::env(DESIGN)
set out $::env(VIEW_DIR)
file mkdir $out

# Copy of a LEF without the obstructions on some layers
proc drop_obstructions {from to layers} {
  set in [open $from]
  set lines [split [read $in] "\n"]
  close $in
  set file [open $to w]
  set inside 0
  set skip 0
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
      set inside 0
      set skip 0
    } elseif {$inside && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {$layer in $layers}]
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  puts -nonewline $file [join $kept "\n"]
  close $file
}

# Our own first line in place of the writer's stamp, so that a committed copy names its source
proc restamp {path line} {
  set in [open $path]
  set text [read $in]
  close $in
  set lines [split $text "\n"]
  while {[regexp {generated-by:} [lindex $lines 0]]} {
    set lines [lrange $lines 1 end]
  }
  set file [open $path w]
  puts $file $line
  puts -nonewline $file [join $lines "\n"]
  close $file
}

# Layers of the LEF's obstructions that cover the whole die
proc full_obstructions {path width height} {
  set in [open $path]
  set text [read $in]
  close $in
  set found {}
  set inside 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set inside 1
    } elseif {!$inside} {
      continue
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set inside 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$x0 <= 0 && $y0 <= 0 && $x1 >= $width && $y1 >= $height} {
        lappend found $layer
      }
    }
  }
  return $found
}

# Worst value of each port arc: the slack of an input's setup and hold, and the arrival at an
# output, late and early
proc port_arcs {kinds} {
  set found {}
  foreach kind $kinds {
    set side [dict get {setup max hold min late max early min} $kind]
    foreach port [expr {$kind in {setup hold} ? [all_inputs -no_clocks] : [all_outputs]}] {
      foreach edge {rise fall} {
        if {$kind in {setup hold}} {
          set paths [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1]
          set values [lmap path $paths {get_property $path slack}]
          set pick min
        } else {
          set paths [find_timing_paths -from [all_clocks] -${edge}_to $port -path_delay $side \
            -group_path_count 1]
          set values [lmap path $paths {get_property $path arrival}]
          set pick $side
        }
        if {[llength $values]} {
          dict set found [list [get_name $port] $kind $edge] [tcl::mathfunc::$pick {*}$values]
        }
      }
    }
  }
  return $found
}

# Library arcs that start at an output pin, as {cell from to}
proc output_pin_arcs {} {
  set found {}
  foreach cell [get_lib_cells */*] {
    foreach arcset [get_timing_edges -of_objects $cell] {
      if {[get_property [$arcset from] direction] eq "output"} {
        lappend found [list $cell [get_name [$arcset from]] [get_name [$arcset to]]]
      }
    }
  }
  return $found
}

# Add a number to every value of one timing table
proc shift_numbers {line offset} {
  set result ""
  while {[regexp -indices -- {-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $line match]} {
    lassign $match first last
    append result [string range $line 0 [expr {$first - 1}]] \
      [format %.2f [expr {[string range $line $first $last] + $offset}]]
    set line [string range $line [expr {$last + 1}] end]
  }
  return $result$line
}

# One timing group of a pin with its tables moved by the offsets, keyed {pin arc edge}, and the
# keys of the tables moved
proc shift_group {pin group offsets} {
  set text [join $group "\n"]
  if {![regexp {timing_type\s*:\s*(\w+)} $text -> type]} {
    return [list $group {}]
  }
  switch $type {
    setup_rising { set arc setup }
    hold_rising { set arc hold }
    rising_edge { set arc [expr {[regexp {sdf_cond} $text] ? "early" : "late"}] }
    default { return [list $group {}] }
  }
  set tables {rise_constraint rise fall_constraint fall cell_rise rise cell_fall fall}
  set offset 0
  set result {}
  set moved {}
  foreach line $group {
    if {[regexp {^\s*(\w+)\(} $line -> table] && [dict exists $tables $table]} {
      set key [list $pin $arc [dict get $tables $table]]
      set offset [expr {[dict exists $offsets $key] ? [dict get $offsets $key] : 0}]
      if {$offset != 0} {
        lappend moved $key
      }
    } elseif {$offset != 0 && [regexp {^\s*(values\()?"} $line]} {
      set line [shift_numbers $line $offset]
    } elseif {[regexp {^\s*\}} $line]} {
      set offset 0
    }
    lappend result $line
  }
  return [list $result $moved]
}

# Move the tables of a written Liberty model, and return the keys of the tables moved
proc shift_tables {path offsets} {
  set in [open $path]
  set lines [split [read $in] "\n"]
  close $in
  set kept {}
  set pin ""
  set depth 0
  set moved {}
  foreach line $lines {
    if {!$depth && [regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
      set pin $name
    }
    if {!$depth && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
    } elseif {$depth} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {!$depth} {
        lassign [shift_group $pin $group $offsets] group keys
        lappend kept {*}$group
        lappend moved {*}$keys
      }
    } else {
      lappend kept $line
    }
  }
  set file [open $path w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  return $moved
}

switch $::env(VIEW_STEP) {
  physical {
    source [file join [file dirname [info script]] load.tcl]

    # Abstract
    # The tool blocks every layer in use over the whole die, M9 too, where the obstruction would
    # cover the supply pins that the chip grid lands on. M9 keeps only its pins.
    write_abstract_lef -bloat_occupied_layers $out/$design.occupied.lef
    drop_obstructions $out/$design.occupied.lef $out/$design.lef {M9}
    file delete $out/$design.occupied.lef
    restamp $out/$design.lef "# Generated by flow/views.tcl from the routed $design"
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set blocked [full_obstructions $out/$design.lef [expr {double([$die xMax]) / $dbu}] \
      [expr {double([$die yMax]) / $dbu}]]
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
      if {$layer ni $blocked} {
        error "views: the abstract does not block $layer over the whole block"
      }
    }

    # Netlist without the physical cells
    write_verilog -remove_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL)] $out/$design.v

    # Parasitics
    # The kit has one set of extraction rules, so both corners get the same parasitics.
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    foreach corner {slow fast} {
      write_spef $out/${design}_$corner.spef
    }

    # Constraints without driving cells
    # The input driver of the SDC would be counted into every arc of the model, and the top adds
    # its own driver, so those lines are left out.
    set sdc [open $::env(SDC_FILE)]
    set lines [split [read $sdc] "\n"]
    close $sdc
    set model [open $out/$design.model.sdc w]
    puts $model "# Generated by flow/views.tcl from $::env(SDC_FILE), without its set_driving_cell lines"
    foreach line $lines {
      if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $model $line
      }
    }
    close $model
  }

  sdc {
    # Constraints of one mode as the timer resolves them
    # The parasitics come first because the port budgets pick their reference register by its
    # extracted clock arrival.
    source [file join [file dirname [info script]] load.tcl]
    read_spef $out/${design}_slow.spef
    set ::clock_tree_built 1
    set ::SIGNOFF_MODE $::env(VIEW_MODE)
    read_sdc $::env(SDC_FILE)
    write_sdc $out/${design}_$::env(VIEW_MODE).sdc
  }

  liberty {
    # Timing model of one corner in the functional mode
    # Each corner is written in a session that holds only its own libraries, because with both
    # loaded the fast model takes the slow clock-to-output times.
    set corner $::env(VIEW_CORNER)
    switch $corner {
      slow { set libraries $::env(LIB_FILES) }
      fast { set libraries $::env(FAST_LIB_FILES) }
      default { error "views: no libraries for corner $corner" }
    }
    foreach lib $libraries {
      read_liberty $lib
    }
    read_db $::env(STAGE_IN)
    source $::env(PLATFORM_DIR)/setRC.tcl

    set ::clock_tree_built 1
    set ::SIGNOFF_MODE func
    read_sdc $out/$design.model.sdc
    read_spef $out/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

    # Paths that turn at an output pin
    # The model writer follows only arcs that start at input pins, so it misses a path through an
    # arc such as the full adder's CON to SN, which the block's timer takes. Each port arc is
    # timed with and without those arcs, and the model's table is moved by the difference.
    set output_arcs [output_pin_arcs]
    set full [port_arcs {setup hold}]
    foreach arc $output_arcs {
      lassign $arc cell from to
      set_disable_timing -from $from -to $to $cell
    }
    set cut [port_arcs {setup hold}]

    # The model's clock to output carries no derate, so those arcs are timed without one.
    foreach side {-early -late} {
      set_timing_derate $side 1.0 -cell_delay
      set_timing_derate $side 1.0 -net_delay
      set_timing_derate $side 1.0 -cell_delay [get_lib_cells */*]
    }
    set cut [dict merge $cut [port_arcs {late early}]]
    foreach arc $output_arcs {
      lassign $arc cell from to
      unset_disable_timing -from $from -to $to $cell
    }
    set full [dict merge $full [port_arcs {late early}]]

    # Slack lost on setup and hold, and delay gained, late later and early earlier
    set offsets {}
    dict for {key value} $full {
      if {![dict exists $cut $key]} {
        continue
      }
      set arc [lindex $key 1]
      set offset [expr {$arc in {setup hold} ? [dict get $cut $key] - $value : $value - [dict get $cut $key]}]
      if {($arc eq "early" && $offset < -0.005) || ($arc ne "early" && $offset > 0.005)} {
        dict set offsets $key $offset
        puts [format "views: %s %s %s moved by %.2f ps for a path through an output pin arc" {*}$key $offset]
      }
    }
    set moved [shift_tables $out/${design}_$corner.lib $offsets]
    if {[llength $moved] != [dict size $offsets]} {
      error "views: [dict size $offsets] arcs to move, but [llength $moved] tables found for them"
    }
    puts "views: moved [dict size $offsets] of [dict size $full] arcs at the $corner corner"
    restamp $out/${design}_$corner.lib "/* Generated by flow/views.tcl from the routed $design, $corner corner */"
  }

  default {
    error "views: unknown step $::env(VIEW_STEP)"
  }
}
