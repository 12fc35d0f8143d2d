# deliberate test bug: moves 301 more top cells of an ECO database by one
# site, so that the ECO count check must fail on the figure
foreach name {FAULT_SOURCE FAULT_ODB} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# Clock buffers and inverters are left alone, so that only the count fails.
set clock_nets {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm != "NULL" && [$iterm getNet] != "NULL"} {
    dict set clock_nets [[$iterm getNet] getName] 1
  }
}
set moved 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {$moved == 301} {
    break
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED" || [string match eco_* [$inst getName]]} {
    continue
  }
  if {![regexp {^(AND|OR|NAND|NOR|AO|OA|XOR|XNOR)} [$master getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output != "NULL" && [$output getNet] != "NULL" && [dict exists $clock_nets [[$output getNet] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  incr moved
}
if {$moved != 301} {
  puts "FAIL only $moved cells could be moved"
  exit 1
}
write_db $::env(FAULT_ODB)
puts "moved $moved cells by one site into $::env(FAULT_ODB)"
