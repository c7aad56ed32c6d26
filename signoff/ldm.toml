# Buchu-LDM block sign-off
include = "signoff/ldm.limits.toml"
design = "design.json"

# The layout has about 165,000 cells, twice the size of the 80,000-cell block that the
# command's time-outs suit. The constraint audit took 74 minutes on one build machine and
# did not finish within its 60-minute time-out on another, so every time-out is tripled.
patience = 3

[files]
synth = "build/synth/ldm_top.v"
def = "build/flow/results/asap7/ldm/base/6_final.def"
gds = "build/flow/results/asap7/ldm/base/6_final.gds"

# Feed points where the top's M8 straps, 43.2 um apart for each rail, cross the M7 straps
# (plan, Power grid and IR drop). Written by make sensor-ir-sources from the final DEF.
[power]
sources.VDD = [["M7", 9.12, 15.12], ["M7", 9.12, 58.32], ["M7", 9.12, 101.52], ["M7", 9.12, 144.72], ["M7", 9.12, 187.92], ["M7", 9.12, 231.12], ["M7", 9.12, 274.32], ["M7", 19.92, 15.12], ["M7", 19.92, 58.32], ["M7", 19.92, 101.52], ["M7", 19.92, 144.72], ["M7", 19.92, 187.92], ["M7", 19.92, 231.12], ["M7", 19.92, 274.32], ["M7", 30.72, 15.12], ["M7", 30.72, 58.32], ["M7", 30.72, 101.52], ["M7", 30.72, 144.72], ["M7", 30.72, 187.92], ["M7", 30.72, 231.12], ["M7", 30.72, 274.32], ["M7", 41.52, 15.12], ["M7", 41.52, 58.32], ["M7", 41.52, 101.52], ["M7", 41.52, 144.72], ["M7", 41.52, 187.92], ["M7", 41.52, 231.12], ["M7", 41.52, 274.32], ["M7", 52.32, 15.12], ["M7", 52.32, 58.32], ["M7", 52.32, 101.52], ["M7", 52.32, 144.72], ["M7", 52.32, 187.92], ["M7", 52.32, 231.12], ["M7", 52.32, 274.32], ["M7", 63.12, 15.12], ["M7", 63.12, 58.32], ["M7", 63.12, 101.52], ["M7", 63.12, 144.72], ["M7", 63.12, 187.92], ["M7", 63.12, 231.12], ["M7", 63.12, 274.32], ["M7", 73.92, 15.12], ["M7", 73.92, 58.32], ["M7", 73.92, 101.52], ["M7", 73.92, 144.72], ["M7", 73.92, 187.92], ["M7", 73.92, 231.12], ["M7", 73.92, 274.32], ["M7", 84.72, 15.12], ["M7", 84.72, 58.32], ["M7", 84.72, 101.52], ["M7", 84.72, 144.72], ["M7", 84.72, 187.92], ["M7", 84.72, 231.12], ["M7", 84.72, 274.32], ["M7", 95.52, 15.12], ["M7", 95.52, 58.32], ["M7", 95.52, 101.52], ["M7", 95.52, 144.72], ["M7", 95.52, 187.92], ["M7", 95.52, 231.12], ["M7", 95.52, 274.32], ["M7", 106.32, 15.12], ["M7", 106.32, 58.32], ["M7", 106.32, 101.52], ["M7", 106.32, 144.72], ["M7", 106.32, 187.92], ["M7", 106.32, 231.12], ["M7", 106.32, 274.32], ["M7", 117.12, 15.12], ["M7", 117.12, 58.32], ["M7", 117.12, 101.52], ["M7", 117.12, 144.72], ["M7", 117.12, 187.92], ["M7", 117.12, 231.12], ["M7", 117.12, 274.32], ["M7", 127.92, 15.12], ["M7", 127.92, 58.32], ["M7", 127.92, 101.52], ["M7", 127.92, 144.72], ["M7", 127.92, 187.92], ["M7", 127.92, 231.12], ["M7", 127.92, 274.32], ["M7", 138.72, 15.12], ["M7", 138.72, 58.32], ["M7", 138.72, 101.52], ["M7", 138.72, 144.72], ["M7", 138.72, 187.92], ["M7", 138.72, 231.12], ["M7", 138.72, 274.32], ["M7", 149.52, 15.12], ["M7", 149.52, 58.32], ["M7", 149.52, 101.52], ["M7", 149.52, 144.72], ["M7", 149.52, 187.92], ["M7", 149.52, 231.12], ["M7", 149.52, 274.32], ["M7", 160.32, 15.12], ["M7", 160.32, 58.32], ["M7", 160.32, 101.52], ["M7", 160.32, 144.72], ["M7", 160.32, 187.92], ["M7", 160.32, 231.12], ["M7", 160.32, 274.32], ["M7", 171.12, 15.12], ["M7", 171.12, 58.32], ["M7", 171.12, 101.52], ["M7", 171.12, 144.72], ["M7", 171.12, 187.92], ["M7", 171.12, 231.12], ["M7", 171.12, 274.32], ["M7", 181.92, 15.12], ["M7", 181.92, 58.32], ["M7", 181.92, 101.52], ["M7", 181.92, 144.72], ["M7", 181.92, 187.92], ["M7", 181.92, 231.12], ["M7", 181.92, 274.32], ["M7", 192.72, 15.12], ["M7", 192.72, 58.32], ["M7", 192.72, 101.52], ["M7", 192.72, 144.72], ["M7", 192.72, 187.92], ["M7", 192.72, 231.12], ["M7", 192.72, 274.32], ["M7", 203.52, 15.12], ["M7", 203.52, 58.32], ["M7", 203.52, 101.52], ["M7", 203.52, 144.72], ["M7", 203.52, 187.92], ["M7", 203.52, 231.12], ["M7", 203.52, 274.32], ["M7", 214.32, 15.12], ["M7", 214.32, 58.32], ["M7", 214.32, 101.52], ["M7", 214.32, 144.72], ["M7", 214.32, 187.92], ["M7", 214.32, 231.12], ["M7", 214.32, 274.32], ["M7", 225.12, 15.12], ["M7", 225.12, 58.32], ["M7", 225.12, 101.52], ["M7", 225.12, 144.72], ["M7", 225.12, 187.92], ["M7", 225.12, 231.12], ["M7", 225.12, 274.32], ["M7", 235.92, 15.12], ["M7", 235.92, 58.32], ["M7", 235.92, 101.52], ["M7", 235.92, 144.72], ["M7", 235.92, 187.92], ["M7", 235.92, 231.12], ["M7", 235.92, 274.32], ["M7", 246.72, 15.12], ["M7", 246.72, 58.32], ["M7", 246.72, 101.52], ["M7", 246.72, 144.72], ["M7", 246.72, 187.92], ["M7", 246.72, 231.12], ["M7", 246.72, 274.32], ["M7", 257.52, 15.12], ["M7", 257.52, 58.32], ["M7", 257.52, 101.52], ["M7", 257.52, 144.72], ["M7", 257.52, 187.92], ["M7", 257.52, 231.12], ["M7", 257.52, 274.32], ["M7", 268.32, 15.12], ["M7", 268.32, 58.32], ["M7", 268.32, 101.52], ["M7", 268.32, 144.72], ["M7", 268.32, 187.92], ["M7", 268.32, 231.12], ["M7", 268.32, 274.32], ["M7", 279.12, 15.12], ["M7", 279.12, 58.32], ["M7", 279.12, 101.52], ["M7", 279.12, 144.72], ["M7", 279.12, 187.92], ["M7", 279.12, 231.12], ["M7", 279.12, 274.32], ["M7", 289.92, 15.12], ["M7", 289.92, 58.32], ["M7", 289.92, 101.52], ["M7", 289.92, 144.72], ["M7", 289.92, 187.92], ["M7", 289.92, 231.12], ["M7", 289.92, 274.32], ["M7", 300.72, 15.12], ["M7", 300.72, 58.32], ["M7", 300.72, 101.52], ["M7", 300.72, 144.72], ["M7", 300.72, 187.92], ["M7", 300.72, 231.12], ["M7", 300.72, 274.32], ["M7", 311.52, 15.12], ["M7", 311.52, 58.32], ["M7", 311.52, 101.52], ["M7", 311.52, 144.72], ["M7", 311.52, 187.92], ["M7", 311.52, 231.12], ["M7", 311.52, 274.32], ["M7", 322.32, 15.12], ["M7", 322.32, 58.32], ["M7", 322.32, 101.52], ["M7", 322.32, 144.72], ["M7", 322.32, 187.92], ["M7", 322.32, 231.12], ["M7", 322.32, 274.32], ["M7", 333.12, 15.12], ["M7", 333.12, 58.32], ["M7", 333.12, 101.52], ["M7", 333.12, 144.72], ["M7", 333.12, 187.92], ["M7", 333.12, 231.12], ["M7", 333.12, 274.32], ["M7", 343.92, 15.12], ["M7", 343.92, 58.32], ["M7", 343.92, 101.52], ["M7", 343.92, 144.72], ["M7", 343.92, 187.92], ["M7", 343.92, 231.12], ["M7", 343.92, 274.32], ["M7", 354.72, 15.12], ["M7", 354.72, 58.32], ["M7", 354.72, 101.52], ["M7", 354.72, 144.72], ["M7", 354.72, 187.92], ["M7", 354.72, 231.12], ["M7", 354.72, 274.32], ["M7", 365.52, 15.12], ["M7", 365.52, 58.32], ["M7", 365.52, 101.52], ["M7", 365.52, 144.72], ["M7", 365.52, 187.92], ["M7", 365.52, 231.12], ["M7", 365.52, 274.32], ["M7", 376.32, 15.12], ["M7", 376.32, 58.32], ["M7", 376.32, 101.52], ["M7", 376.32, 144.72], ["M7", 376.32, 187.92], ["M7", 376.32, 231.12], ["M7", 376.32, 274.32], ["M7", 387.12, 15.12], ["M7", 387.12, 58.32], ["M7", 387.12, 101.52], ["M7", 387.12, 144.72], ["M7", 387.12, 187.92], ["M7", 387.12, 231.12], ["M7", 387.12, 274.32], ["M7", 397.92, 15.12], ["M7", 397.92, 58.32], ["M7", 397.92, 101.52], ["M7", 397.92, 144.72], ["M7", 397.92, 187.92], ["M7", 397.92, 231.12], ["M7", 397.92, 274.32], ["M7", 408.72, 15.12], ["M7", 408.72, 58.32], ["M7", 408.72, 101.52], ["M7", 408.72, 144.72], ["M7", 408.72, 187.92], ["M7", 408.72, 231.12], ["M7", 408.72, 274.32], ["M7", 419.52, 15.12], ["M7", 419.52, 58.32], ["M7", 419.52, 101.52], ["M7", 419.52, 144.72], ["M7", 419.52, 187.92], ["M7", 419.52, 231.12], ["M7", 419.52, 274.32]]
sources.VSS = [["M7", 8.48, 36.72], ["M7", 8.48, 79.92], ["M7", 8.48, 123.12], ["M7", 8.48, 166.32], ["M7", 8.48, 209.52], ["M7", 8.48, 252.72], ["M7", 19.28, 36.72], ["M7", 19.28, 79.92], ["M7", 19.28, 123.12], ["M7", 19.28, 166.32], ["M7", 19.28, 209.52], ["M7", 19.28, 252.72], ["M7", 30.08, 36.72], ["M7", 30.08, 79.92], ["M7", 30.08, 123.12], ["M7", 30.08, 166.32], ["M7", 30.08, 209.52], ["M7", 30.08, 252.72], ["M7", 40.88, 36.72], ["M7", 40.88, 79.92], ["M7", 40.88, 123.12], ["M7", 40.88, 166.32], ["M7", 40.88, 209.52], ["M7", 40.88, 252.72], ["M7", 51.68, 36.72], ["M7", 51.68, 79.92], ["M7", 51.68, 123.12], ["M7", 51.68, 166.32], ["M7", 51.68, 209.52], ["M7", 51.68, 252.72], ["M7", 62.48, 36.72], ["M7", 62.48, 79.92], ["M7", 62.48, 123.12], ["M7", 62.48, 166.32], ["M7", 62.48, 209.52], ["M7", 62.48, 252.72], ["M7", 73.28, 36.72], ["M7", 73.28, 79.92], ["M7", 73.28, 123.12], ["M7", 73.28, 166.32], ["M7", 73.28, 209.52], ["M7", 73.28, 252.72], ["M7", 84.08, 36.72], ["M7", 84.08, 79.92], ["M7", 84.08, 123.12], ["M7", 84.08, 166.32], ["M7", 84.08, 209.52], ["M7", 84.08, 252.72], ["M7", 94.88, 36.72], ["M7", 94.88, 79.92], ["M7", 94.88, 123.12], ["M7", 94.88, 166.32], ["M7", 94.88, 209.52], ["M7", 94.88, 252.72], ["M7", 105.68, 36.72], ["M7", 105.68, 79.92], ["M7", 105.68, 123.12], ["M7", 105.68, 166.32], ["M7", 105.68, 209.52], ["M7", 105.68, 252.72], ["M7", 116.48, 36.72], ["M7", 116.48, 79.92], ["M7", 116.48, 123.12], ["M7", 116.48, 166.32], ["M7", 116.48, 209.52], ["M7", 116.48, 252.72], ["M7", 127.28, 36.72], ["M7", 127.28, 79.92], ["M7", 127.28, 123.12], ["M7", 127.28, 166.32], ["M7", 127.28, 209.52], ["M7", 127.28, 252.72], ["M7", 138.08, 36.72], ["M7", 138.08, 79.92], ["M7", 138.08, 123.12], ["M7", 138.08, 166.32], ["M7", 138.08, 209.52], ["M7", 138.08, 252.72], ["M7", 148.88, 36.72], ["M7", 148.88, 79.92], ["M7", 148.88, 123.12], ["M7", 148.88, 166.32], ["M7", 148.88, 209.52], ["M7", 148.88, 252.72], ["M7", 159.68, 36.72], ["M7", 159.68, 79.92], ["M7", 159.68, 123.12], ["M7", 159.68, 166.32], ["M7", 159.68, 209.52], ["M7", 159.68, 252.72], ["M7", 170.48, 36.72], ["M7", 170.48, 79.92], ["M7", 170.48, 123.12], ["M7", 170.48, 166.32], ["M7", 170.48, 209.52], ["M7", 170.48, 252.72], ["M7", 181.28, 36.72], ["M7", 181.28, 79.92], ["M7", 181.28, 123.12], ["M7", 181.28, 166.32], ["M7", 181.28, 209.52], ["M7", 181.28, 252.72], ["M7", 192.08, 36.72], ["M7", 192.08, 79.92], ["M7", 192.08, 123.12], ["M7", 192.08, 166.32], ["M7", 192.08, 209.52], ["M7", 192.08, 252.72], ["M7", 202.88, 36.72], ["M7", 202.88, 79.92], ["M7", 202.88, 123.12], ["M7", 202.88, 166.32], ["M7", 202.88, 209.52], ["M7", 202.88, 252.72], ["M7", 213.68, 36.72], ["M7", 213.68, 79.92], ["M7", 213.68, 123.12], ["M7", 213.68, 166.32], ["M7", 213.68, 209.52], ["M7", 213.68, 252.72], ["M7", 224.48, 36.72], ["M7", 224.48, 79.92], ["M7", 224.48, 123.12], ["M7", 224.48, 166.32], ["M7", 224.48, 209.52], ["M7", 224.48, 252.72], ["M7", 235.28, 36.72], ["M7", 235.28, 79.92], ["M7", 235.28, 123.12], ["M7", 235.28, 166.32], ["M7", 235.28, 209.52], ["M7", 235.28, 252.72], ["M7", 246.08, 36.72], ["M7", 246.08, 79.92], ["M7", 246.08, 123.12], ["M7", 246.08, 166.32], ["M7", 246.08, 209.52], ["M7", 246.08, 252.72], ["M7", 256.88, 36.72], ["M7", 256.88, 79.92], ["M7", 256.88, 123.12], ["M7", 256.88, 166.32], ["M7", 256.88, 209.52], ["M7", 256.88, 252.72], ["M7", 267.68, 36.72], ["M7", 267.68, 79.92], ["M7", 267.68, 123.12], ["M7", 267.68, 166.32], ["M7", 267.68, 209.52], ["M7", 267.68, 252.72], ["M7", 278.48, 36.72], ["M7", 278.48, 79.92], ["M7", 278.48, 123.12], ["M7", 278.48, 166.32], ["M7", 278.48, 209.52], ["M7", 278.48, 252.72], ["M7", 289.28, 36.72], ["M7", 289.28, 79.92], ["M7", 289.28, 123.12], ["M7", 289.28, 166.32], ["M7", 289.28, 209.52], ["M7", 289.28, 252.72], ["M7", 300.08, 36.72], ["M7", 300.08, 79.92], ["M7", 300.08, 123.12], ["M7", 300.08, 166.32], ["M7", 300.08, 209.52], ["M7", 300.08, 252.72], ["M7", 310.88, 36.72], ["M7", 310.88, 79.92], ["M7", 310.88, 123.12], ["M7", 310.88, 166.32], ["M7", 310.88, 209.52], ["M7", 310.88, 252.72], ["M7", 321.68, 36.72], ["M7", 321.68, 79.92], ["M7", 321.68, 123.12], ["M7", 321.68, 166.32], ["M7", 321.68, 209.52], ["M7", 321.68, 252.72], ["M7", 332.48, 36.72], ["M7", 332.48, 79.92], ["M7", 332.48, 123.12], ["M7", 332.48, 166.32], ["M7", 332.48, 209.52], ["M7", 332.48, 252.72], ["M7", 343.28, 36.72], ["M7", 343.28, 79.92], ["M7", 343.28, 123.12], ["M7", 343.28, 166.32], ["M7", 343.28, 209.52], ["M7", 343.28, 252.72], ["M7", 354.08, 36.72], ["M7", 354.08, 79.92], ["M7", 354.08, 123.12], ["M7", 354.08, 166.32], ["M7", 354.08, 209.52], ["M7", 354.08, 252.72], ["M7", 364.88, 36.72], ["M7", 364.88, 79.92], ["M7", 364.88, 123.12], ["M7", 364.88, 166.32], ["M7", 364.88, 209.52], ["M7", 364.88, 252.72], ["M7", 375.68, 36.72], ["M7", 375.68, 79.92], ["M7", 375.68, 123.12], ["M7", 375.68, 166.32], ["M7", 375.68, 209.52], ["M7", 375.68, 252.72], ["M7", 386.48, 36.72], ["M7", 386.48, 79.92], ["M7", 386.48, 123.12], ["M7", 386.48, 166.32], ["M7", 386.48, 209.52], ["M7", 386.48, 252.72], ["M7", 397.28, 36.72], ["M7", 397.28, 79.92], ["M7", 397.28, 123.12], ["M7", 397.28, 166.32], ["M7", 397.28, 209.52], ["M7", 397.28, 252.72], ["M7", 408.08, 36.72], ["M7", 408.08, 79.92], ["M7", 408.08, 123.12], ["M7", 408.08, 166.32], ["M7", 408.08, 209.52], ["M7", 408.08, 252.72], ["M7", 418.88, 36.72], ["M7", 418.88, 79.92], ["M7", 418.88, 123.12], ["M7", 418.88, 166.32], ["M7", 418.88, 209.52], ["M7", 418.88, 252.72]]

[[mode]]
name = "func"
sdc = ["flow/ldm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ldm_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["views/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor_ss.lib", typical = "views/pvt_sensor_tt.lib", fast = "views/pvt_sensor_ff.lib" }
model = ["views/pvt_sensor_env.sv", "views/pvt_sensor.v"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses from one clock-gate group to the next"

[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
  "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_arburst", "m_axi_arsize", "m_axi_arid[1]",
  "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]",
  "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]"]
reason = "reads are 64-byte aligned INCR bursts of one to four lines, and the ID carries the lane number of two lanes"

[[allow]]
what = "constant_output"
names = ["seq_tdata[24]", "seq_tdata[25]", "seq_tdata[26]", "seq_tdata[27]", "seq_tdata[28]",
  "seq_tdata[29]", "seq_tdata[30]", "seq_tdata[31]", "seq_tdata[56]", "seq_tdata[57]",
  "seq_tdata[58]", "seq_tdata[59]", "seq_tdata[60]", "seq_tdata[61]", "seq_tdata[62]",
  "seq_tdata[63]", "seq_tdata[89]", "seq_tdata[90]", "seq_tdata[91]", "seq_tdata[92]",
  "seq_tdata[93]", "seq_tdata[94]", "seq_tdata[95]", "seq_tdata[97]",
  "seq_tdata[98]", "seq_tdata[99]", "seq_tdata[100]", "seq_tdata[101]", "seq_tdata[102]",
  "seq_tdata[103]", "seq_tdata[104]", "seq_tdata[105]", "seq_tdata[106]", "seq_tdata[107]",
  "seq_tdata[108]", "seq_tdata[109]", "seq_tdata[110]", "seq_tdata[111]", "seq_tdata[112]",
  "seq_tdata[113]", "seq_tdata[114]", "seq_tdata[115]", "seq_tdata[116]", "seq_tdata[117]",
  "seq_tdata[118]", "seq_tdata[119]", "seq_tdata[120]", "seq_tdata[121]", "seq_tdata[122]",
  "seq_tdata[123]", "seq_tdata[124]", "seq_tdata[125]", "seq_tdata[126]", "seq_tdata[127]"]
reason = "positions and lengths are 24 bits and offsets 25 bits, so the top bits of each sequence field and the reserved bits 127:97 are zero"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast", "m_axi_rresp[0]"]
reason = "the burst length is known from the request, and EXOKAY is taken as OKAY, so only rresp[1] tells an error"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the board reset is asynchronous and enters only the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and the test pin of every inferred clock gate is tied to test_mode in layout"
