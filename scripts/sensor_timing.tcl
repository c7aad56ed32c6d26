# Sensor interface timing

set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]
set corner $::env(SENSOR_CORNER)
set failed 0

# Libraries of one corner
# Each corner has a session of its own, because a generated clock's latency mixes the
# corners when several are loaded.
set flavors {slow {SS ss} fast {FF ff}}
if {![dict exists $flavors $corner]} {
  puts "FAIL  sensor timing: unknown corner $corner"
  exit 1
}
lassign [dict get $flavors $corner] kit view
foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_${kit}_nldm_*.lib*]] {
  if {![string match *FAKE* $path]} {
    read_liberty $path
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[info exists ::env(SENSOR_VIEW)] && $::env(SENSOR_VIEW) ne ""} {
  read_liberty $::env(SENSOR_VIEW)
} else {
  read_liberty $root/views/pvt_sensor_$view.lib
}

# Layout and constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $root/views/pvt_sensor.lef
read_def $::env(SENSOR_DEF)
read_sdc $::env(SENSOR_SDC)

# Parasitics and clocks
# A layout with a clock tree is timed with propagated clocks and its extracted parasitics.
# A placed one has ideal clocks and wires estimated from the placement.
if {$::env(SENSOR_SPEF) ne ""} {
  read_spef $::env(SENSOR_SPEF)
  set_propagated_clock [all_clocks]
  puts "sensor_timing: $corner corner, parasitics from $::env(SENSOR_SPEF), propagated clocks"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "sensor_timing: $corner corner, parasitics estimated from the placement, ideal clocks"
}

# Find the sensor
set sensor ""
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] eq "pvt_sensor"} {
    set sensor [get_full_name $inst]
  }
}
if {$sensor eq ""} {
  puts "FAIL  sensor timing: no pvt_sensor instance"
  exit 1
}
puts "sensor_timing: sensor instance $sensor"

# Worst slack of the paths through some pins, or the word none
proc worst_slack {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

set worst [dict create setup INF hold INF]

proc judge {name slack} {
  global failed worst
  set kind [lindex $name 0]
  if {[string is double -strict $slack] && ($slack < [dict get $worst $kind] || [dict get $worst $kind] eq "INF")} {
    dict set worst $kind $slack
  }
  if {$slack eq "none" || $slack eq "INF"} {
    puts "FAIL  $name: no timed path"
    incr failed
  } elseif {$slack < 0} {
    puts [format "FAIL  %s: slack %.1f ps" $name $slack]
    incr failed
  } else {
    puts [format "PASS  %s: slack %.1f ps" $name $slack]
  }
}

# Inputs, against the Liberty's setup and hold at the sensor's clock pin
set inputs [get_pins $sensor/start]
lappend inputs {*}[get_pins $sensor/mode*]
foreach pin $inputs {
  set name [get_full_name $pin]
  if {$corner eq "slow"} {
    judge "setup at $name" [worst_slack max -to $pin]
  }
  judge "hold at $name" [worst_slack min -to $pin]
}

# Outputs, from the sensor's clock pin into their capture registers
set outputs [get_pins $sensor/done]
lappend outputs {*}[get_pins $sensor/code*]
foreach pin $outputs {
  set name [get_full_name $pin]
  if {$corner eq "slow"} {
    judge "setup from $name" [worst_slack max -through $pin]
  }
  judge "hold from $name" [worst_slack min -through $pin]
}

# Clock to output of the sensor's view at this corner, at the load that the layout gives
set clock_pin [get_pins $sensor/clk]
foreach pin $outputs {
  set name [get_full_name $pin]
  set arcs [get_timing_edges -from $clock_pin -to $pin]
  if {[llength $arcs] == 0} {
    puts "FAIL  clock to $name: no arc in the view"
    incr failed
    continue
  }
  set delays {}
  foreach property {delay_min_rise delay_min_fall delay_max_rise delay_max_fall} {
    lappend delays [get_property [lindex $arcs 0] $property]
  }
  set shortest [tcl::mathfunc::min {*}$delays]
  set longest [tcl::mathfunc::max {*}$delays]
  set verdict [expr {$shortest >= 149.95 && $longest <= 450.05 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts [format "%s  clock to %s: %.1f to %.1f ps, within 150 to 450 ps" $verdict $name $shortest $longest]
}

dict for {kind slack} $worst {
  if {$slack ne "INF"} {
    puts [format "sensor_timing: worst %s slack %.1f ps at the %s corner" $kind $slack $corner]
  }
}
if {$failed} {
  puts "sensor_timing: $failed checks failed at the $corner corner"
  exit 1
}
puts "sensor_timing: every check passed at the $corner corner"
