# Scan flops in place of the plain flops, with SE on scan_en and SI left for the stitch

source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

# First stage of the reset synchronizer
# Its D samples the asynchronous rst_n, so it stays a plain flop and never joins a chain. It is the
# synchronizer flop whose data does not come from another synchronizer flop, looking back through
# buffers and inverters.
proc data_source {iterm} {
  for {set step 0} {$step < 8} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
      return $driver
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return $driver
    }
    set iterm [lindex $inputs 0]
  }
  return NULL
}

set sync_flops {}
foreach inst [$block getInsts] {
  if {[string match "u_reset_sync.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend sync_flops $inst
  }
}
set first_stage {}
foreach inst $sync_flops {
  set source [data_source [$inst findITerm D]]
  if {[lsearch -exact $sync_flops $source] < 0} {
    lappend first_stage [$inst getName]
  }
}
if {[llength $sync_flops] > 0 && [llength $first_stage] != 1} {
  error "scan_swap: expected one synchronizer first stage, found [llength $first_stage]"
}
puts "scan_swap: synchronizer first stage [join $first_stage {, }]"

# Swap by master name
# The scan twin has the same D, CLK and QN pins plus SE and SI, so each flop is rebuilt under its
# own name with its nets moved across.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge size vt]} continue
  set name [$inst getName]
  if {$name in $first_stage} {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${size}_ASAP7_75t_${vt}"]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no scan twin for $master"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Test enable of the clock gates
# Synthesis ties SE low on the gates that it infers for enable registers. Shift must clock every
# chain flop, so each gate's SE goes to scan_en, as in the RTL's own gates.
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]] || $test_enable eq "NULL"} continue
  incr gates
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr rewired
  }
}
if {$gates == 0} {
  error "scan_swap: no clock gate found"
}

global_connect
puts "scan_swap: $swapped flops swapped, $kept kept plain"
puts "scan_swap: $gates clock gates, $rewired of them given scan_en on SE"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
