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

# The tile's port budgets are the implementation's: the outside takes 600 ps
# of the 909 ps cycle, in and out, as the functional SDC gives them.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# release 1.4: the 1.1 GHz grade, whose SDC period the bench and the power
# workload run at
[[goal]]
figure = "period_ns"
max = 0.909

# Release 1.1 set the tile's power on the workload at TT to at most 4.75 mW,
# 10% below release 1.0's 5.305 mW, at 1.0 GHz. The workload now runs at the
# SDC's period, so power rises with the clock: the goal is the same bound as
# energy per cycle, power times the period, in pJ.
[[goal]]
figure = "energy_per_cycle_pj"
value = "power_mw * period_ns"
max = 4.75
