# Buchu-LDM scan shift mode
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Shift clock at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift state
# test_mode opens every clock gate, so the sensor gate passes clk itself and no divided clock exists here.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Forwarded clock at the power manager's pin
# Name the master, because no clock is defined on the gate output here and the timer's search
# for an unnamed master loops forever on the clock gate's own clock pin.
set sensor_gate [get_pins -hierarchical *u_gate_sensor*u_icg/GCLK]
create_generated_clock -name pm_clk -source $sensor_gate -master_clock clk -divide_by 1 [get_ports pm_clk]
set_clock_uncertainty -setup 22 [get_clocks pm_clk]
set_clock_uncertainty -hold 8 [get_clocks pm_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM macros
# Their views are typical only, so their delays take 10% each way instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Tester budgets
set outside [at_mean_arrival clk]
set tester_inputs [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tuser* m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rid* seq_tready sw_tvalid sw_tdata* sw_tlast scan_in*}]
set tester_outputs [get_ports {in_tready m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arid* m_axi_rready seq_tvalid seq_tdata* seq_tlast sw_tready scan_out*}]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 3000 $tester_outputs
set_output_delay {*}$outside -min 0 $tester_outputs
set_output_delay -clock pm_clk -max 3000 [get_ports {pm_temp* pm_volt* pm_alarm pm_valid}]
set_output_delay -clock pm_clk -min 0 [get_ports {pm_temp* pm_volt* pm_alarm pm_valid}]

# Asynchronous reset
# rst_n only enters the two-flop reset synchronizer, so it gets a bound instead of a budget.
set_max_delay -ignore_clock_latency 3000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
