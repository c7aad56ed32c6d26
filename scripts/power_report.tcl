# Standard-cell power of a layout from simulated activity

set platform $::env(FLOW_HOME)/platforms/asap7
set root [file dirname [file dirname [file normalize [info script]]]]

# Libraries of the typical corner
foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_*.lib*]] {
  if {![string match *FAKE* $path]} {
    read_liberty $path
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_liberty $root/views/pvt_sensor_tt.lib

# Layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $root/views/pvt_sensor.lef
read_def $::env(POWER_DEF)

# Parasitics, extracted where the layout is routed
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "power_report: parasitics estimated from the placement"
}

# Port loads and drivers, as in the constraints
foreach port [get_ports -quiet *] {
  if {[get_property $port direction] eq "output"} {
    set_load 4.0 $port
  }
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Take every toggle from the simulation
# The timer would run a clock on the clk port at its full rate through every clock gate and
# hide what the idle run measures, so the clock it needs for the activity files is virtual.
create_clock -name activity -period 740.7

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
