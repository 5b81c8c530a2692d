# Spare cells for the change order in the area kept free of logic. They join
# the free area's group, so that the placer lets them in, and stand in a grid
# over it. Each cluster's inputs are held low by one tie cell.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set region [$block findRegion spare]
if {$region eq "NULL"} {
  error "spare cells: the floorplan has no free area"
}
set group [$block findGroup spare]
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
if {$tie_master eq "NULL"} {
  error "spare cells: no master $spare_tie_cell"
}

# one list of masters, as many of each as asked
set masters {}
foreach {name count} $spare_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  lappend masters {*}[lrepeat $count $master]
}

# grid points over the free area's boxes, by area
set points {}
set area 0.0
foreach box [$region getBoundaries] {
  set area [expr {$area + double([$box getDX]) * [$box getDY]}]
}
set step [expr {sqrt($area / (1.5 * [llength $masters]))}]
foreach box [$region getBoundaries] {
  for {set y [expr {[$box yMin] + $step / 2}]} {$y < [$box yMax]} {set y [expr {$y + $step}]} {
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {set x [expr {$x + $step}]} {
      lappend points [list [expr {int($x)}] [expr {int($y)}]]
    }
  }
}
if {[llength $points] < [llength $masters]} {
  error "spare cells: [llength $points] places for [llength $masters] cells"
}

# The cells take points spread evenly over the grid.
set index 0
set tie_net "NULL"
set spread [expr {double([llength $points]) / [llength $masters]}]
foreach master $masters {
  lassign [lindex $points [expr {int($index * $spread)}]] x y

  # a tie cell for each cluster
  if {$index % $spare_cluster == 0} {
    set tie [odb::dbInst_create $block $tie_master "spare_tie_$index"]
    set tie_net [odb::dbNet_create $block "spare_tie_${index}_lo"]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $group addInst $tie
  }

  set inst [odb::dbInst_create $block $master "spare_$index"]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      $term connect $tie_net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $group addInst $inst
  incr index
}
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_tie_*]
puts "spare cells: [llength $masters] in the free area, one tie cell for every $spare_cluster"
