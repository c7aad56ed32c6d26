# Buffers between the ports and the logic
#
# The port buffering at global placement puts a buffer behind every input port and in front
# of every output port, but setup repair may take such a buffer out again where the port's
# path is short of time, and ports that only the scan stitching joins come after it. A port
# whose net meets a cell that is neither a buffer nor an inverter gets a buffer of its own
# here, marked so that no later repair removes it. Clock ports are left to the tree builder,
# and outputs driven by tie cells are constants.
#
# Sourced by the repair hooks; each call finds the ports by query, so a port that loses its
# buffer in any repair gets one back at the next call.

set ::port_buffer_cell BUFx2_ASAP7_75t_R

proc port_buffer_kind_ok {pin} {
  set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {$lib_cell eq ""} {
    # A macro's pin: no buffer stands between a port and a macro
    return 0
  }
  return [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
}

proc port_buffer_is_tie {pin} {
  set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {$lib_cell eq ""} {
    return 0
  }
  return [regexp {^TIE} [get_name $lib_cell]]
}

# Buffer every port that meets logic directly; returns the number of buffers added
proc buffer_open_ports {step} {
  set clock_ports {}
  foreach clock [get_clocks -quiet *] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set added 0
  foreach port [get_ports -quiet * -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set open {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![port_buffer_kind_ok $pin]} {
        lappend open $pin
      }
    }
    if {[llength $open] == 0} continue
    set index [incr ::port_buffer_count]
    set buffer [insert_buffer -buffer_cell $::port_buffer_cell -load_pins $open \
                  -buffer_name port_in_${step}_$index -net_name port_in_${step}_$index]
    set_dont_touch $buffer
    puts "port_buffers ($step): $name meets [llength $open] pins directly, buffered by [get_full_name $buffer]"
    incr added
  }

  foreach port [get_ports -quiet * -filter "direction == output"] {
    set name [get_full_name $port]
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[port_buffer_kind_ok $pin] || [port_buffer_is_tie $pin]} continue
      set index [incr ::port_buffer_count]
      set buffer [insert_buffer -buffer_cell $::port_buffer_cell -net $net \
                    -buffer_name port_out_${step}_$index -net_name port_out_${step}_$index]
      set_dont_touch $buffer
      puts "port_buffers ($step): $name is driven directly by [get_full_name $pin], buffered by [get_full_name $buffer]"
      incr added
    }
  }
  puts "port_buffers ($step): $added ports buffered"
  return $added
}

if {![info exists ::port_buffer_count]} {
  set ::port_buffer_count 0
}
