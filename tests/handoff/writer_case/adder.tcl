# Timing model of one full adder against its flat timing

# Read the slow corner's cells and the netlist
foreach path $::env(CASE_LIBERTY) {
  read_liberty $path
}
read_verilog $::env(CASE_DIR)/adder.v
link_design adder

# Constrain the inputs at the clock edge
# The carry output gets a load as in the block, which makes the carry-to-sum arc the late one.
create_clock -name clk -period 500 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b c}]
set_load 2 [get_nets carry_n]

# Write the setup time of each input edge from the flat timing
set out [open $::env(CASE_FLAT) w]
foreach port {a b c} {
  foreach edge {rise fall} {
    set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay max]
    puts $out "$port\t$edge\t[format %.2f [expr {500 - [get_property $path slack]}]]"
  }
}
close $out
report_checks -fall_from [get_ports c] -path_delay max -format full -digits 2

# Write the model
write_timing_model -library_name adder -cell_name adder $::env(CASE_MODEL)
