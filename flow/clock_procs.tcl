# Clock tree procedures shared by the tree stage and the shift hold session; both set ::block first.

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc input_pins {net} {
  return [get_pins -of_objects [get_nets $net] -filter "direction == input"]
}

proc output_net {name pin} {
  return [[[find_inst $name] findITerm $pin] getNet]
}

# clock sinks below a net, through buffers, inverters and clock gates
proc clock_sinks {net {macros 1}} {
  set nets [list $net]
  set sinks {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[regexp {^(SDFH|DFF)} $master] || ($macros && $master eq "fakeregfile_128x64")} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# mean clock arrival at a list of pin names
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [sta::find_pin $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}
