# bad input for scripts/scan_reach.tcl: the flop at the head of chain 3 also takes scan_in[3] on its D pin,
# so the scan input reaches a functional data input
read_db $::env(PORT_ODB)
set block [ord::get_db_block]

set port_net [[$block findBTerm "scan_in\[3\]"] getNet]
set net $port_net
set head ""
while {$head eq ""} {
  set next ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      set head [$iterm getInst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {$head eq "" && $next eq ""} {
    error "scan_in\[3\] reaches no scan flop through buffers"
  }
  set net $next
}

set data [$head findITerm D]
$data disconnect
$data connect $port_net
puts "tied [$head getName]/D to scan_in\[3\]"
write_verilog $::env(CASE_NETLIST)
