# static drop on the supply grid before routing, from the flow's own power estimate at SS
# the register files draw the configuration's macro power (1.5 mW a 32x46 bank, 2.5 mW a 128x64
# macro, as in the sign-off limits), and the cells the vectorless estimate of report_power
foreach name {ODB CONFIG_TAPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB)
read_sdc sdc/bisha_dpd_func.sdc
source $::env(LAYER_PARASITICS_FILE)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
estimate_parasitics -placement
set block [ord::get_db_block]

# tap count
set banks {}
set tables {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_32x46  { lappend banks $inst }
    fakeregfile_128x64 { lappend tables $inst }
  }
}
set taps $::env(CONFIG_TAPS)
if {[llength $banks] != 2 * $taps || [llength $tables] != ($taps + 1) / 2 + 1} {
  error "[file tail $::env(ODB)] has [llength $banks] banks and [llength $tables] 128x64 macros, not TAPS = $taps"
}

# macro power
foreach inst $banks {
  set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3 -corner slow
}
foreach inst $tables {
  set_pdnsim_inst_power -inst [$inst getName] -power 2.5e-3 -corner slow
}
set macro_mw [expr {1.5 * [llength $banks] + 2.5 * [llength $tables]}]

report_power -corner slow
foreach net {VDD VSS} {
  set file [file join $::env(OUTPUT_DIR) ir_$net.csv]
  analyze_power_grid -net $net -corner slow -voltage_file $file
}
puts [format "macro power %.1f mW on %d register files" $macro_mw [expr {[llength $banks] + [llength $tables]}]]
