include = "signoff/lsc_tile.limits.toml"
design = "designs/lsc_tile.json"

[files]
synth = "build/lsc_tile/synth/lsc_tile.v"
def = "build/lsc_tile/final/lsc_tile.def"
gds = "build/lsc_tile/final/lsc_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/lsc_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsc_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# tile port budgets, derived in the tile constraints' notes
[[timing.port]]
name = "*"
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lane_*"
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "req_*"
output_ns = [0.0, 0.400]

[[timing.port]]
name = "busy"
output_ns = [0.0, 0.400]

[[timing.port]]
name = "pass_error*"
output_ns = [0.0, 0.400]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each change of clock branch and one at the end of each chain"
