# deliberate test bug: removes the wire of one clock net of an ECO database
# that gained no new flop, so that the ECO count check must find it rerouted
foreach name {FAULT_SOURCE FAULT_ODB} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_db $::env(FAULT_SOURCE)
set block [ord::get_db_block]

# Nets on a flop's clock pin, apart from those of the new cells and nets (eco_*)
set clock_nets [dict create]
set leaves [dict create]
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    continue
  }
  set name [[$iterm getNet] getName]
  if {[string match eco_* [$inst getName]] || [string match eco_* $name]} {
    dict set leaves $name 1
  } else {
    dict set clock_nets $name 1
  }
}

set victim ""
foreach name [lsort [dict keys $clock_nets]] {
  if {[dict exists $leaves $name]} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] != "NULL"} {
    set victim $net
    break
  }
}
if {$victim eq ""} {
  puts "FAIL no wired clock net without a new flop"
  exit 1
}
odb::dbWire_destroy [$victim getWire]
write_db $::env(FAULT_ODB)
puts "removed the wire of clock net [$victim getName] into $::env(FAULT_ODB)"
