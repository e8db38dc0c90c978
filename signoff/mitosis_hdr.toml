include = "signoff/mitosis_hdr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mitosis_hdr/1_synth.v"
def = "build/mitosis_hdr/8_final.def"
gds = "build/mitosis_hdr/8_final.gds"

[power]
# The chip's bumps on the M9 straps, as feed_points in the layout settings
# gives them; the floorplan check holds the two lists equal.
sources.VDD = [
    ["M9", 9.540, 11.500], ["M9", 9.540, 17.500], ["M9", 9.540, 23.500], ["M9", 14.940, 11.500], ["M9", 14.940, 17.500], ["M9", 14.940, 23.500],
    ["M9", 58.140, 11.500], ["M9", 58.140, 17.500], ["M9", 58.140, 23.500], ["M9", 63.540, 11.500], ["M9", 63.540, 17.500], ["M9", 63.540, 23.500],
    ["M9", 68.940, 11.500], ["M9", 68.940, 17.500], ["M9", 68.940, 23.500], ["M9", 106.740, 11.500], ["M9", 106.740, 17.500], ["M9", 106.740, 23.500],
    ["M9", 112.140, 11.500], ["M9", 112.140, 17.500], ["M9", 112.140, 23.500], ["M9", 117.540, 11.500], ["M9", 117.540, 17.500], ["M9", 117.540, 23.500],
    ["M9", 155.340, 11.500], ["M9", 155.340, 17.500], ["M9", 155.340, 23.500], ["M9", 160.740, 11.500], ["M9", 160.740, 17.500], ["M9", 160.740, 23.500],
    ["M9", 166.140, 11.500], ["M9", 166.140, 17.500], ["M9", 166.140, 23.500], ["M9", 209.340, 11.500], ["M9", 209.340, 17.500], ["M9", 209.340, 23.500],
    ["M9", 214.740, 11.500], ["M9", 214.740, 17.500], ["M9", 214.740, 23.500], ["M9", 9.540, 61.500], ["M9", 9.540, 67.500], ["M9", 9.540, 73.500],
    ["M9", 14.940, 61.500], ["M9", 14.940, 67.500], ["M9", 14.940, 73.500], ["M9", 58.140, 61.500], ["M9", 58.140, 67.500], ["M9", 58.140, 73.500],
    ["M9", 63.540, 61.500], ["M9", 63.540, 67.500], ["M9", 63.540, 73.500], ["M9", 68.940, 61.500], ["M9", 68.940, 67.500], ["M9", 68.940, 73.500],
    ["M9", 106.740, 61.500], ["M9", 106.740, 67.500], ["M9", 106.740, 73.500], ["M9", 112.140, 61.500], ["M9", 112.140, 67.500], ["M9", 112.140, 73.500],
    ["M9", 117.540, 61.500], ["M9", 117.540, 67.500], ["M9", 117.540, 73.500], ["M9", 155.340, 61.500], ["M9", 155.340, 67.500], ["M9", 155.340, 73.500],
    ["M9", 160.740, 61.500], ["M9", 160.740, 67.500], ["M9", 160.740, 73.500], ["M9", 166.140, 61.500], ["M9", 166.140, 67.500], ["M9", 166.140, 73.500],
    ["M9", 209.340, 61.500], ["M9", 209.340, 67.500], ["M9", 209.340, 73.500], ["M9", 214.740, 61.500], ["M9", 214.740, 67.500], ["M9", 214.740, 73.500],
    ["M9", 9.540, 111.500], ["M9", 9.540, 117.500], ["M9", 9.540, 123.500], ["M9", 14.940, 111.500], ["M9", 14.940, 117.500], ["M9", 14.940, 123.500],
    ["M9", 58.140, 111.500], ["M9", 58.140, 117.500], ["M9", 58.140, 123.500], ["M9", 63.540, 111.500], ["M9", 63.540, 117.500], ["M9", 63.540, 123.500],
    ["M9", 68.940, 111.500], ["M9", 68.940, 117.500], ["M9", 68.940, 123.500], ["M9", 106.740, 111.500], ["M9", 106.740, 117.500], ["M9", 106.740, 123.500],
    ["M9", 112.140, 111.500], ["M9", 112.140, 117.500], ["M9", 112.140, 123.500], ["M9", 117.540, 111.500], ["M9", 117.540, 117.500], ["M9", 117.540, 123.500],
    ["M9", 155.340, 111.500], ["M9", 155.340, 117.500], ["M9", 155.340, 123.500], ["M9", 160.740, 111.500], ["M9", 160.740, 117.500], ["M9", 160.740, 123.500],
    ["M9", 166.140, 111.500], ["M9", 166.140, 117.500], ["M9", 166.140, 123.500], ["M9", 209.340, 111.500], ["M9", 209.340, 117.500], ["M9", 209.340, 123.500],
    ["M9", 214.740, 111.500], ["M9", 214.740, 117.500], ["M9", 214.740, 123.500], ["M9", 9.540, 161.500], ["M9", 9.540, 167.500], ["M9", 9.540, 173.500],
    ["M9", 14.940, 161.500], ["M9", 14.940, 167.500], ["M9", 14.940, 173.500], ["M9", 58.140, 161.500], ["M9", 58.140, 167.500], ["M9", 58.140, 173.500],
    ["M9", 63.540, 161.500], ["M9", 63.540, 167.500], ["M9", 63.540, 173.500], ["M9", 68.940, 161.500], ["M9", 68.940, 167.500], ["M9", 68.940, 173.500],
    ["M9", 106.740, 161.500], ["M9", 106.740, 167.500], ["M9", 106.740, 173.500], ["M9", 112.140, 161.500], ["M9", 112.140, 167.500], ["M9", 112.140, 173.500],
    ["M9", 117.540, 161.500], ["M9", 117.540, 167.500], ["M9", 117.540, 173.500], ["M9", 155.340, 161.500], ["M9", 155.340, 167.500], ["M9", 155.340, 173.500],
    ["M9", 160.740, 161.500], ["M9", 160.740, 167.500], ["M9", 160.740, 173.500], ["M9", 166.140, 161.500], ["M9", 166.140, 167.500], ["M9", 166.140, 173.500],
    ["M9", 209.340, 161.500], ["M9", 209.340, 167.500], ["M9", 209.340, 173.500], ["M9", 214.740, 161.500], ["M9", 214.740, 167.500], ["M9", 214.740, 173.500],
    ["M9", 9.540, 211.500], ["M9", 9.540, 217.500], ["M9", 9.540, 223.500], ["M9", 14.940, 211.500], ["M9", 14.940, 217.500], ["M9", 14.940, 223.500],
    ["M9", 58.140, 211.500], ["M9", 58.140, 217.500], ["M9", 58.140, 223.500], ["M9", 63.540, 211.500], ["M9", 63.540, 217.500], ["M9", 63.540, 223.500],
    ["M9", 68.940, 211.500], ["M9", 68.940, 217.500], ["M9", 68.940, 223.500], ["M9", 106.740, 211.500], ["M9", 106.740, 217.500], ["M9", 106.740, 223.500],
    ["M9", 112.140, 211.500], ["M9", 112.140, 217.500], ["M9", 112.140, 223.500], ["M9", 117.540, 211.500], ["M9", 117.540, 217.500], ["M9", 117.540, 223.500],
    ["M9", 155.340, 211.500], ["M9", 155.340, 217.500], ["M9", 155.340, 223.500], ["M9", 160.740, 211.500], ["M9", 160.740, 217.500], ["M9", 160.740, 223.500],
    ["M9", 166.140, 211.500], ["M9", 166.140, 217.500], ["M9", 166.140, 223.500], ["M9", 209.340, 211.500], ["M9", 209.340, 217.500], ["M9", 209.340, 223.500],
    ["M9", 214.740, 211.500], ["M9", 214.740, 217.500], ["M9", 214.740, 223.500], ["M9", 9.540, 261.500], ["M9", 9.540, 267.500], ["M9", 9.540, 273.500],
    ["M9", 14.940, 261.500], ["M9", 14.940, 267.500], ["M9", 14.940, 273.500], ["M9", 58.140, 261.500], ["M9", 58.140, 267.500], ["M9", 58.140, 273.500],
    ["M9", 63.540, 261.500], ["M9", 63.540, 267.500], ["M9", 63.540, 273.500], ["M9", 68.940, 261.500], ["M9", 68.940, 267.500], ["M9", 68.940, 273.500],
    ["M9", 106.740, 261.500], ["M9", 106.740, 267.500], ["M9", 106.740, 273.500], ["M9", 112.140, 261.500], ["M9", 112.140, 267.500], ["M9", 112.140, 273.500],
    ["M9", 117.540, 261.500], ["M9", 117.540, 267.500], ["M9", 117.540, 273.500], ["M9", 155.340, 261.500], ["M9", 155.340, 267.500], ["M9", 155.340, 273.500],
    ["M9", 160.740, 261.500], ["M9", 160.740, 267.500], ["M9", 160.740, 273.500], ["M9", 166.140, 261.500], ["M9", 166.140, 267.500], ["M9", 166.140, 273.500],
    ["M9", 209.340, 261.500], ["M9", 209.340, 267.500], ["M9", 209.340, 273.500], ["M9", 214.740, 261.500], ["M9", 214.740, 267.500], ["M9", 214.740, 273.500],
    ["M9", 9.540, 311.500], ["M9", 9.540, 317.500], ["M9", 9.540, 323.500], ["M9", 14.940, 311.500], ["M9", 14.940, 317.500], ["M9", 14.940, 323.500],
    ["M9", 58.140, 311.500], ["M9", 58.140, 317.500], ["M9", 58.140, 323.500], ["M9", 63.540, 311.500], ["M9", 63.540, 317.500], ["M9", 63.540, 323.500],
    ["M9", 68.940, 311.500], ["M9", 68.940, 317.500], ["M9", 68.940, 323.500], ["M9", 106.740, 311.500], ["M9", 106.740, 317.500], ["M9", 106.740, 323.500],
    ["M9", 112.140, 311.500], ["M9", 112.140, 317.500], ["M9", 112.140, 323.500], ["M9", 117.540, 311.500], ["M9", 117.540, 317.500], ["M9", 117.540, 323.500],
    ["M9", 155.340, 311.500], ["M9", 155.340, 317.500], ["M9", 155.340, 323.500], ["M9", 160.740, 311.500], ["M9", 160.740, 317.500], ["M9", 160.740, 323.500],
    ["M9", 166.140, 311.500], ["M9", 166.140, 317.500], ["M9", 166.140, 323.500], ["M9", 209.340, 311.500], ["M9", 209.340, 317.500], ["M9", 209.340, 323.500],
    ["M9", 214.740, 311.500], ["M9", 214.740, 317.500], ["M9", 214.740, 323.500], ["M9", 9.540, 361.500], ["M9", 9.540, 367.500], ["M9", 9.540, 373.500],
    ["M9", 14.940, 361.500], ["M9", 14.940, 367.500], ["M9", 14.940, 373.500], ["M9", 58.140, 361.500], ["M9", 58.140, 367.500], ["M9", 58.140, 373.500],
    ["M9", 63.540, 361.500], ["M9", 63.540, 367.500], ["M9", 63.540, 373.500], ["M9", 68.940, 361.500], ["M9", 68.940, 367.500], ["M9", 68.940, 373.500],
    ["M9", 106.740, 361.500], ["M9", 106.740, 367.500], ["M9", 106.740, 373.500], ["M9", 112.140, 361.500], ["M9", 112.140, 367.500], ["M9", 112.140, 373.500],
    ["M9", 117.540, 361.500], ["M9", 117.540, 367.500], ["M9", 117.540, 373.500], ["M9", 155.340, 361.500], ["M9", 155.340, 367.500], ["M9", 155.340, 373.500],
    ["M9", 160.740, 361.500], ["M9", 160.740, 367.500], ["M9", 160.740, 373.500], ["M9", 166.140, 361.500], ["M9", 166.140, 367.500], ["M9", 166.140, 373.500],
    ["M9", 209.340, 361.500], ["M9", 209.340, 367.500], ["M9", 209.340, 373.500], ["M9", 214.740, 361.500], ["M9", 214.740, 367.500], ["M9", 214.740, 373.500],
]
sources.VSS = [
    ["M9", 33.940, 36.500], ["M9", 33.940, 42.500], ["M9", 33.940, 48.500], ["M9", 39.340, 36.500], ["M9", 39.340, 42.500], ["M9", 39.340, 48.500],
    ["M9", 82.540, 36.500], ["M9", 82.540, 42.500], ["M9", 82.540, 48.500], ["M9", 87.940, 36.500], ["M9", 87.940, 42.500], ["M9", 87.940, 48.500],
    ["M9", 93.340, 36.500], ["M9", 93.340, 42.500], ["M9", 93.340, 48.500], ["M9", 131.140, 36.500], ["M9", 131.140, 42.500], ["M9", 131.140, 48.500],
    ["M9", 136.540, 36.500], ["M9", 136.540, 42.500], ["M9", 136.540, 48.500], ["M9", 141.940, 36.500], ["M9", 141.940, 42.500], ["M9", 141.940, 48.500],
    ["M9", 185.140, 36.500], ["M9", 185.140, 42.500], ["M9", 185.140, 48.500], ["M9", 190.540, 36.500], ["M9", 190.540, 42.500], ["M9", 190.540, 48.500],
    ["M9", 33.940, 86.500], ["M9", 33.940, 92.500], ["M9", 33.940, 98.500], ["M9", 39.340, 86.500], ["M9", 39.340, 92.500], ["M9", 39.340, 98.500],
    ["M9", 82.540, 86.500], ["M9", 82.540, 92.500], ["M9", 82.540, 98.500], ["M9", 87.940, 86.500], ["M9", 87.940, 92.500], ["M9", 87.940, 98.500],
    ["M9", 93.340, 86.500], ["M9", 93.340, 92.500], ["M9", 93.340, 98.500], ["M9", 131.140, 86.500], ["M9", 131.140, 92.500], ["M9", 131.140, 98.500],
    ["M9", 136.540, 86.500], ["M9", 136.540, 92.500], ["M9", 136.540, 98.500], ["M9", 141.940, 86.500], ["M9", 141.940, 92.500], ["M9", 141.940, 98.500],
    ["M9", 185.140, 86.500], ["M9", 185.140, 92.500], ["M9", 185.140, 98.500], ["M9", 190.540, 86.500], ["M9", 190.540, 92.500], ["M9", 190.540, 98.500],
    ["M9", 33.940, 136.500], ["M9", 33.940, 142.500], ["M9", 33.940, 148.500], ["M9", 39.340, 136.500], ["M9", 39.340, 142.500], ["M9", 39.340, 148.500],
    ["M9", 82.540, 136.500], ["M9", 82.540, 142.500], ["M9", 82.540, 148.500], ["M9", 87.940, 136.500], ["M9", 87.940, 142.500], ["M9", 87.940, 148.500],
    ["M9", 93.340, 136.500], ["M9", 93.340, 142.500], ["M9", 93.340, 148.500], ["M9", 131.140, 136.500], ["M9", 131.140, 142.500], ["M9", 131.140, 148.500],
    ["M9", 136.540, 136.500], ["M9", 136.540, 142.500], ["M9", 136.540, 148.500], ["M9", 141.940, 136.500], ["M9", 141.940, 142.500], ["M9", 141.940, 148.500],
    ["M9", 185.140, 136.500], ["M9", 185.140, 142.500], ["M9", 185.140, 148.500], ["M9", 190.540, 136.500], ["M9", 190.540, 142.500], ["M9", 190.540, 148.500],
    ["M9", 33.940, 186.500], ["M9", 33.940, 192.500], ["M9", 33.940, 198.500], ["M9", 39.340, 186.500], ["M9", 39.340, 192.500], ["M9", 39.340, 198.500],
    ["M9", 82.540, 186.500], ["M9", 82.540, 192.500], ["M9", 82.540, 198.500], ["M9", 87.940, 186.500], ["M9", 87.940, 192.500], ["M9", 87.940, 198.500],
    ["M9", 93.340, 186.500], ["M9", 93.340, 192.500], ["M9", 93.340, 198.500], ["M9", 131.140, 186.500], ["M9", 131.140, 192.500], ["M9", 131.140, 198.500],
    ["M9", 136.540, 186.500], ["M9", 136.540, 192.500], ["M9", 136.540, 198.500], ["M9", 141.940, 186.500], ["M9", 141.940, 192.500], ["M9", 141.940, 198.500],
    ["M9", 185.140, 186.500], ["M9", 185.140, 192.500], ["M9", 185.140, 198.500], ["M9", 190.540, 186.500], ["M9", 190.540, 192.500], ["M9", 190.540, 198.500],
    ["M9", 33.940, 236.500], ["M9", 33.940, 242.500], ["M9", 33.940, 248.500], ["M9", 39.340, 236.500], ["M9", 39.340, 242.500], ["M9", 39.340, 248.500],
    ["M9", 82.540, 236.500], ["M9", 82.540, 242.500], ["M9", 82.540, 248.500], ["M9", 87.940, 236.500], ["M9", 87.940, 242.500], ["M9", 87.940, 248.500],
    ["M9", 93.340, 236.500], ["M9", 93.340, 242.500], ["M9", 93.340, 248.500], ["M9", 131.140, 236.500], ["M9", 131.140, 242.500], ["M9", 131.140, 248.500],
    ["M9", 136.540, 236.500], ["M9", 136.540, 242.500], ["M9", 136.540, 248.500], ["M9", 141.940, 236.500], ["M9", 141.940, 242.500], ["M9", 141.940, 248.500],
    ["M9", 185.140, 236.500], ["M9", 185.140, 242.500], ["M9", 185.140, 248.500], ["M9", 190.540, 236.500], ["M9", 190.540, 242.500], ["M9", 190.540, 248.500],
    ["M9", 33.940, 286.500], ["M9", 33.940, 292.500], ["M9", 33.940, 298.500], ["M9", 39.340, 286.500], ["M9", 39.340, 292.500], ["M9", 39.340, 298.500],
    ["M9", 82.540, 286.500], ["M9", 82.540, 292.500], ["M9", 82.540, 298.500], ["M9", 87.940, 286.500], ["M9", 87.940, 292.500], ["M9", 87.940, 298.500],
    ["M9", 93.340, 286.500], ["M9", 93.340, 292.500], ["M9", 93.340, 298.500], ["M9", 131.140, 286.500], ["M9", 131.140, 292.500], ["M9", 131.140, 298.500],
    ["M9", 136.540, 286.500], ["M9", 136.540, 292.500], ["M9", 136.540, 298.500], ["M9", 141.940, 286.500], ["M9", 141.940, 292.500], ["M9", 141.940, 298.500],
    ["M9", 185.140, 286.500], ["M9", 185.140, 292.500], ["M9", 185.140, 298.500], ["M9", 190.540, 286.500], ["M9", 190.540, 292.500], ["M9", 190.540, 298.500],
    ["M9", 33.940, 336.500], ["M9", 33.940, 342.500], ["M9", 33.940, 348.500], ["M9", 39.340, 336.500], ["M9", 39.340, 342.500], ["M9", 39.340, 348.500],
    ["M9", 82.540, 336.500], ["M9", 82.540, 342.500], ["M9", 82.540, 348.500], ["M9", 87.940, 336.500], ["M9", 87.940, 342.500], ["M9", 87.940, 348.500],
    ["M9", 93.340, 336.500], ["M9", 93.340, 342.500], ["M9", 93.340, 348.500], ["M9", 131.140, 336.500], ["M9", 131.140, 342.500], ["M9", 131.140, 348.500],
    ["M9", 136.540, 336.500], ["M9", 136.540, 342.500], ["M9", 136.540, 348.500], ["M9", 141.940, 336.500], ["M9", 141.940, 342.500], ["M9", 141.940, 348.500],
    ["M9", 185.140, 336.500], ["M9", 185.140, 342.500], ["M9", 185.140, 348.500], ["M9", 190.540, 336.500], ["M9", 190.540, 342.500], ["M9", 190.540, 348.500],
    ["M9", 33.940, 386.500], ["M9", 33.940, 392.500], ["M9", 33.940, 398.500], ["M9", 39.340, 386.500], ["M9", 39.340, 392.500], ["M9", 39.340, 398.500],
    ["M9", 82.540, 386.500], ["M9", 82.540, 392.500], ["M9", 82.540, 398.500], ["M9", 87.940, 386.500], ["M9", 87.940, 392.500], ["M9", 87.940, 398.500],
    ["M9", 93.340, 386.500], ["M9", 93.340, 392.500], ["M9", 93.340, 398.500], ["M9", 131.140, 386.500], ["M9", 131.140, 392.500], ["M9", 131.140, 398.500],
    ["M9", 136.540, 386.500], ["M9", 136.540, 392.500], ["M9", 136.540, 398.500], ["M9", 141.940, 386.500], ["M9", 141.940, 392.500], ["M9", 141.940, 398.500],
    ["M9", 185.140, 386.500], ["M9", 185.140, 392.500], ["M9", 185.140, 398.500], ["M9", 190.540, 386.500], ["M9", 190.540, 392.500], ["M9", 190.540, 398.500],
]

[[mode]]
name = "func"
sdc = ["constraints/mitosis_hdr_func.sdc", "constraints/mitosis_hdr_func_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mitosis_hdr_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "sad_tile"
lef = "build/sad_tile/views/sad_tile.lef"
gds = "build/sad_tile/8_final.gds"
lib = { slow = "build/sad_tile/views/sad_tile_ss.lib", typical = "build/sad_tile/views/sad_tile_tt.lib", fast = "build/sad_tile/views/sad_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, where the capturing clock of a chain link comes later than the launching one by more than its hold margin"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast"]
reason = "the stream carries TLAST on the last beat of an exposure row, but the engine counts the beats of a row itself and does not check it, as the interface states"

# release 1.4: the 1.1 GHz grade, whose SDC period the bench and the power
# workload run at
[[goal]]
figure = "period_ns"
max = 0.909

# Release 1.1 set the top's own logic on the workload at TT to at most
# 17.0 mW, 20% below release 1.0's 21.24 mW, at 1.0 GHz; the tiles and SRAMs
# count apart, in macro_power_mw. The workload now runs at the SDC's period,
# so power rises with the clock: the goal is the same bound as energy per
# cycle, the same sum times the period, in pJ.
[[goal]]
figure = "own_logic_energy_pj"
value = "(clock_power_mw + sequential_power_mw + combinational_power_mw) * period_ns"
max = 17.0
