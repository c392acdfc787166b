# bad input for scripts/scan_shift.py: the 300th flop from the end of chain 6 loses its scan input, so
# the chain carries an unknown value from there on
read_db $::env(PORT_ODB)
set block [ord::get_db_block]

set net [[$block findBTerm "scan_out\[6\]"] getNet]
set count 300
while {$count} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "chain 6 ends early"
  }
  if {[string match SDF* [[$driver getMaster] getName]]} {
    incr count -1
    set pin SI
  } else {
    set pin A
  }
  if {$count} {
    set net [[$driver findITerm $pin] getNet]
  }
}
[$driver findITerm SI] disconnect
puts "opened the scan input of [$driver getName]"
write_verilog $::env(CASE_NETLIST)
