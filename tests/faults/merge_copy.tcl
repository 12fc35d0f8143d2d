# deliberate test bug: renames one flop of a fill-register copy in the
# placed top, as if synthesis had merged the copies
set odb_file build/flow/skive_vrf/results/asap7/skive_vrf/base/3_place.odb
if {[info exists ::env(FAULT_SOURCE)]} {
  set odb_file $::env(FAULT_SOURCE)
}
read_db $odb_file
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match {u_tags.g_copy*1*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    $inst rename "merged_fill_copy"
    break
  }
}
write_db $::env(FAULT_ODB)
