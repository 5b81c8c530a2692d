# Top power grid: rails and M5/M6 straps over the top's own rows, M7 straps
# over everything, joined to the partitions' M6 pins

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pdn_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $pdn_top_pitch -offset 2.0
# A hardened partition draws its current at its centre on each of its M6
# pins, and the nearest regular strap is up to 10.8 um away along a 0.288 um
# wire. Three pairs of straps around each partition's centre, with a VDD
# strap right over it, keep that wire under 1.3 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set centre_width 0.544
set centre_spacing 0.096
set centre_pitch [expr {2 * ($centre_width + $centre_spacing)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set first [expr {$centre - $centre_pitch - $centre_width / 2.0 - $core_x}]
  add_pdn_stripe -grid core -layer M7 -width $centre_width -spacing $centre_spacing -pitch $centre_pitch \
    -offset $first -number_of_straps 3
}

# The media port buffers in the east strip draw the most current of the
# top's own cells, east of the last regular strap, so one more pair runs
# along the strip.
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set strip_first [expr {$core_right - 0.5 - 2 * $centre_width - $centre_spacing - $core_x}]
add_pdn_stripe -grid core -layer M7 -width $centre_width -spacing $centre_spacing -pitch $centre_pitch \
  -offset $strip_first -number_of_straps 1

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts, which pdngen's own arrays don't keep,
# so both M6 to M7 connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {wab_bank wab_seq} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
