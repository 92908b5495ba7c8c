# Clock trunks of one routed level, from each clock port to the region roots

read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(TRUNK_OUT)
file mkdir $out

proc name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc microns {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

# wire length of a net on each layer, as LAYER=um pairs, its longest straight
# segment as LAYER:x0,y0:x1,y1, and the length that keeps the net's
# non-default rule (a segment written as TAPER has the default width)
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list - - 0.000]
  }
  set lengths [dict create]
  set on_rule 0
  set longest 0
  set segment -
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set ruled 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                  $odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set ruled [expr {[$decoder getRule] ne "NULL"}]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set ruled [expr {[$decoder getRule] ne "NULL"}]
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      lassign [$decoder getPoint] x y
      if {$previous ne ""} {
        lassign $previous x0 y0
        set length [expr {abs($x - $x0) + abs($y - $y0)}]
        dict incr lengths $layer $length
        if {$ruled} {
          incr on_rule $length
        }
        if {$length > $longest} {
          set longest $length
          set segment "$layer:[microns $x0],[microns $y0]:[microns $x],[microns $y]"
        }
      }
      set previous [list $x $y]
    }
  }
  set pairs {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    lappend pairs $layer=[microns [dict get $lengths $layer]]
  }
  return [list [expr {[llength $pairs] ? [join $pairs ,] : "-"}] $segment [microns $on_rule]]
}

proc rule_name {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
}

set nodes [open $out/nodes.tsv w]
puts $nodes "clock\tkind\tname\tcell\tx\ty\tbank\tparent\tnet"
set nets [open $out/nets.tsv w]
puts $nets "clock\tnet\tdriver\tloads\tother_loads\twire\tlongest\trule_wire\trule"

set trunk_nets {}

# A trunk runs from the port through buffers and ends at a gate, a leaf root
# or a partition's clock pin. Whatever else it drives is counted apart.
foreach clock $::env(TRUNK_CLOCKS) {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL"} {
    error "no clock port $clock"
  }
  set box [$bterm getBBox]
  puts $nodes [join [list $clock port $clock - [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] - - [name [$bterm getNet]]] \t]
  set queue [list [list [$bterm getNet] $clock]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net driver
    set queue [lrange $queue 1 end]
    set loads {}
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[string match ICG* $cell]} {
        set kind gate
      } elseif {[string match clock_leaf_root_* [$inst getName]]} {
        set kind leaf_root
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $cell]} {
        set kind buffer
      } elseif {[$master getType] eq "BLOCK" && ![string match fakeregfile* $cell]} {
        set kind partition_pin
        lassign [$iterm getAvgXY] found x y
      } else {
        incr others
        continue
      }
      set load [name $inst]
      if {$kind eq "partition_pin"} {
        set load $load/[[$iterm getMTerm] getName]
        set cell $cell/[[$iterm getMTerm] getName]
      }
      lappend loads $load
      set bank [expr {[$inst getGroup] eq "NULL" ? "-" : [[$inst getGroup] getName]}]
      puts $nodes [join [list $clock $kind $load $cell [microns $x] [microns $y] $bank $driver [name $net]] \t]
      if {$kind eq "buffer"} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $load]
        }
      }
    }
    puts $nets [join [list $clock [name $net] $driver [join $loads ,] $others {*}[wire_layers $net] [rule_name $net]] \t]
    lappend trunk_nets [name $net]
  }
}
close $nodes
close $nets

# every net of the level that has a non-default rule, so that a leaf net on
# the trunk's rule shows
set rules [open $out/rules.tsv w]
puts $rules "net\trule\ttrunk"
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts $rules [join [list [name $net] [rule_name $net] [expr {[name $net] in $trunk_nets ? "yes" : "no"}]] \t]
  }
}
close $rules

set partitions [open $out/partitions.tsv w]
puts $partitions "name\tmaster\torient\tx\ty\twidth\theight"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && ![string match fakeregfile* [$master getName]]} {
    set box [$inst getBBox]
    puts $partitions [join [list [name $inst] [$master getName] [$inst getOrient] [microns [$box xMin]] \
      [microns [$box yMin]] [microns [$master getWidth]] [microns [$master getHeight]]] \t]
  }
}
close $partitions

set banks [open $out/banks.tsv w]
puts $banks "bank\tx0\ty0\tx1\ty1\tcells"
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set group [$block findGroup [$region getName]]
  set cells [expr {$group eq "NULL" ? 0 : [llength [$group getInsts]]}]
  puts $banks [join [list [$region getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]] $cells] \t]
}
close $banks

puts "wrote the trunks of $::env(TRUNK_CLOCKS) to $out"
