include = ["signoff/cuphea_lsc.limits.toml", "flow/cuphea_lsc/bump_sources.toml"]
design = "designs/cuphea_lsc.json"
patience = 3

[files]
synth = "build/cuphea_lsc/synth/cuphea_lsc.v"
def = "build/cuphea_lsc/final/cuphea_lsc.def"
gds = "build/cuphea_lsc/final/cuphea_lsc.gds"

[[mode]]
name = "func"
sdc = ["constraints/cuphea_lsc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cuphea_lsc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cuphea_lsc/bist.sdc"]

# the layout's copy of the table abstract, with room in front of the pins
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
lef = "build/cuphea_lsc/macros/fakeregfile_128x64.lef"

[[macro]]
name = "lsc_tile"
lef = "build/lsc_tile/views/lsc_tile.lef"
gds = "build/lsc_tile/final/lsc_tile.gds"
lib = { slow = "build/lsc_tile/views/lsc_tile_slow.lib", fast = "build/lsc_tile/views/lsc_tile_fast.lib", typical = "build/lsc_tile/views/lsc_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

# the project's own port budgets: the AHB reset keeps the AHB budget, scan
# shifts at 5 ns with 1 ns each way, and every port's driver and load
[[timing.port]]
name = "hresetn"
modes = ["func", "bist"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# a stuck cell in every table, which the BIST runs must report
[[fault]]
patch = "tests/faults/table_stuck_bit.patch"
fails = "bench"
