# copy of a release 1.1 tree-stage database with its means step undone: the group buffers it swapped
# go back to BUFx12f and the delay cells it added are taken out
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set report [open $::env(CTS_CLOCKS)]
foreach line [split [read $report] "\n"] {
  if {![regexp {^  means (\S+): (\S+) (\S+),} $line -> root name master]} {
    continue
  }
  set cell [$block findInst $name]
  if {$cell eq "NULL"} {
    puts "$name absent ($master)"
    continue
  }
  if {[string match clocks/delay_* $name]} {
    set output [[$cell findITerm Y] getNet]
    set input [[$cell findITerm A] getNet]
    set loads [lmap iterm [$output getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
    odb::dbInst_destroy $cell
    foreach iterm $loads {
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    puts "$name removed ($master)"
  } else {
    puts "$name [[$cell getMaster] getName] back to BUFx12f_ASAP7_75t_L"
    $cell swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  }
}
close $report
write_db $::env(TARGET_ODB)
