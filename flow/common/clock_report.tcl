# Lane clock pins and register file leads of one stage database, at one corner

source [file join [file dirname [info script]] clock_procs.tcl]
foreach lib $::env(CLOCK_REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_REPORT_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source $::env(CLOCK_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# The extracted parasitics of a routed layout (CLOCK_REPORT_SPEF), else the
# global routes where the stage has them, else the placement, with the clock
# wires on M5 as the tree's hooks take them. CLOCK_REPORT_EXPORT also gets the
# netlist and the estimate as SPEF, for timing the hierarchy flat.
set routed 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set routed 1
    break
  }
}
if {!$routed} {
  set_wire_rc -clock -layer M5
}
set spef_option {}
if {[info exists ::env(CLOCK_REPORT_EXPORT)] && $::env(CLOCK_REPORT_EXPORT) ne ""} {
  file mkdir $::env(CLOCK_REPORT_EXPORT)
  set spef_option [list -spef_file $::env(CLOCK_REPORT_EXPORT)/[current_design].spef]
}
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}] {*}$spef_option
}
if {$spef_option ne ""} {
  write_verilog $::env(CLOCK_REPORT_EXPORT)/[current_design].v
}

set out $::env(CLOCK_REPORT_OUT)
file mkdir $out

proc name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc microns {value} {
  return [format %.2f [expr {$value / $::dbu}]]
}

proc number {value} {
  if {$value eq "" || [string match *INF* $value] || abs($value) > 1e20} {
    return nan
  }
  return [format %.2f $value]
}

proc pin_of {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

# wire of a net in um: the global route where there is one, else the box of its pins
proc net_length {net} {
  if {$::routed} {
    set file [file join $::out wire.tmp]
    report_wire_length -net [list [name $net]] -global_route -file $file
    set handle [open $file]
    set length nan
    while {[gets $handle line] >= 0} {
      if {[regexp {^\S+:\s+\S+\s+([0-9.]+)} $line -> length]} {
        break
      }
    }
    close $handle
    file delete $file
    return $length
  }
  set box [$net getTermBBox]
  return [microns [expr {[$box getDX] + [$box getDY]}]]
}

# trunk buffers between a clock port and a partition clock pin, port first
proc trunk_path {iterm} {
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set path [linsert $path 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $path
}

# trunk loads of a buffer: buffers, gates and partition pins on its output
proc trunk_loads {inst} {
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ([regexp {^(BUF|ICG)} [$master getName]] || [$master getType] eq "BLOCK")} {
      incr loads
    }
  }
  return $loads
}

# lane clock pins: arrival, and each trunk buffer on the way from the port
set lanes [open $out/lane_pins.tsv w]
puts $lanes "clock\tpin\tlate\tearly\tbranch\tbranch_x\tbranch_y\tbranch_net\tbranch_wire\tport_wire"
set trunk [open $out/lane_trunks.tsv w]
puts $trunk "clock\tstage\tbuffer\tcell\tx\ty\tloads\tlate_input\tnet\twire"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rce_lane"} {
    continue
  }
  set iterm [$inst findITerm lclk]
  set clock [get_name [lindex [get_property [pin_of $iterm] clocks] 0]]
  set pin [pin_of $iterm]
  set path [trunk_path $iterm]

  # The branch buffer is the last one on the way that also feeds the bank.
  set branch NULL
  set stage 0
  foreach buffer $path {
    incr stage
    lassign [center $buffer] x y
    set loads [trunk_loads $buffer]
    if {$loads > 1} {
      set branch $buffer
    }
    set output [[$buffer findITerm Y] getNet]
    set input [pin_of [$buffer findITerm A]]
    puts $trunk [join [list $clock $stage [name $buffer] [[$buffer getMaster] getName] [microns $x] [microns $y] \
      $loads [number [get_property $input arrival_max_rise]] [name $output] [net_length $output]] \t]
  }
  set port_wire [net_length [[$block findBTerm $clock] getNet]]
  if {$branch eq "NULL"} {
    set fields [list - nan nan - nan]
  } else {
    lassign [center $branch] x y
    set output [[$branch findITerm Y] getNet]
    set fields [list [name $branch] [microns $x] [microns $y] [name $output] [net_length $output]]
  }
  puts $lanes [join [list $clock [name $inst]/lclk [number [get_property $pin arrival_max_rise]] \
    [number [get_property $pin arrival_min_rise]] {*}$fields $port_wire] \t]
}
close $lanes
close $trunk

# clock nets from a clock pin up to the port, the pin's own net first
proc clock_chain {iterm} {
  set chain {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    lappend chain $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $chain
}

# pessimism of the shared part of two clock paths, which the timer gives back
proc common_pessimism {chain other} {
  foreach net $other {
    if {[lsearch -exact $chain $net] >= 0} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return [list [name $net] 0.0]
      }
      set pin [pin_of $driver]
      return [list [name [$driver getInst]] \
        [expr {[get_property $pin arrival_max_rise] - [get_property $pin arrival_min_rise]}]]
    }
  }
  return [list - 0.0]
}

# Register files: the clock against the earliest register that launches into
# them. The lead takes the register's early arrival and the register file's
# late one, with the shared part's pessimism given back as the hold check does.
set macros [open $out/macro_leads.tsv w]
puts $macros "macro\tclock_late\tearliest_register\tregister_early\tcommon\tpessimism\tlead\tregisters\tinputs\tworst_hold\tworst_pin\tworst_register\tworst_lead\tworst_data\tinput_setup\tread_setup"
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  set late {}
  set macro_chain {}
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [pin_of $iterm]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      set arrival [get_property $pin arrival_max_rise]
      if {$late eq "" || $arrival > $late} {
        set late $arrival
        set macro_chain [clock_chain $iterm]
      }
    } else {
      lappend inputs $pin
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
      lappend outputs [pin_of $iterm]
    }
  }

  # every launch register, with its lead
  set leads [dict create]
  foreach start [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} {
      continue
    }
    set register [sta::sta_to_db_inst [get_property $start instance]]
    set register_iterm [$register findITerm [get_property $start name]]
    lassign [common_pessimism $macro_chain [clock_chain $register_iterm]] common pessimism
    set early [get_property $start arrival_min_rise]
    dict set leads [get_full_name $start] [list $early $common $pessimism [expr {$early - $late + $pessimism}]]
  }
  set earliest -
  dict for {register entry} $leads {
    if {$earliest eq "-" || [lindex $entry 3] < [lindex [dict get $leads $earliest] 3]} {
      set earliest $register
    }
  }
  if {$earliest eq "-"} {
    set fields [list - nan - nan nan]
  } else {
    lassign [dict get $leads $earliest] early common pessimism lead
    set fields [list $earliest [number $early] $common [number $pessimism] [number $lead]]
  }

  # worst hold at the inputs: its register's lead and the data path from that
  # register's clock pin
  set worst [lindex [find_timing_paths -path_delay min -to $inputs -group_path_count 1 -endpoint_path_count 1] 0]
  if {$worst eq ""} {
    set worst_fields [list nan - - nan nan]
  } else {
    set start [get_property $worst startpoint]
    set register [get_full_name [get_property $start instance]]
    set worst_register -
    set worst_lead nan
    set data nan
    dict for {clock_pin entry} $leads {
      if {[string equal -length [string length $register/] $register/ $clock_pin]} {
        set worst_register $clock_pin
        set worst_lead [number [lindex $entry 3]]
        set data [number [expr {[get_property $worst arrival] - [lindex $entry 0]}]]
      }
    }
    set worst_fields [list [number [get_property $worst slack]] [get_full_name [get_property $worst endpoint]] \
      $worst_register $worst_lead $data]
  }

  # setup at its inputs and on the read path out of it
  set setup [list [number [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_max}]]]]
  set read [lindex [find_timing_paths -path_delay max -through $outputs -group_path_count 1] 0]
  lappend setup [expr {$read eq "" ? "nan" : [number [get_property $read slack]]}]
  puts $macros [join [list [name $inst] [number $late] {*}$fields [dict size $leads] [llength $inputs] {*}$worst_fields \
    {*}$setup] \t]
}
close $macros

# the level's worst setup and hold at this corner
set summary [open $out/worst.tsv w]
puts $summary "check\tslack\tendpoint\tstartpoint"
foreach check {max min} {
  set worst [lindex [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] 0]
  puts $summary [join [list [expr {$check eq "max" ? "setup" : "hold"}] [number [get_property $worst slack]] \
    [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]] \t]
}
close $summary
puts "wrote $out/lane_pins.tsv, lane_trunks.tsv, macro_leads.tsv and worst.tsv"
