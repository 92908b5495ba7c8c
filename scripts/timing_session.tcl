# Procedures shared by the timing scripts that read both levels' netlists

proc read_design {libs netlists top} {
  foreach lib $libs {
    read_liberty $lib
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
}

# A lane's SPEF is named PATH=FILE and read into that instance.
proc read_parasitics {spefs} {
  foreach spef $spefs {
    if {[regexp {^([^=]+)=(.+)$} $spef -> path file]} {
      read_spef -path $path $file
    } else {
      read_spef $spef
    }
  }
}

# the clock pins of the flops and latches among the pins' cells, one a cell
proc clock_pins {pins} {
  set clock_pins [dict create]
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq "" || ![regexp {^(S?DF|DHL|DLL)} [get_property $cell ref_name]]} {
      continue
    }
    dict set clock_pins [get_full_name $cell] [get_pins -of_objects $cell -filter "lib_pin_name==CLK"]
  }
  return [dict values $clock_pins]
}
