include = "signoff/mitosis_hdr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mitosis_hdr/1_synth.v"
def = "build/mitosis_hdr/6_final.def"
gds = "build/mitosis_hdr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mitosis_hdr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mitosis_hdr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "sad_tile"
lef = "build/sad_tile/views/sad_tile.lef"
gds = "build/sad_tile/6_final.gds"
lib = { slow = "build/sad_tile/views/sad_tile_ss.lib", typical = "build/sad_tile/views/sad_tile_tt.lib", fast = "build/sad_tile/views/sad_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock gate to another"
