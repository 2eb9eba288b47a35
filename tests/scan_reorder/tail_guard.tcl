# The FLW 988 guard of flow/scan_reorder.tcl (scan_only) on the tail pin that the current rule
# (tail_load) takes and on the one that the rule before commit 6bad5d3 took (old_tail), chain by
# chain. Prints one line per chain; the guard must be true for every new tail.
# openroad -exit -no_init tests/scan_reorder/tail_guard.tcl with ODB set
# ODB: a placed database (3_place.odb), whose chains are those that global placement stitched
read_db $::env(ODB)
source [file dirname [info script]]/../../flow/scan_reorder.tcl
# the tail rule before the fix: the first buffer on the QN net that leads to scan_out
proc old_tail {net port_name} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port_name} { return $bterm } }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [old_tail $output $port_name] ne ""} { return $iterm }
    }
  }
  return ""
}
set block [ord::get_db_block]
set failed 0
for {set index 0} {$index < 8} {incr index} {
  set loads [chain_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set flops {}
  while {[llength $loads] == 1} {
    set flop [[lindex $loads 0] getInst]
    lappend flops $flop
    set loads [chain_loads [[$flop findITerm QN] getNet]]
  }
  set qn [[[lindex $flops end] findITerm QN] getNet]
  set new [tail_load $qn "scan_out\[$index\]"]
  set old [old_tail $qn "scan_out\[$index\]"]
  puts "chain $index [llength $flops] flops: new tail [$new getName] scan_only [scan_only $new scan_out\[$index\]]; old tail [$old getName] scan_only [scan_only $old scan_out\[$index\]]"
  if {$new eq "" || ![scan_only $new "scan_out\[$index\]"]} {
    incr failed
  }
}
if {$failed > 0} {
  puts "FAIL the current rule's tail reaches a functional load on $failed chains"
  exit 1
}
puts "PASS the current rule's tail of every chain reaches only its scan_out port"
