# Clock of refill stage 1's valid register, for the repair after routing
# The valid register stands at the west end beside the refill pins, but the
# tree builder hung it on a register leaf about 140 um east of it (clock-pin
# slew 108.6 ps at TT, against 60). It is fed instead from the net that
# clocks stage 1's clock gate, which reaches the west end, through a chain
# of buffers beside it that brings its arrival up to that of the stage's
# data registers, so that the port's registers stay together.
proc launch_clock_arrival {pin_name} {
  sta::redirect_string_begin
  report_checks -path_delay max -corner slow -from [get_pins $pin_name] -format full_clock_expanded -digits 2
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[string first "$pin_name (" $line] >= 0} {
      return [lindex $line end-3]
    }
  }
  utl::error FLW 944 "route repair: no clock arrival found at $pin_name"
}

set valid_register [$block findInst {u_refill.stage1_valid$_SDFF_PN0_}]
set stage_gate [$block findInst u_refill.u_stage1_gate.u_icg]
if {$valid_register == "NULL" || $stage_gate == "NULL"} {
  utl::error FLW 945 "route repair: refill stage 1 valid register or clock gate not found"
}
set target [launch_clock_arrival {u_refill.stage1_data[0]$_DFF_P_/CLK}]
set clock_pin [$valid_register findITerm CLK]
set source [[$stage_gate findITerm CLK] getNet]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set location [$valid_register getLocation]
$clock_pin disconnect
$clock_pin connect $source
for {set index 0} {$index < 12} {incr index} {
  set arrival [launch_clock_arrival {u_refill.stage1_valid$_SDFF_PN0_/CLK}]
  if {$arrival >= $target - 5.0} {
    break
  }
  set buffer [odb::dbInst_create $block $buffer_master "refill_valid_clock_$index"]
  set net [odb::dbNet_create $block "refill_valid_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$clock_pin getNet]
  [$buffer findITerm Y] connect $net
  $clock_pin disconnect
  $clock_pin connect $net
  $buffer setLocation [lindex $location 0] [expr {[lindex $location 1] + ($index % 2 ? 1 : -1) * 270 * (1 + $index / 2)}]
  $buffer setPlacementStatus PLACED
}
utl::info FLW 943 [format "route repair: refill valid register on %s, %d buffers, arrival %.1f ps against %.1f ps" \
  [$source getName] $index $arrival $target]
