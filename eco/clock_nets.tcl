# Clock nets of a block, one definition for the ECO route and the ECO count

proc is_clock_pin {iterm} {
  return [expr {[$iterm isInputSignal] && ([$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK")}]
}

# Clock cells and their clock input and output
proc clock_cell_pins {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return {CLK GCLK}
  }
  if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
    return {A Y}
  }
  return {}
}

# A net is a clock net if it is marked CLOCK, if it has a clock pin, or if it
# lies between a clock port and a clock pin through buffers, inverters and
# clock gates. We walk back from the clock pins to the ports, then forward
# from the ports again. write_abstract_lef gives every port USE SIGNAL, so
# the slices' clock pins are only found by the forward walk.
proc clock_nets {block} {
  set found [dict create]
  set pending {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend pending $net
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [is_clock_pin $iterm]} {
        lappend pending [$iterm getNet]
      }
    }
  }

  # Back to the ports
  set roots {}
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] 1
    if {[llength [$net getBTerms]]} {
      lappend roots $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      lassign [clock_cell_pins [$iterm getInst]] input output
      if {$output ne "" && [[$iterm getMTerm] getName] eq $output} {
        set source [[$iterm getInst] findITerm $input]
        if {$source != "NULL" && [$source getNet] != "NULL"} {
          lappend pending [$source getNet]
        }
      }
    }
  }

  # On from the ports
  set forward [dict create]
  set pending $roots
  for {set index 0} {$index < [llength $pending]} {incr index} {
    set net [lindex $pending $index]
    if {[dict exists $forward [$net getName]]} {
      continue
    }
    dict set forward [$net getName] 1
    dict set found [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [clock_cell_pins [$iterm getInst]] input output
      if {$input ne "" && [[$iterm getMTerm] getName] eq $input} {
        set sink [[$iterm getInst] findITerm $output]
        if {$sink != "NULL" && [$sink getNet] != "NULL"} {
          lappend pending [$sink getNet]
        }
      }
    }
  }
  return [lsort [dict keys $found]]
}

# Clock leaves that the new cells join, by the nets of their clock pins
proc clock_leaves {block names} {
  set leaves [dict create]
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] != "NULL" && [is_clock_pin $iterm]} {
        dict set leaves [[$iterm getNet] getName] 1
      }
    }
  }
  return [lsort [dict keys $leaves]]
}

# Run on its own, the file writes the clock nets of CLOCK_NETS_DB to
# CLOCK_NETS_LIST, one a line
if {[info exists ::env(CLOCK_NETS_LIST)]} {
  read_db $::env(CLOCK_NETS_DB)
  set names [clock_nets [ord::get_db_block]]
  if {![llength $names]} {
    utl::error FLW 948 "no clock nets in $::env(CLOCK_NETS_DB)"
  }
  set stream [open $::env(CLOCK_NETS_LIST) w]
  puts $stream [join $names \n]
  close $stream
  utl::info FLW 949 "[llength $names] clock nets written to $::env(CLOCK_NETS_LIST)"
}
