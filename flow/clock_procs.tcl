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

# Reads the shift constraints once the tree is built, and returns the scan flops' SE pins. A clock gate whose
# SE is held at 1 passes no clock edge in OpenSTA, which leaves the registers behind the gates untimed, while
# sign-off times them: the constraints' hold of scan_en is therefore applied at the scan flops' SE pins
# instead, as they are read. The reference register of the port budgets is then chosen among every register,
# gated or not, on the parasitics already in place, as sign-off chooses it.
proc read_shift_constraints {} {
  set ::scan_enables {}
  foreach pin [get_pins -hierarchical */SE] {
    if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend ::scan_enables $pin
    }
  }
  set ::scan_en_held 0
  rename ::set_case_analysis ::flow_case_analysis
  proc ::set_case_analysis {value objects} {
    if {[llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
      set objects $::scan_enables
      incr ::scan_en_held
    }
    ::sta::set_case_analysis $value $objects
  }
  set ::clock_tree_built 1
  set status [catch {read_sdc constraints/flm_shift.sdc} message]
  rename ::set_case_analysis {}
  rename ::flow_case_analysis ::set_case_analysis
  if {$status} {
    error $message
  }
  if {[llength $::scan_enables] == 0 || $::scan_en_held != 1} {
    error "the shift constraints held scan_en $::scan_en_held times, at [llength $::scan_enables] scan flop SE pins"
  }
  return $::scan_enables
}
