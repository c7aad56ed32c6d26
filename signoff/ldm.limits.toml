# Buchu-LDM sign-off limits, from the hand-off sheet
kind = "block"
kit = "asap7"

# planned size is about 80,000 cells; this is the ceiling for synthesis
cells = 160000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for IR analysis at full rate
[power]
macro_mw.fakeram_256x128 = 1.1
macro_mw.fakeram7_64x256 = 0.7
macro_mw.pvt_sensor = 0.4

# sensor clock, core clock divided by 16
[[timing.clock]]
name = "clk_sns"
modes = ["func"]
period_ns = 11.852
uncertainty_ns = [0.008, 0.022]

# forwarded sensor clock at the power manager's pins, the sensor clock itself
[[timing.clock]]
name = "pm_clk"
modes = ["func"]
period_ns = 11.852
uncertainty_ns = [0.008, 0.022]

# core clock, 1.35 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

# west, ingress from the DMA engine
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.33]
output_ns = [0.0, 0.33]

# south, short-window records from the abutting match engine
[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.26]

# east, sequences to the abutting entropy coder
[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.26]
output_ns = [0.0, 0.26]

# north, AXI4 read to the NoC port across a channel
[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# south, sensor codes and alarm to the far power manager, on the sensor clock
[[timing.port]]
name = "pm_*"
modes = ["func"]
output_ns = [0.0, 0.40]

# tester budgets in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drivers and loads at every port
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained throughput on the bench workload
[[goal]]
figure = "bench_insert_bytes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_match_bytes_per_cycle"
min = 16.0

# outline fixed at RTL freeze: die 434.43 x 289.71 um from 62% starting utilization at 3:2
[[goal]]
figure = "die_area_um2"
max = 125860
