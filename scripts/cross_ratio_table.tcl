set clocks {clk_dpd clk_obs clk_cfg}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "sdc/bisha_dpd_func.sdc"}]
set failures 0

proc stop {text} {
  puts "FAIL $text"
  exit 1
}

# slack rows
# each corner comes from its own openroad session
foreach corner {SS FF} {
  if {![info exists ::env(ROWS_$corner)] || ![info exists ::env(OUTPUT)]} {
    stop "ROWS_$corner or OUTPUT is not set"
  }
  set name $::env(ROWS_$corner)
  if {[catch {open $name} file]} {
    stop "no slack rows for $corner: $file"
  }
  set lines [split [string trim [read $file]] \n]
  close $file
  set header($corner) [string trimleft [lindex $lines 0] "# "]
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(\S+) (\S+) (-?[0-9.]+|none) (-?[0-9.]+|none)$} $line -> launch capture setup hold]} {
      stop "$name: unreadable line '$line'"
    }
    set slack($launch,$capture,$corner) [list $setup $hold]
  }
}

# multicycle paths
# the last comment above each one is its reason, and its paragraph must name an assertion
# that the named RTL module holds
proc multicycle_paths {name} {
  if {[catch {open $name} file]} {
    stop "cannot read $name"
  }
  set found {}
  set blocks {}
  set in_comment 0
  set command ""
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    set comment [expr {[string index $line 0] eq "#"}]
    if {$command ne ""} {
      append command " " [string trimright $line "\\"]
    } elseif {$line eq ""} {
      set blocks {}
    } elseif {$comment && $in_comment} {
      lset blocks end "[lindex $blocks end] [string trim [string range $line 1 end]]"
    } elseif {$comment} {
      lappend blocks [string trim [string range $line 1 end]]
    } elseif {[regexp {^source\s+(sdc/\S+)} $line -> included]} {
      lappend found {*}[multicycle_paths $included]
    } elseif {[string match set_multicycle_path* $line]} {
      set command [string trimright $line "\\"]
    }
    set in_comment $comment
    if {$command ne "" && [string index $line end] ne "\\"} {
      lappend found [list $name [string trim $command] [lindex $blocks end] [join $blocks " "]]
      set command ""
    }
  }
  close $file
  return $found
}

set exceptions {}
foreach entry [multicycle_paths $sdc] {
  lassign $entry name command reason paragraph
  set reason [string trim [regsub {\s*\(assertion [^)]*\)} $reason ""]]
  set assertion ""
  set source ""
  if {[regexp {\(assertion ([^)]*)\)} $paragraph -> assertion]} {
    foreach word [regexp -all -inline {\w+} $assertion] {
      if {[file exists rtl/$word.sv]} {
        set source rtl/$word.sv
      }
    }
  }
  set located 0
  if {$source ne ""} {
    set file [open $source]
    set text [read $file]
    close $file
    foreach word [regexp -all -inline {\w+_\w+} $assertion] {
      if {"rtl/$word.sv" ne $source && [regexp "\\m$word\\s*:\\s*assert|begin\\s*:\\s*$word\\M" $text]} {
        set located 1
      }
    }
  }
  if {$reason eq "" || !$located} {
    puts "FAIL $name: '$command' has [expr {$reason eq {} ? {no reason} : {no assertion found in the RTL}}]"
    incr failures
  }
  lappend exceptions [list $command $reason $assertion $source]
}

# table
set output [open $::env(OUTPUT) w]
puts $output "Cross-ratio slack"
puts $output "=================\n"
puts $output "Worst slack in ps of the paths launched by one functional clock and captured by the same or"
puts $output "another, in functional mode with the constraints of [file tail $sdc]."
puts $output "SS: $header(SS)."
puts $output "FF: $header(FF).\n"
puts $output ".. list-table::\n   :header-rows: 1\n"
puts $output "   * - launch\n     - capture\n     - setup, SS\n     - hold, SS\n     - setup, FF\n     - hold, FF"
foreach launch $clocks {
  foreach capture $clocks {
    puts $output "   * - $launch\n     - $capture"
    foreach corner {SS FF} {
      if {![info exists slack($launch,$capture,$corner)]} {
        stop "no $corner row for $launch to $capture"
      }
      foreach value $slack($launch,$capture,$corner) side {setup hold} {
        if {$value eq "none"} {
          puts $output "     - no path"
        } else {
          puts $output "     - $value"
          if {$value < 0} {
            puts "FAIL $side slack $value ps from $launch to $capture at $corner"
            incr failures
          }
        }
      }
    }
  }
}

puts $output "\n\nMulticycle paths\n----------------\n"
if {[llength $exceptions] == 0} {
  puts $output "The constraints hold no multicycle path."
} else {
  puts $output ".. list-table::\n   :header-rows: 1\n"
  puts $output "   * - constraint\n     - reason\n     - assertion"
  foreach entry $exceptions {
    lassign $entry command reason assertion source
    puts $output "   * - ``$command``\n     - $reason\n     - $assertion ($source)"
  }
}
close $output

puts "[llength $exceptions] multicycle paths, table in $::env(OUTPUT)"
if {$failures > 0} {
  exit 1
}
puts "PASS cross-ratio slack and multicycle paths"
