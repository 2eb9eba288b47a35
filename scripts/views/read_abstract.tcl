foreach name {LEF PINS LIBERTY_SS LIBERTY_FF LIBERTY_SS_EARLY LIBERTY_FF_EARLY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# expected pins and outline, from the routed database
set file [open $::env(PINS)]
set header [gets $file]
if {![regexp {die ([0-9.]+) x ([0-9.]+) um} $header -> width height]} {
  error "$::env(PINS): no die size in '$header'"
}
set expected [dict create]
while {[gets $file line] >= 0} {
  lassign $line name direction side layer
  dict set expected $name [list $direction $layer]
}
close $file

# abstract
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
set master [[ord::get_db] findMaster bisha_dpd]
if {$master eq "NULL"} {
  error "[file tail $::env(LEF)] holds no macro bisha_dpd"
}
set size [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
if {abs([lindex $size 0] - $width) > 0.001 || abs([lindex $size 1] - $height) > 0.001} {
  fail "outline [join $size { x }] um, routed die $width x $height um"
}

set found {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend found $name
  if {![dict exists $expected $name]} {
    fail "pin $name is not a port of the routed block"
    continue
  }
  lassign [dict get $expected $name] direction layer
  set layers [lsort -unique [lmap box [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]] {[$box getTechLayer] getName}]]
  if {$layers ne [list $layer]} {
    fail "pin $name on [join $layers {, }], routed on $layer"
  }
  if {[$mterm getSigType] in {POWER GROUND} && $layers ne "M9"} {
    fail "supply pin $name is not on M9"
  }
}
dict for {name entry} $expected {
  if {$name ni $found} {
    fail "port $name has no pin in [file tail $::env(LEF)]"
  }
}

set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {$layer ni $blocked} {
    fail "no obstruction on $layer"
  }
}
puts "[file tail $::env(LEF)]: outline [join $size { x }] um, [llength $found] pins, obstructions on [join $blocked { }]"

# timing models
foreach {variable library} {LIBERTY_SS bisha_dpd_SS LIBERTY_FF bisha_dpd_FF
                            LIBERTY_SS_EARLY bisha_dpd_SS_early LIBERTY_FF_EARLY bisha_dpd_FF_early} {
  set name [file tail $::env($variable)]
  read_liberty $::env($variable)
  if {[llength [get_lib_cells -quiet $library/bisha_dpd]] == 0} {
    fail "$name holds no cell bisha_dpd in a library $library"
    continue
  }
  set pins [lmap pin [get_lib_pins -quiet $library/bisha_dpd/*] {get_name $pin}]
  set missing [lmap pin $found {expr {$pin in $pins ? [continue] : $pin}}]
  if {[llength $missing] > 0} {
    fail "$name lacks the pins [join $missing {, }]"
  }
  puts "$name: cell bisha_dpd with [llength $pins] pins"
}

if {$failures > 0} {
  exit 1
}
puts "PASS abstract and timing models read back"
