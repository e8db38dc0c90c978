include = "signoff/sad_tile.limits.toml"
design = "designs/sad_tile.json"

[files]
synth = "build/sad_tile/1_synth.v"
def = "build/sad_tile/8_final.def"
gds = "build/sad_tile/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sad_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sad_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# The tile's port budgets are the implementation's: the outside takes 700 ps
# of every nanosecond, in and out.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# release 1.1: power of the tile on the workload at TT, 10% below release 1.0's 5.305 mW
[[goal]]
figure = "power_mw"
max = 4.75
