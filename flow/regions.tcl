# Placement regions: cells that match a pattern stay inside a box

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name pattern box} [concat {*}$cell_regions] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "regions: $pattern matches no instance"
  }
  puts "regions: $members cells of $pattern kept in {$box}"
}
