# each chain is followed from its scan_in port through SI and QN, across any buffers that repair added
# a clock net is followed back through buffers and clock gates to a generated clock's source
# pin, or else to the root mux and the clock port behind it
# after the tree is built the divided registers hang on copies of the divider gates fed from the
# clk_dpd trunk, so every copy must be a source of its generated clock for the trace to stop there
set clock_sources [dict create]
foreach clock [all_clocks] {
  set found 0
  foreach source [get_property $clock sources] {
    if {![catch {sta::sta_to_db_pin $source} iterm] && $iterm ne "NULL"} {
      dict set clock_sources $iterm [get_name $clock]
      incr found
    }
  }
  if {[get_property $clock is_generated]} {
    set text "generated clock [get_name $clock], source pins: $found"
    if {$found > 0} { pass $text } else { fail $text }
  }
}
set clock_names [lmap clock [all_clocks] {get_name $clock}]

proc driving_port {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      return [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_root {iterm} {
  global clock_sources
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [driving_port $net]
    }
    if {[dict exists $clock_sources $driver]} {
      return [dict get $clock_sources $driver]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [driving_port [$input getNet]] eq "clk_dpd"} {
          return clk_dpd
        }
      }
      return [$inst getName]
    }
  }
  return open
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend loads {*}[scan_loads [$output getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[} [$bterm getName]]} {
      lappend loads [$bterm getName]
    }
  }
  return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  if {[regexp {^DFFASR} [[$inst getMaster] getName]] && [[$inst findITerm D] getNet] ne "NULL"} {
    if {[llength [scan_loads [[$inst findITerm D] getNet]]] > 0} {
      fail "synchronizer [$inst getName] shares its input with a chain"
    }
  }
}

# chains
# a root that is no clock (an open net, a port or some other cell) counts as a domain of its own
set on_chain [dict create]
set lengths [dict create]
for {set index 0} {$index < 8} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$index\] drives nothing"
    continue
  }
  set loads [scan_loads [$bterm getNet]]
  set length 0
  set domains {}
  while {[llength $loads] == 1 && [string match scan_out* [lindex $loads 0]] == 0} {
    set flop [lindex $loads 0]
    if {[dict exists $on_chain [$flop getName]]} {
      fail "[$flop getName] is on chains [dict get $on_chain [$flop getName]] and $index"
      break
    }
    dict set on_chain [$flop getName] $index
    incr length
    set root [clock_root [$flop findITerm CLK]]
    if {$root ni $domains} {
      lappend domains $root
    }
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] != 1 || [lindex $loads 0] ne "scan_out\[$index\]"} {
    fail "chain $index breaks after $length flops at {$loads}"
    continue
  }
  set text "chain $index: $length flops, clock [join $domains {, }]"
  if {[llength $domains] == 1 && [lindex $domains 0] in $clock_names && $length > 0} {
    pass $text
  } else {
    fail $text
  }
  dict lappend lengths [lindex $domains 0] $length
}
set text "[dict size $on_chain] of $scan_flops scan flops on a chain"
if {[dict size $on_chain] == $scan_flops && $scan_flops > 0} { pass $text } else { fail $text }
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  set text "chains under $domain: lengths $counts"
  if {$spread <= 1} { pass $text } else { fail $text }
}
