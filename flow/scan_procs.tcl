# Procedures shared by scan stitching at placement and the chain reorder after the tree.

# modules of the synchronisers, written by synthesis beside the netlist
proc read_synchronisers {} {
  set file [open $::env(BUILD_DIR)/synchronisers.txt]
  set synchronisers [split [string trim [read $file]] "\n"]
  close $file
  return $synchronisers
}

# clock root of every flop, traced from each root net through clock gates and buffers; with open_loads,
# a cell with its outputs open (the tree builder's dummy loads) ends a branch; any other cell is an error
proc flop_roots {block context {open_loads 0}} {
  set flop_root [dict create]
  foreach root {clk_cfg_root clk_core_root} {
    set pending [list [$block findNet $root]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          continue
        }
        switch -glob -- "[$master getName]/$pin" {
          SDFH*/CLK -
          DFFHQN*/CLK {
            if {[dict exists $flop_root [$inst getName]] && [dict get $flop_root [$inst getName]] ne $root} {
              error "$context: [$inst getName] is clocked from both clock roots"
            }
            dict set flop_root [$inst getName] $root
          }
          ICG*/CLK {
            lappend pending [[$inst findITerm GCLK] getNet]
          }
          BUF*/A -
          HB*/A {
            lappend pending [[$inst findITerm Y] getNet]
          }
          default {
            set driven 0
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr driven
              }
            }
            if {$driven > 0 || !$open_loads} {
              error "$context: clock net [$net getName] reaches [$inst getName]/$pin ([$master getName])"
            }
          }
        }
      }
    }
  }
  return $flop_root
}
