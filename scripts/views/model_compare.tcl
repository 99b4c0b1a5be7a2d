# ===========================================================================
# model_compare.tcl : port paths of a timing model against the flat block
# ===========================================================================
#
# The same probe constraints are put on the flat routed block and on its
# Liberty model of the same corner, and the slack of a set of port paths is
# printed in ps, one line a port and check:
#
#   probe PORT in|out max|min SLACK          model, or flat block without derates
#   probe_derated PORT in|out max|min SLACK  flat block with the block's derates,
#                                            model with the top's 5% on its arcs
#
# Flat session (openroad): BSE_ODB, BSE_SPEF and BSE_LIBERTY_FILES name the
# routed block at one corner. Model session (sta): BSE_MODEL names the
# Liberty model and BSE_WORK a scratch folder for the wrapper netlist.
#
# Every data port is probed: all signal ports but the clocks, the resets and
# the scan ports, which the functional model does not time. The register port
# is timed against cfg_clk, the others against clk.
#
# Probe constraints: ideal 1 ns (clk) and 4 ns (cfg_clk) edges at the clock
# ports with the tree propagated, no uncertainty, zero input and output
# delay at the probed ports, no input transition, the loads of the
# functional constraints and scan_en held at 0. With zero port delay, a
# setup slack of P - s gives the input's setup arc s (or the output's
# clock-to-output) and a hold slack of -h its hold arc h.


if {[info exists ::env(BSE_MODEL)]} {
  # -------------------------------------------------------------------------
  # Model: one instance in a wrapper that brings out every pin
  # -------------------------------------------------------------------------
  read_liberty $::env(BSE_MODEL)
  set cell [lindex [get_lib_cells */bse] 0]
  if {$cell eq ""} {
    error "$::env(BSE_MODEL) has no cell bse"
  }
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
        dict set widths $bus [expr {$bit + 1}]
      }
      dict set directions $bus [get_property $pin direction]
    } elseif {[regexp {^\w+$} $name]} {
      dict set directions $name [get_property $pin direction]
    }
  }
  set ports {}
  set connections {}
  dict for {name direction} $directions {
    if {$direction ni {input output}} {
      error "pin $name of the model is $direction"
    }
    if {[dict exists $widths $name]} {
      lappend ports "  $direction \[[expr {[dict get $widths $name] - 1}]:0\] $name"
    } else {
      lappend ports "  $direction $name"
    }
    lappend connections ".$name\($name\)"
  }
  set wrapper $::env(BSE_WORK)/model_compare.v
  set stream [open $wrapper w]
  puts $stream "module model_compare ("
  puts $stream [join $ports ",\n"]
  puts $stream ");"
  puts $stream "  bse u_bse ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design model_compare
} else {
  # -------------------------------------------------------------------------
  # Flat block
  # -------------------------------------------------------------------------
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  foreach file $::env(BSE_LIBERTY_FILES) {
    read_liberty $file
  }
  read_db $::env(BSE_ODB)
  read_spef $::env(BSE_SPEF)
}

# ---------------------------------------------------------------------------
# Probe constraints
# ---------------------------------------------------------------------------
set probes {}
set names {}
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output}} {
    lappend names [get_full_name $port]
  }
}
foreach port [lsort -dictionary $names] {
  if {[regexp {^(VDD|VSS|clk|cfg_clk|rst_n|cfg_rst_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$} $port]} {
    continue
  }
  lappend probes $port [expr {[string match reg_* $port] ? "cfg_clk" : "clk"}]
}
if {[llength $probes] / 2 != 399} {
  error "[expr {[llength $probes] / 2}] data ports found, 399 expected"
}

create_clock -name clk     -period 1000 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_load 4  [all_outputs]
set_load 10 [get_ports {pix_valid[*] pix_data[*]}]
foreach {name clock} $probes {
  set port [get_ports $name]
  if {$port eq ""} {
    error "no port $name"
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}

proc report_probes {label} {
  foreach {name clock} $::probes {
    set port [get_ports $name]
    set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    foreach side {max min} {
      set paths [find_timing_paths $option $port -path_delay $side -group_path_count 1]
      if {[llength $paths] != 1} {
        error "no timed $side path $option $name"
      }
      puts [format "%s %s %s %s %.2f" $label $name $direction $side [get_property [lindex $paths 0] slack]]
    }
  }
}

report_probes probe

if {[info exists ::env(BSE_MODEL)]} {
  # The top's derate on the model: 5% on its arcs, the delays and the
  # setup and hold constraints alike
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -cell_check
  set_timing_derate -late  1.05 -cell_check
} else {
  # The block's own derates, as its constraints set them
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late  1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late  1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32}]

  # Port paths that start or end at a macro, which would need the macros'
  # margin at the top
  set macro_pins [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ fakeram7_*}]]
  if {[llength $macro_pins] == 0} {
    error "no macro pins found"
  }
  foreach {name option ports} [list inputs -from [all_inputs] outputs -to [all_outputs]] {
    set count 0
    foreach side {max min} {
      incr count [llength [find_timing_paths $option $ports -through $macro_pins -path_delay $side -group_path_count 1]]
    }
    puts "macro_port_paths $name $count"
  }
}
report_probes probe_derated
