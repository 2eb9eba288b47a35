source scripts/read_views.tcl
foreach name {ODB MODE HELD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# the mode's constants only, so the clocks stay ideal and nothing is timed
read_db $::env(ODB)
read_sdc sdc/bisha_dpd_$::env(MODE).sdc

# clock gate inputs that the mode holds at 1
set held {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach name {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held [get_full_name $pin]
    }
  }
}
set file [open $::env(HELD) w]
puts $file [join [lsort $held] \n]
close $file
puts "[file tail $::env(HELD)]: [llength $held] clock gate pins held at 1 in mode $::env(MODE)"
