# ===========================================================================
# eco.tcl : last timing and slew repair on the routed database
# ===========================================================================
# The repair swaps cells for their twins of a faster threshold voltage
# (R to L to SL). The kit draws the three flavours of a cell with the same
# outline and pin shapes, which this script checks for every swap, so the
# routed wires stay as they are and no rerouting is needed. A swap whose
# twin differs in outline or pins is refused.
#
# A repair that sizes or buffers would need new wires. On this block the
# router's incremental mode redrew all 426,774 wires after a one-cell change
# (run main), so that path is not used; what a swap cannot mend is left as
# a miss, and the log says so.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_pre_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]

set block  [ord::get_db_block]
set spef   $::env(RESULTS_DIR)/5_4_eco.spef
set report $::env(REPORTS_DIR)/5_4_eco.txt
set ::eco_log [open $report w]

proc eco_note {id text} {
  utl::info FLW $id $text
  puts $::eco_log $text
  flush $::eco_log
}

# ---------------------------------------------------------------------------
# Extracted parasitics, one read for each corner
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# ---------------------------------------------------------------------------
# Measures
# ---------------------------------------------------------------------------
proc eco_worst {} {
  set worst {}
  foreach corner {slow fast} {
    dict set worst $corner setup [sta::worst_slack -max -corner $corner]
    dict set worst $corner hold  [sta::worst_slack -min -corner $corner]
  }
  return $worst
}

# Pins over their slew limit, at any corner.
proc eco_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+)\s+\(VIOLATED\)} $line -> pin slack]} {
      if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
    }
  }
  return $pins
}

proc eco_summary {label} {
  set worst [eco_worst]
  foreach corner {slow fast} {
    eco_note 960 [format "eco %s: %s setup %.1f ps, hold %.1f ps" $label $corner \
      [dict get $worst $corner setup] [dict get $worst $corner hold]]
  }
  set pins [eco_slew_pins]
  eco_note 963 "eco $label: [llength $pins] pins over their slew limit"
  return [list $worst $pins]
}

proc eco_met {worst pins} {
  foreach corner {slow fast} {
    foreach check {setup hold} {
      if {[dict get $worst $corner $check] < 0.0} { return 0 }
    }
  }
  return [expr {[llength $pins] == 0}]
}

# ---------------------------------------------------------------------------
# Threshold-voltage twins
# ---------------------------------------------------------------------------
proc eco_faster_master {master} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} { return "" }
  set next [dict get {R L L SL SL {}} $flavour]
  if {$next eq ""} { return "" }
  set twin [[ord::get_db] findMaster "$stem$next"]
  if {$twin eq "NULL"} { return "" }
  return $twin
}

proc eco_pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

proc eco_same_layout {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} { return 0 }
  return [expr {[eco_pin_shapes $a] eq [eco_pin_shapes $b]}]
}

# The database escapes the brackets of bus names; timing reports do not.
proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# An instance that may be swapped: placed logic, no clock-tree cell, no
# register, no macro.
proc eco_swappable {inst} {
  if {$inst eq "NULL"} { return 0 }
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  set name [$inst getName]
  if {[regexp {^(clkbuf|clkload|delaybuf|clock_balance|sram_clock)} $name]} { return 0 }
  return [expr {![$master isSequential]}]
}

set ::eco_swaps {}

# Swap and return the old master's name, or "" where nothing was done.
proc eco_swap {inst} {
  if {![eco_swappable $inst]} { return "" }
  set old [$inst getMaster]
  set new [eco_faster_master $old]
  if {$new eq ""} { return "" }
  if {![eco_same_layout $old $new]} {
    eco_note 964 "eco: [$new getName] differs from [$old getName] in outline or pins, [$inst getName] not swapped"
    return ""
  }
  replace_cell [$inst getName] [$new getName]
  return [$old getName]
}

proc eco_unswap {inst old} {
  replace_cell [$inst getName] $old
}

proc eco_hold_floor {worst} {
  return [tcl::mathfunc::min 0.0 [dict get $worst slow hold] [dict get $worst fast hold]]
}

proc eco_hold_ok {floor} {
  foreach corner {slow fast} {
    if {[sta::worst_slack -min -corner $corner] < $floor} { return 0 }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Setup: swap cells on the worst slow-corner paths
# ---------------------------------------------------------------------------
proc eco_end_slack {pin} {
  set end [lindex [find_timing_paths -path_delay max -corner slow -to $pin] 0]
  return [$end slack]
}

proc eco_setup {hold_floor} {
  set block [ord::get_db_block]
  set tried {}
  for {set round 0} {$round < 200} {incr round} {
    if {[sta::worst_slack -max -corner slow] >= 0.0} { return }
    # The worst path, its cells from the endpoint back to the start.
    set end   [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0]
    set pin   [$end pin]
    set slack [$end slack]
    set done 0
    foreach path_pin [[$end path] pins] {
      if {![$path_pin is_driver] || [$path_pin instance] eq "NULL"} continue
      set inst [eco_inst [get_full_name [$path_pin instance]]]
      if {[dict exists $tried $inst]} continue
      dict set tried $inst 1
      set old [eco_swap $inst]
      if {$old eq ""} continue
      if {[eco_end_slack $pin] > $slack && [eco_hold_ok $hold_floor]} {
        lappend ::eco_swaps [list setup [$inst getName] $old [[$inst getMaster] getName]]
        set done 1
        break
      }
      eco_unswap $inst $old
    }
    if {!$done} { return }
  }
}

# ---------------------------------------------------------------------------
# Slew: swap the driver of each net with a pin over its limit
# ---------------------------------------------------------------------------
proc eco_driver {pin_name} {
  if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} { return "NULL" }
  set inst [eco_inst $inst_name]
  if {$inst eq "NULL"} { return "NULL" }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "NULL" }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return "NULL"
}

proc eco_slew {hold_floor} {
  for {set round 0} {$round < 3} {incr round} {
    set pins [eco_slew_pins]
    if {$pins eq ""} { return }
    set count [llength $pins]
    set drivers {}
    foreach pin $pins {
      set inst [eco_driver $pin]
      if {$inst ne "NULL" && [lsearch -exact $drivers $inst] < 0} { lappend drivers $inst }
    }
    set done 0
    foreach inst $drivers {
      set setup [sta::worst_slack -max -corner slow]
      set old [eco_swap $inst]
      if {$old eq ""} continue
      if {[eco_hold_ok $hold_floor] && [sta::worst_slack -max -corner slow] >= [tcl::mathfunc::min 0.0 $setup]} {
        lappend ::eco_swaps [list slew [$inst getName] $old [[$inst getMaster] getName]]
        incr done
      } else {
        eco_unswap $inst $old
      }
    }
    if {!$done} { return }
  }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
lassign [eco_summary before] worst pins
if {[eco_met $worst $pins]} {
  eco_note 961 "eco: routed timing and slew met at both corners, database unchanged"
} else {
  set floor [eco_hold_floor $worst]
  eco_setup $floor
  eco_slew $floor
  foreach swap $::eco_swaps {
    eco_note 965 "eco swap ([lindex $swap 0]): [lindex $swap 1] [lindex $swap 2] -> [lindex $swap 3]"
  }
  eco_note 966 "eco: [llength $::eco_swaps] cells swapped, routing unchanged"
  lassign [eco_summary after] worst pins
  if {![eco_met $worst $pins]} {
    eco_note 967 "eco: misses remain that a threshold swap does not mend; see sign-off"
    foreach pin $pins { eco_note 968 "eco: slew over limit at $pin" }
  }
}
close $::eco_log

# ---------------------------------------------------------------------------
# Swap list
# ---------------------------------------------------------------------------
# Extraction reorders the wires of this database, and the DEF that the
# final stage writes from reordered wires loses the end extension of some
# stubs (5 M2 wire ends of run main missing from the GDS). So the swaps go
# to a list, and eco_apply.tcl makes them on the routed database as read.
set swaps [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach swap $::eco_swaps {
  puts $swaps "[lindex $swap 1] [lindex $swap 3]"
}
close $swaps
