# Buchu-LDM synthesis (gatesyn)

set out_dir $::env(SYNTH_OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

# Read the slow-corner cells, first library sets the units
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]
    foreach file [lsort $found] {
      if {[string match *FAKE* $file]} { continue }
      read_liberty $file
    }
  }
}

# Read the macros last
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty views/pvt_sensor_ss.lib

# Keep out cells without a scan twin and the platform's congestion cells
# DFFHQx4 has no scan flop of the same polarity, so every register must map to DFFHQN for the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHLx* DLLx*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Read the RTL
set sources [lsearch -all -inline -not [lsort [glob rtl/ldm_*.sv]] rtl/ldm_pkg.sv]
read_rtl -top ldm_top rtl/ldm_pkg.sv {*}$sources

# Keep every register by name for the equivalence and sign-off checks
set_register_policy keep
set_keep_registers

set_thread_count $threads
read_sdc -read_dir /opt/signoff flow/ldm_func.sdc

# Gate enabled registers in groups of 16 or more
# The inferred gates tie SE low; the layout flow joins SE to test_mode so that scan shift clocks every flop.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 16

synthesize -effort high -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.txt
write_hints $out_dir/hints
write_netlist $out_dir/ldm_top.v
