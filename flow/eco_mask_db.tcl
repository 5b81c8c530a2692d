# Database of the error mask ECO from its spliced DEF, and the layers that the rerouted nets use

set flow_dir [file dirname [file normalize [info script]]]
set out_dir $::env(OUT_DIR)
source $flow_dir/kit.tcl
read_kit_lef
read_def $::env(SPLICED_DEF)

# The routing room that the base kept over the spare outputs was released
# for this change's router, whose wires may now cross any of it, so the
# revision keeps none.
source $flow_dir/spare_access.tcl
release_spare_outputs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $::env(ROUTE_NETS)]
set route_nets [split [string trim [read $handle]] "\n"]
close $handle

# rerouted nets and their layers
set report [open $out_dir/rerouted.txt w]
puts $report [format "%-34s %9s  %s" net "wire um" "layers"]
set all_layers [dict create]
set shape [odb::dbShape]
set total 0.0
foreach name $route_nets {
  set net [$block findNet $name]
  set layers [dict create]
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            dict set layers [$layer getName] 1
          }
        }
      } else {
        dict set layers [[$shape getTechLayer] getName] 1
        incr length [expr {max([$shape getDX], [$shape getDY])}]
      }
    }
  }
  set names [lsort -dictionary [dict keys $layers]]
  foreach layer $names {
    dict set all_layers $layer 1
  }
  set total [expr {$total + $length / double($dbu)}]
  puts $report [format "%-34s %9.1f  %s" $name [expr {$length / double($dbu)}] [join $names " "]]
}
close $report
puts "eco mask: [llength $route_nets] nets rerouted, [format %.1f $total] um of wire, on [join [lsort -dictionary [dict keys $all_layers]] { }]"

write_db $out_dir/eco_mask.odb
