# every second logic cell of a database swapped to its SLVT twin, so that the SLVT share is near 50%
read_db $::env(SWAP_IN)
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

set swapped 0
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {[incr index] % 2} continue
  if {![regsub {_ASAP7_75t_[LR]$} [$master getName] _ASAP7_75t_SL twin]} continue
  set other [[ord::get_db] findMaster $twin]
  if {$other ne "NULL" && [$inst swapMaster $other]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"
write_db $::env(SWAP_OUT)
