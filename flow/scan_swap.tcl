# every DFFHQN becomes the SDFH of the same size and threshold
# the reset synchronizers use DFFASRHQN and stay non-scan
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([LRS]L?)$} [[$inst getMaster] getName] -> size flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# scan inputs stay open until the chains are stitched after global placement
utl::info FLW 901 "Swapped $swapped flops to scan flops."
if {$swapped == 0} {
  utl::error FLW 902 "No DFFHQN flop found to swap."
}
