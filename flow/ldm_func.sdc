# Buchu-LDM functional mode
# Times in ps, loads in fF.

source /opt/signoff/sdc.tcl

# Core clock
set clk_period 740.7
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Sensor clock, one clk pulse in 16 through the divider's clock gate
set sensor_gate [get_pins -hierarchical *u_gate_sensor*u_icg/GCLK]
create_generated_clock -name clk_sns -source [get_ports clk] -edges {1 2 33} $sensor_gate
set_clock_uncertainty -setup 22 [get_clocks clk_sns]
set_clock_uncertainty -hold 8 [get_clocks clk_sns]

# Forwarded sensor clock at the power manager's pin
create_generated_clock -name pm_clk -source $sensor_gate -master_clock clk_sns -divide_by 1 [get_ports pm_clk]
set_clock_uncertainty -setup 22 [get_clocks pm_clk]
set_clock_uncertainty -hold 8 [get_clocks pm_clk]

# Test pins held in functional mode
# Scan shift and clock-gate bypass are off in this mode, so their paths are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Port budgets from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# West ingress from the DMA engine
set_input_delay {*}$outside -max 330 [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tuser*}]
set_input_delay {*}$outside -min 0 [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast in_tuser*}]
set_output_delay {*}$outside -max 330 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# North AXI read master to the NoC port
set_input_delay {*}$outside -max 400 [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rid*}]
set_input_delay {*}$outside -min 0 [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rid*}]
set_output_delay {*}$outside -max 400 [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arid* m_axi_rready}]
set_output_delay {*}$outside -min 0 [get_ports {m_axi_arvalid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arid* m_axi_rready}]

# East sequences to the entropy coder
set_input_delay {*}$outside -max 260 [get_ports seq_tready]
set_input_delay {*}$outside -min 0 [get_ports seq_tready]
set_output_delay {*}$outside -max 260 [get_ports {seq_tvalid seq_tdata* seq_tlast}]
set_output_delay {*}$outside -min 0 [get_ports {seq_tvalid seq_tdata* seq_tlast}]

# South short-window records from the neighbour match engine
set_input_delay {*}$outside -max 260 [get_ports {sw_tvalid sw_tdata* sw_tlast}]
set_input_delay {*}$outside -min 0 [get_ports {sw_tvalid sw_tdata* sw_tlast}]
set_output_delay {*}$outside -max 260 [get_ports sw_tready]
set_output_delay {*}$outside -min 0 [get_ports sw_tready]

# South sensor codes to the power manager, timed against the forwarded clock
set_output_delay -clock pm_clk -max 400 [get_ports {pm_temp* pm_volt* pm_alarm pm_valid}]
set_output_delay -clock pm_clk -min 0 [get_ports {pm_temp* pm_volt* pm_alarm pm_valid}]

# Asynchronous reset
# rst_n only enters the two-flop reset synchronizer, so it gets a bound instead of a budget.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Scan data pins
set_input_delay {*}$outside -max 330 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 330 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Cut setup from scan_in and keep its hold. With scan_en and test_mode at 0, scan_in changes
# nothing that the block does: the equivalence check of the placed netlist (make eqcheck-layout,
# both pins held at 0) proves it equal to the RTL, which never reads scan_in.
set_false_path -setup -from [get_ports scan_in*]

# Cut setup to scan_out and keep its hold. In this mode scan_out has no function (the RTL
# ties it to 0), and the integration notes (Scan) leave it to the tester in shift mode.
set_false_path -setup -to [get_ports scan_out*]
