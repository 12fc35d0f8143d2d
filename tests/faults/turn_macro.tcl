# deliberate test bug: turns one bank macro so that its pins face away from
# its channel, and cuts one scan link, in the placed slice database
set odb_file build/flow/vrf_slice/results/asap7/vrf_slice/base/3_place.odb
if {[info exists ::env(FAULT_ODB)]} {
  set odb_file $::env(FAULT_ODB)
}
read_db build/flow/vrf_slice/results/asap7/vrf_slice/base/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *g_bank*0*u_low* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
write_db $odb_file
