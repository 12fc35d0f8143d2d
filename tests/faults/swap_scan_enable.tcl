# deliberate test bug: puts one ring_clk scan flop's SE on scan_en, as scan
# insertion did before each clock had its own enable, in the placed slice
set odb_file build/flow/vrf_slice/results/asap7/vrf_slice/base/3_place.odb
if {[info exists ::env(FAULT_ODB)]} {
  set odb_file $::env(FAULT_ODB)
}
read_db build/flow/vrf_slice/results/asap7/vrf_slice/base/3_place.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set moved 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match u_ring.u_collision_sync* [$inst getName]]} {
    set se [$inst findITerm SE]
    $se disconnect
    $se connect $scan_enable
    set moved 1
    break
  }
}
if {!$moved} {
  puts "no ring scan flop found"
  exit 1
}
write_db $odb_file
