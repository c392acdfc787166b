# bad input for scripts/scan_shift.py: the 400th flop from the end of chains 2 and 5 take each other's
# scan input, so each scan_out carries the head of the other chain and neither chain keeps its length
read_db $::env(PORT_ODB)
set block [ord::get_db_block]

proc chain_flop {block index count} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "chain $index ends before $count flops"
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      if {[incr count -1] == 0} {
        return $driver
      }
      set net [[$driver findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "chain $index runs into $master"
    }
  }
}

set first [chain_flop $block 2 400]
set second [chain_flop $block 5 400]
set first_input [[$first findITerm SI] getNet]
set second_input [[$second findITerm SI] getNet]
[$first findITerm SI] disconnect
[$second findITerm SI] disconnect
[$first findITerm SI] connect $second_input
[$second findITerm SI] connect $first_input
puts "crossed [$first getName] and [$second getName]"
write_verilog $::env(CASE_NETLIST)
