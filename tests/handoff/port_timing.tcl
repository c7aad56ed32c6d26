# Port timing of the block or of its timing model

set side $::env(PORT_SIDE)
puts "port_timing: $side side, $::env(PORT_CORNER) corner"

# Read the libraries and the design
suppress_msg 1212
foreach path $::env(PORT_LIBERTY) {
  read_liberty $path
}
read_verilog $::env(PORT_NETLIST)
link_design $::env(PORT_TOP)

if {$side eq "block"} {
  # Time the routed netlist flat with the corner's parasitics and the model's constraints
  # The constraints are read while the clocks are still ideal, so every port budget counts
  # from the clock port, as the model's arcs do, and not from the registers' mean arrival.
  read_spef $::env(PORT_SPEF)

  # List every connected driver without parasitics, for the comparison to judge
  # The full adders' unused carry outputs drive nets without loads and have none, which is right.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [$pin net]}]
    if {$net eq ""} {
      lappend unannotated $name
    } elseif {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
  if {![regexp {Found 0 partially unannotated} $annotation]} {
    lappend unannotated "(partly annotated nets)"
  }
  puts "port_timing: [llength $unannotated] connected drivers without parasitics"

  read_sdc $::env(PORT_SDC)
  set_propagated_clock [all_clocks]
  set period [get_property [get_clocks clk] period]

  # Time rst_n as the model does
  # A bound that ignores clock latency has no form in a Liberty model, which keeps the plain
  # setup check into the reset synchronizer instead, so the block is compared on that check.
  unset_path_exceptions -from [get_ports rst_n]
  set_false_path -hold -from [get_ports rst_n]
} else {
  # Time the model on its one-instance wrapper with the block's clock, derates and loads
  set period $::env(PORT_PERIOD)
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [all_clocks]
  set_timing_derate -early $::env(PORT_DERATE_EARLY)
  set_timing_derate -late $::env(PORT_DERATE_LATE)
  set_load $::env(PORT_LOAD) [all_outputs]
}

# Count every input from the clock edge at the port, with no uncertainty
# Uncertainty is the top's own margin and is not part of a model's arcs, so both sides leave
# it out and the figures are the bare setup, hold and clock-to-output times.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slack of one edge at an input port, or none where it reaches no check
# A port whose fanout ends in a dangling buffer reads a slack of exactly 0, so such a
# port is looked up once more by its paths.
proc input_slack {port side edge} {
  set slack [get_property $port slack_${side}_$edge]
  if {$slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e20} {
    return none
  }
  if {$slack == 0 && [llength [find_timing_paths -from $port -path_delay $side]] == 0} {
    return none
  }
  return $slack
}

# Arrival of an edge at an output port relative to time 0, or none where no clock launches it
proc output_arrival {vertex edge side} {
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL" || $path eq ""} {
    return none
  }
  if {![regexp { clk_src } [$path tag]]} {
    return none
  }
  return [expr {[$path arrival] * 1e12}]
}

# Write one row a port
set out [open $::env(PORT_FIGURES) w]
puts $out "# period $period"
if {$side eq "block"} {
  foreach name $unannotated {
    puts $out "# unannotated $name"
  }
}
puts $out "# port direction setup_rise setup_fall hold_rise hold_fall rise_max rise_min fall_max fall_min"
set count 0
foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$port eq "clk"} continue
  if {$direction eq "input"} {
    set row [list $port input]
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [input_slack $object $side $edge]
        if {$slack eq "none"} {
          lappend row none
        } elseif {$side eq "max"} {
          lappend row [format %.2f [expr {$period - $slack}]]
        } else {
          lappend row [format %.2f [expr {-$slack}]]
        }
      }
    }
    puts $out [join [concat $row {none none none none}] \t]
  } else {
    set vertex [lindex [[sta::get_port_pin $object] vertices] 0]
    set row [list $port output none none none none]
    foreach edge {rise fall} {
      foreach side {max min} {
        set value [output_arrival $vertex $edge $side]
        lappend row [expr {$value eq "none" ? "none" : [format %.2f $value]}]
      }
    }
    puts $out [join $row \t]
  }
  incr count
}
close $out
puts "port_timing: wrote $count ports to $::env(PORT_FIGURES)"
