# Buchu-LDM unit synthesis (gatesyn)

set unit $::env(UNIT)
set out_dir $::env(UNIT_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set params [expr {[info exists ::env(UNIT_PARAMS)] ? $::env(UNIT_PARAMS) : ""}]

# Read the same libraries as the whole netlist
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    foreach file [lsort $found] {
      if {[string match *FAKE* $file]} { continue }
      read_liberty $file
    }
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty views/pvt_sensor_ss.lib

# Keep the dont-use list of the whole netlist
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the RTL with the unit as top and the parameters of its instance
set sources [lsearch -all -inline -not [lsort [glob rtl/ldm_*.sv]] rtl/ldm_pkg.sv]
set options {}
foreach pair $params {
  lappend options -parameter $pair
}
read_rtl -top $unit {*}$options rtl/ldm_pkg.sv {*}$sources

set_register_policy keep
set_keep_registers
set_thread_count $threads

# Time the unit at the mission clock on its own clock port
# The block's constraints name top-level ports that a unit lacks, so only the clock is set here.
# Its ports are timed as register ends, so that enables from them can still take a clock gate.
if {$unit eq "ldm_top"} {
  read_sdc -read_dir /opt/signoff flow/ldm_func.sdc
} else {
  create_clock -name clk -period 740.7 [get_ports clk]
  set_clock_uncertainty -setup 22 [get_clocks clk]
  set_clock_uncertainty -hold 8 [get_clocks clk]
  set_input_delay 0 -clock clk [all_inputs -no_clocks]
  set_output_delay 0 -clock clk [all_outputs]
}

set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

synthesize -effort high
report_results
report_cell_usage > $out_dir/cell_usage.txt
write_register_record $out_dir/registers.txt
