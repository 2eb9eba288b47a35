# worst slack at each timed port, by transition and side, in ps
proc port_rows {name header} {
  global timed_inputs timed_outputs
  set rows [open $name w]
  puts $rows "# $header"
  foreach port [concat $timed_inputs $timed_outputs] {
    foreach transition {rise fall} {
      foreach side {max min} {
        set slack [get_property $port slack_${side}_$transition]
        if {[string is double -strict $slack] && abs($slack) < 1e6} {
          set slack [format %.2f $slack]
        } else {
          set slack none
        }
        puts $rows "[get_full_name $port] [get_property $port direction] $transition $side $slack"
      }
    }
  }
  close $rows
}
