# insert_buffer gave some clock nets the name of their buffer, which a Verilog netlist cannot hold and
# which a SPEF reader takes for an instance's pin; such nets get a suffix
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename "[$net getName]_net"
      incr renamed
    }
  }
  puts "nets renamed apart from their instances: $renamed"
}
