# Buchu-LDM block sign-off
include = "signoff/ldm.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ldm_top.v"
def = "build/flow/results/asap7/ldm/base/6_final.def"
gds = "build/flow/results/asap7/ldm/base/6_final.gds"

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the board reset is asynchronous and enters only the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"
