# the chains need only connectivity, so no Liberty is read
suppress_message ORD 2011
source scripts/read_netlist.tcl
set block [ord::get_db_block]

# next link of a chain
# the SI pin of a scan flop or a scan_out port, reached through any buffers and inverters
# that repair put on the way
proc successors {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[successors $output [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[} [$bterm getName]]} {
      lappend found [list [$bterm getName] $inverted]
    }
  }
  return $found
}

set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[} [$bterm getName]]} {
    incr chain_count
  }
}
if {$chain_count == 0} {
  error "the netlist has no scan_in port"
}

set on_chain [dict create]
set output [open $::env(CHAINS) w]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_in\[$index\] is missing or drives nothing"
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  while {1} {
    set next [successors $net 0]
    if {[llength $next] != 1} {
      error "chain $index has [llength $next] successors after $length flops: $next"
    }
    lassign [lindex $next 0] link inverted
    incr inversions $inverted
    if {[string match scan_out* $link]} {
      break
    }
    if {[dict exists $on_chain [$link getName]]} {
      error "[$link getName] is reached twice, on chains [dict get $on_chain [$link getName]] and $index"
    }
    dict set on_chain [$link getName] $index
    incr length

    # SDFH has only QN
    incr inversions
    set net [[$link findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "chain $index ends at the open QN of [$link getName]"
    }
  }
  if {$link ne "scan_out\[$index\]" || $length == 0} {
    error "chain $index from scan_in\[$index\] ends at $link after $length flops"
  }
  puts "chain $index: $length flops, $inversions inversions"
  puts $output "$index $length $inversions"
}
close $output

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "[dict size $on_chain] of $scan_flops scan flops on $chain_count chains"
if {[dict size $on_chain] != $scan_flops} {
  error "[expr {$scan_flops - [dict size $on_chain]}] scan flops are on no chain"
}
