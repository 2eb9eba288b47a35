source $::env(PLATFORM_DIR)/setRC.tcl

# the clock nets above the leaves run on the trunk layers over the longer strip (cts_prepare.tcl)
# every session reads this file; before the tree the clocks are ideal, so the setting changes no
# result there
if {![info exists ::env(CLOCK_TRUNK_LAYERS)] || [llength $::env(CLOCK_TRUNK_LAYERS)] != 2} {
  error "CLOCK_TRUNK_LAYERS is not a pair of routing layers"
}
set_wire_rc -clock -layers $::env(CLOCK_TRUNK_LAYERS)
