set block [ord::get_db_block]
set chain_count 8

# clock domains
# each scan flop belongs to the clock whose root or divider gate its clock net traces back to
proc clocked_flops {net stops} {
  set flops {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] || [regexp {^(DFF|DHL|DLL)} $master]} {
        continue
      }
      if {[regexp {^SDF} $master]} {
        if {$pin eq "CLK"} {
          lappend flops $inst
        }
        continue
      }
      if {[regexp {^ICG} $master] && $pin ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
              && "[$inst getName]/[[$output getMTerm] getName]" ni $stops} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $flops
}

set divided {}
foreach clock {clk_obs clk_cfg} {
  set source [sta::sta_to_db_pin [get_property [get_clocks $clock] sources]]
  dict set divided $clock "[[$source getInst] getName]/[[$source getMTerm] getName]"
}
set roots [dict create clk_dpd [[$block findBTerm clk_dpd] getNet]]
dict for {clock source} $divided {
  dict set roots $clock [[$block findITerm $source] getNet]
}

set domain_of [dict create]
set domains [dict create]
dict for {clock net} $roots {
  dict set domains $clock {}
  foreach flop [clocked_flops $net [dict values $divided]] {
    set name [$flop getName]
    if {[dict exists $domain_of $name]} {
      utl::error FLW 941 "$name is clocked by both [dict get $domain_of $name] and $clock."
    }
    dict set domain_of $name $clock
    dict lappend domains $clock $flop
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $domain_of [$inst getName]]} {
      utl::error FLW 942 "Scan flop [$inst getName] traces to no functional clock."
    }
  }
}

# chains per domain
# eight chains shared out by flop count, at least one per domain, largest remainders first
set shares {}
set assigned 0
dict for {clock flops} $domains {
  set exact [expr {double($chain_count) * [llength $flops] / $scan_flops}]
  set whole [expr {max(1, int($exact))}]
  dict set shares $clock $whole
  lappend remainders [list [expr {$exact - $whole}] $clock]
  incr assigned $whole
}
foreach entry [lsort -real -decreasing -index 0 $remainders] {
  if {$assigned >= $chain_count} {
    break
  }
  dict incr shares [lindex $entry 1]
  incr assigned
}
if {$assigned != $chain_count} {
  utl::error FLW 943 "Cannot share $chain_count chains among the domains: $shares."
}

# order by location
# a domain's flops are cut into equal slices from west to east, and each slice is walked
# in 5 um columns, up one column and down the next
set column_width [expr {5 * [$block getDbUnitsPerMicron]}]
set chains {}
dict for {clock flops} $domains {
  set count [dict get $shares $clock]
  set located {}
  foreach flop $flops {
    set box [$flop getBBox]
    lappend located [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $flop]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  for {set slice 0} {$slice < $count} {incr slice} {
    set first [expr {$slice * $total / $count}]
    set last [expr {($slice + 1) * $total / $count - 1}]
    set walk {}
    foreach entry [lrange $located $first $last] {
      lassign $entry x y flop
      set column [expr {$x / $column_width}]
      set height [expr {$column % 2 == 0 ? $y : -$y}]
      lappend walk [list $column $height $flop]
    }
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]
    set chain {}
    foreach entry $walk {
      lappend chain [lindex $entry 2]
    }
    lappend chains [list $clock $chain]
  }
}

# stitch
# SDFH has only QN, so each flop shifts in the inverse of the one before
# each scan_out is taken from the tie cell that held it low until now
proc net_of_port {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc release_tie {block port_name net} {
  set bterm [$block findBTerm $port_name]
  set load $bterm
  set driven [$bterm getNet]
  set driver [$driven getFirstOutput]
  while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set load [[$driver getInst] findITerm A]
    set driven [$load getNet]
    set driver [$driven getFirstOutput]
  }
  if {$driver eq "NULL" || ![regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 944 "$port_name is not held by a tie cell."
  }
  $load disconnect
  $load connect $net
  if {[llength [$driven getITerms]] == 1 && [llength [$driven getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $driven
  }
}

set index 0
foreach entry $chains {
  lassign $entry clock chain
  set previous [net_of_port $block "scan_in\[$index\]"]
  foreach flop $chain {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 945 "[$flop getName] is already on a chain."
    }
    $si connect $previous
    set previous [output_net $block $flop]
  }
  release_tie $block "scan_out\[$index\]" $previous
  utl::info FLW 946 "Chain $index: $clock, [llength $chain] flops."
  incr index
}
