# index unit fence
# the index unit is held under the in_* pins, in front of the tap columns, at about 60% of the
# fence; without it the placer spread it from 82 to 206 um (placement p01)
source $::env(FLOW_SCRIPTS)/zones.tcl
set index_area 0.0
set members {}
foreach inst [$block getInsts] {
  if {[string match dpd_path/index/* [$inst getName]]} {
    set master [$inst getMaster]
    set index_area [expr {$index_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend members $inst
  }
}
set fence_width [expr {ceil($index_area / 0.6 / ($core_north - $core_south) / 0.054) * 0.054}]
set region [odb::dbRegion_create $block index_fence]
odb::dbBox_create $region [expr {int(round($actuator_west / 0.054) * 0.054 * $dbu)}] [expr {int($core_south * $dbu)}] \
  [expr {int((round($actuator_west / 0.054) * 0.054 + $fence_width) * $dbu)}] [expr {int($core_north * $dbu)}]
$region setRegionType EXCLUSIVE
set group [odb::dbGroup_create $region index_fence]
foreach inst $members {
  $group addInst $inst
}
utl::info FLW 990 [format "Index fence from %.1f um, %.1f um wide: %d cells, %.1f um2." $actuator_west $fence_width \
  [llength $members] $index_area]
