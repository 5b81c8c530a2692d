# Spare cell kinds, and the synthesized netlist's cells by kind

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# kinds: name, master, the netlist's masters that count towards its share
# The kit has no two-input mux, so an AO22 and an inverter stand in for one.
set spare_kinds {
  flop  SDFHx1_ASAP7_75t_L  {^(SDF|DFF)}
  nand2 NAND2x1_ASAP7_75t_R {^N?AND[0-9]}
  nor2  NOR2x1_ASAP7_75t_R  {^N?OR[0-9]}
  inv   INVx1_ASAP7_75t_R   {^INV}
  aoi21 AOI21x1_ASAP7_75t_R {^AOI?21}
  oai21 OAI21x1_ASAP7_75t_R {^OAI?21}
  aoi22 AOI22x1_ASAP7_75t_R {^(AOI|OAI)(22|3)}
  ao22  AO22x1_ASAP7_75t_R  {^(AO|OA)(22|3)}
  xor2  XOR2x1_ASAP7_75t_R  {^(XOR|XNOR|FA|HA|MAJ)}
  buf   BUFx2_ASAP7_75t_R   {^(BUF|HB)}
}
# A level may name smaller sizes of some kinds.
if {[info exists spare_sizes]} {
  foreach {kind master_name} $spare_sizes {
    set position [lsearch -exact $spare_kinds $kind]
    if {$position < 0 || $position % 3 != 0} {
      error "spare kinds: no kind $kind"
    }
    lset spare_kinds [expr {$position + 1}] $master_name
  }
}
set spare_tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# the synthesized netlist's cells by kind, counted before placement adds buffers
array set kind_count {}
array set kind_master {}
array set kind_area {}
foreach {kind master_name pattern} $spare_kinds {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare clusters: no master $master_name"
  }
  set kind_master($kind) $master
  set kind_area($kind) [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set kind_count($kind) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  foreach {kind master_name pattern} $spare_kinds {
    if {[regexp $pattern [$master getName]]} {
      incr kind_count($kind)
      break
    }
  }
}
