# Melodica-NR top level sign-off
include = "signoff/melodica_nr.limits.toml"
design = "designs/melodica_nr.json"
# aclk is divided from clk outside the block and edge-aligned with it, so every aclk edge is a clk
# edge and paths between the two are synchronous (the specification's clocking)
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/melodica_nr/1_synth.v"
odb = "build/melodica_nr/6_final.odb"
gds = "build/melodica_nr/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/melodica_nr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/melodica_nr_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/melodica_nr_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/melodica_nr_mbist.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "stripe_denoiser"
lef = "build/stripe_denoiser/stripe_denoiser.lef"
gds = "build/stripe_denoiser/6_final.gds"
lib = { slow = "build/stripe_denoiser/stripe_denoiser_slow.lib", typical = "build/stripe_denoiser/stripe_denoiser_typical.lib", fast = "build/stripe_denoiser/stripe_denoiser_fast.lib" }

# Bumps at 50 um pitch, VDD and VSS alternating; each feeds the strap of its rail under its 16 um pad
# at three points along the pad
[power]
# Bump sources begin: written by flow/bump_sources.tcl from the top's power grid
sources.VDD = [
    ["M9", 31.12, 18.0], ["M9", 31.12, 20.0], ["M9", 31.12, 22.0], ["M9", 31.12, 24.0],
    ["M9", 31.12, 26.0], ["M9", 31.12, 28.0], ["M9", 31.12, 30.0], ["M9", 31.12, 32.0],
    ["M9", 25.84, 18.0], ["M9", 25.84, 20.0], ["M9", 25.84, 22.0], ["M9", 25.84, 24.0],
    ["M9", 25.84, 26.0], ["M9", 25.84, 28.0], ["M9", 25.84, 30.0], ["M9", 25.84, 32.0],
    ["M9", 20.56, 18.0], ["M9", 20.56, 20.0], ["M9", 20.56, 22.0], ["M9", 20.56, 24.0],
    ["M9", 20.56, 26.0], ["M9", 20.56, 28.0], ["M9", 20.56, 30.0], ["M9", 20.56, 32.0],
    ["M9", 31.12, 118.0], ["M9", 31.12, 120.0], ["M9", 31.12, 122.0], ["M9", 31.12, 124.0],
    ["M9", 31.12, 126.0], ["M9", 31.12, 128.0], ["M9", 31.12, 130.0], ["M9", 31.12, 132.0],
    ["M9", 25.84, 118.0], ["M9", 25.84, 120.0], ["M9", 25.84, 122.0], ["M9", 25.84, 124.0],
    ["M9", 25.84, 126.0], ["M9", 25.84, 128.0], ["M9", 25.84, 130.0], ["M9", 25.84, 132.0],
    ["M9", 20.56, 118.0], ["M9", 20.56, 120.0], ["M9", 20.56, 122.0], ["M9", 20.56, 124.0],
    ["M9", 20.56, 126.0], ["M9", 20.56, 128.0], ["M9", 20.56, 130.0], ["M9", 20.56, 132.0],
    ["M9", 31.12, 218.0], ["M9", 31.12, 220.0], ["M9", 31.12, 222.0], ["M9", 31.12, 224.0],
    ["M9", 31.12, 226.0], ["M9", 31.12, 228.0], ["M9", 31.12, 230.0], ["M9", 31.12, 232.0],
    ["M9", 25.84, 218.0], ["M9", 25.84, 220.0], ["M9", 25.84, 222.0], ["M9", 25.84, 224.0],
    ["M9", 25.84, 226.0], ["M9", 25.84, 228.0], ["M9", 25.84, 230.0], ["M9", 25.84, 232.0],
    ["M9", 20.56, 218.0], ["M9", 20.56, 220.0], ["M9", 20.56, 222.0], ["M9", 20.56, 224.0],
    ["M9", 20.56, 226.0], ["M9", 20.56, 228.0], ["M9", 20.56, 230.0], ["M9", 20.56, 232.0],
    ["M9", 31.12, 318.0], ["M9", 31.12, 320.0], ["M9", 31.12, 322.0], ["M9", 31.12, 324.0],
    ["M9", 31.12, 326.0], ["M9", 31.12, 328.0], ["M9", 31.12, 330.0], ["M9", 31.12, 332.0],
    ["M9", 25.84, 318.0], ["M9", 25.84, 320.0], ["M9", 25.84, 322.0], ["M9", 25.84, 324.0],
    ["M9", 25.84, 326.0], ["M9", 25.84, 328.0], ["M9", 25.84, 330.0], ["M9", 25.84, 332.0],
    ["M9", 20.56, 318.0], ["M9", 20.56, 320.0], ["M9", 20.56, 322.0], ["M9", 20.56, 324.0],
    ["M9", 20.56, 326.0], ["M9", 20.56, 328.0], ["M9", 20.56, 330.0], ["M9", 20.56, 332.0],
    ["M9", 78.64, 68.0], ["M9", 78.64, 70.0], ["M9", 78.64, 72.0], ["M9", 78.64, 74.0],
    ["M9", 78.64, 76.0], ["M9", 78.64, 78.0], ["M9", 78.64, 80.0], ["M9", 78.64, 82.0],
    ["M9", 73.36, 68.0], ["M9", 73.36, 70.0], ["M9", 73.36, 72.0], ["M9", 73.36, 74.0],
    ["M9", 73.36, 76.0], ["M9", 73.36, 78.0], ["M9", 73.36, 80.0], ["M9", 73.36, 82.0],
    ["M9", 68.08, 68.0], ["M9", 68.08, 70.0], ["M9", 68.08, 72.0], ["M9", 68.08, 74.0],
    ["M9", 68.08, 76.0], ["M9", 68.08, 78.0], ["M9", 68.08, 80.0], ["M9", 68.08, 82.0],
    ["M9", 78.64, 168.0], ["M9", 78.64, 170.0], ["M9", 78.64, 172.0], ["M9", 78.64, 174.0],
    ["M9", 78.64, 176.0], ["M9", 78.64, 178.0], ["M9", 78.64, 180.0], ["M9", 78.64, 182.0],
    ["M9", 73.36, 168.0], ["M9", 73.36, 170.0], ["M9", 73.36, 172.0], ["M9", 73.36, 174.0],
    ["M9", 73.36, 176.0], ["M9", 73.36, 178.0], ["M9", 73.36, 180.0], ["M9", 73.36, 182.0],
    ["M9", 68.08, 168.0], ["M9", 68.08, 170.0], ["M9", 68.08, 172.0], ["M9", 68.08, 174.0],
    ["M9", 68.08, 176.0], ["M9", 68.08, 178.0], ["M9", 68.08, 180.0], ["M9", 68.08, 182.0],
    ["M9", 78.64, 268.0], ["M9", 78.64, 270.0], ["M9", 78.64, 272.0], ["M9", 78.64, 274.0],
    ["M9", 78.64, 276.0], ["M9", 78.64, 278.0], ["M9", 78.64, 280.0], ["M9", 78.64, 282.0],
    ["M9", 73.36, 268.0], ["M9", 73.36, 270.0], ["M9", 73.36, 272.0], ["M9", 73.36, 274.0],
    ["M9", 73.36, 276.0], ["M9", 73.36, 278.0], ["M9", 73.36, 280.0], ["M9", 73.36, 282.0],
    ["M9", 68.08, 268.0], ["M9", 68.08, 270.0], ["M9", 68.08, 272.0], ["M9", 68.08, 274.0],
    ["M9", 68.08, 276.0], ["M9", 68.08, 278.0], ["M9", 68.08, 280.0], ["M9", 68.08, 282.0],
    ["M9", 131.44, 18.0], ["M9", 131.44, 20.0], ["M9", 131.44, 22.0], ["M9", 131.44, 24.0],
    ["M9", 131.44, 26.0], ["M9", 131.44, 28.0], ["M9", 131.44, 30.0], ["M9", 131.44, 32.0],
    ["M9", 126.16, 18.0], ["M9", 126.16, 20.0], ["M9", 126.16, 22.0], ["M9", 126.16, 24.0],
    ["M9", 126.16, 26.0], ["M9", 126.16, 28.0], ["M9", 126.16, 30.0], ["M9", 126.16, 32.0],
    ["M9", 120.88, 18.0], ["M9", 120.88, 20.0], ["M9", 120.88, 22.0], ["M9", 120.88, 24.0],
    ["M9", 120.88, 26.0], ["M9", 120.88, 28.0], ["M9", 120.88, 30.0], ["M9", 120.88, 32.0],
    ["M9", 131.44, 118.0], ["M9", 131.44, 120.0], ["M9", 131.44, 122.0], ["M9", 131.44, 124.0],
    ["M9", 131.44, 126.0], ["M9", 131.44, 128.0], ["M9", 131.44, 130.0], ["M9", 131.44, 132.0],
    ["M9", 126.16, 118.0], ["M9", 126.16, 120.0], ["M9", 126.16, 122.0], ["M9", 126.16, 124.0],
    ["M9", 126.16, 126.0], ["M9", 126.16, 128.0], ["M9", 126.16, 130.0], ["M9", 126.16, 132.0],
    ["M9", 120.88, 118.0], ["M9", 120.88, 120.0], ["M9", 120.88, 122.0], ["M9", 120.88, 124.0],
    ["M9", 120.88, 126.0], ["M9", 120.88, 128.0], ["M9", 120.88, 130.0], ["M9", 120.88, 132.0],
    ["M9", 131.44, 218.0], ["M9", 131.44, 220.0], ["M9", 131.44, 222.0], ["M9", 131.44, 224.0],
    ["M9", 131.44, 226.0], ["M9", 131.44, 228.0], ["M9", 131.44, 230.0], ["M9", 131.44, 232.0],
    ["M9", 126.16, 218.0], ["M9", 126.16, 220.0], ["M9", 126.16, 222.0], ["M9", 126.16, 224.0],
    ["M9", 126.16, 226.0], ["M9", 126.16, 228.0], ["M9", 126.16, 230.0], ["M9", 126.16, 232.0],
    ["M9", 120.88, 218.0], ["M9", 120.88, 220.0], ["M9", 120.88, 222.0], ["M9", 120.88, 224.0],
    ["M9", 120.88, 226.0], ["M9", 120.88, 228.0], ["M9", 120.88, 230.0], ["M9", 120.88, 232.0],
    ["M9", 131.44, 318.0], ["M9", 131.44, 320.0], ["M9", 131.44, 322.0], ["M9", 131.44, 324.0],
    ["M9", 131.44, 326.0], ["M9", 131.44, 328.0], ["M9", 131.44, 330.0], ["M9", 131.44, 332.0],
    ["M9", 126.16, 318.0], ["M9", 126.16, 320.0], ["M9", 126.16, 322.0], ["M9", 126.16, 324.0],
    ["M9", 126.16, 326.0], ["M9", 126.16, 328.0], ["M9", 126.16, 330.0], ["M9", 126.16, 332.0],
    ["M9", 120.88, 318.0], ["M9", 120.88, 320.0], ["M9", 120.88, 322.0], ["M9", 120.88, 324.0],
    ["M9", 120.88, 326.0], ["M9", 120.88, 328.0], ["M9", 120.88, 330.0], ["M9", 120.88, 332.0],
    ["M9", 178.96, 68.0], ["M9", 178.96, 70.0], ["M9", 178.96, 72.0], ["M9", 178.96, 74.0],
    ["M9", 178.96, 76.0], ["M9", 178.96, 78.0], ["M9", 178.96, 80.0], ["M9", 178.96, 82.0],
    ["M9", 173.68, 68.0], ["M9", 173.68, 70.0], ["M9", 173.68, 72.0], ["M9", 173.68, 74.0],
    ["M9", 173.68, 76.0], ["M9", 173.68, 78.0], ["M9", 173.68, 80.0], ["M9", 173.68, 82.0],
    ["M9", 168.40, 68.0], ["M9", 168.40, 70.0], ["M9", 168.40, 72.0], ["M9", 168.40, 74.0],
    ["M9", 168.40, 76.0], ["M9", 168.40, 78.0], ["M9", 168.40, 80.0], ["M9", 168.40, 82.0],
    ["M9", 178.96, 168.0], ["M9", 178.96, 170.0], ["M9", 178.96, 172.0], ["M9", 178.96, 174.0],
    ["M9", 178.96, 176.0], ["M9", 178.96, 178.0], ["M9", 178.96, 180.0], ["M9", 178.96, 182.0],
    ["M9", 173.68, 168.0], ["M9", 173.68, 170.0], ["M9", 173.68, 172.0], ["M9", 173.68, 174.0],
    ["M9", 173.68, 176.0], ["M9", 173.68, 178.0], ["M9", 173.68, 180.0], ["M9", 173.68, 182.0],
    ["M9", 168.40, 168.0], ["M9", 168.40, 170.0], ["M9", 168.40, 172.0], ["M9", 168.40, 174.0],
    ["M9", 168.40, 176.0], ["M9", 168.40, 178.0], ["M9", 168.40, 180.0], ["M9", 168.40, 182.0],
    ["M9", 178.96, 268.0], ["M9", 178.96, 270.0], ["M9", 178.96, 272.0], ["M9", 178.96, 274.0],
    ["M9", 178.96, 276.0], ["M9", 178.96, 278.0], ["M9", 178.96, 280.0], ["M9", 178.96, 282.0],
    ["M9", 173.68, 268.0], ["M9", 173.68, 270.0], ["M9", 173.68, 272.0], ["M9", 173.68, 274.0],
    ["M9", 173.68, 276.0], ["M9", 173.68, 278.0], ["M9", 173.68, 280.0], ["M9", 173.68, 282.0],
    ["M9", 168.40, 268.0], ["M9", 168.40, 270.0], ["M9", 168.40, 272.0], ["M9", 168.40, 274.0],
    ["M9", 168.40, 276.0], ["M9", 168.40, 278.0], ["M9", 168.40, 280.0], ["M9", 168.40, 282.0],
    ["M9", 231.76, 18.0], ["M9", 231.76, 20.0], ["M9", 231.76, 22.0], ["M9", 231.76, 24.0],
    ["M9", 231.76, 26.0], ["M9", 231.76, 28.0], ["M9", 231.76, 30.0], ["M9", 231.76, 32.0],
    ["M9", 226.48, 18.0], ["M9", 226.48, 20.0], ["M9", 226.48, 22.0], ["M9", 226.48, 24.0],
    ["M9", 226.48, 26.0], ["M9", 226.48, 28.0], ["M9", 226.48, 30.0], ["M9", 226.48, 32.0],
    ["M9", 221.20, 18.0], ["M9", 221.20, 20.0], ["M9", 221.20, 22.0], ["M9", 221.20, 24.0],
    ["M9", 221.20, 26.0], ["M9", 221.20, 28.0], ["M9", 221.20, 30.0], ["M9", 221.20, 32.0],
    ["M9", 231.76, 118.0], ["M9", 231.76, 120.0], ["M9", 231.76, 122.0], ["M9", 231.76, 124.0],
    ["M9", 231.76, 126.0], ["M9", 231.76, 128.0], ["M9", 231.76, 130.0], ["M9", 231.76, 132.0],
    ["M9", 226.48, 118.0], ["M9", 226.48, 120.0], ["M9", 226.48, 122.0], ["M9", 226.48, 124.0],
    ["M9", 226.48, 126.0], ["M9", 226.48, 128.0], ["M9", 226.48, 130.0], ["M9", 226.48, 132.0],
    ["M9", 221.20, 118.0], ["M9", 221.20, 120.0], ["M9", 221.20, 122.0], ["M9", 221.20, 124.0],
    ["M9", 221.20, 126.0], ["M9", 221.20, 128.0], ["M9", 221.20, 130.0], ["M9", 221.20, 132.0],
    ["M9", 231.76, 218.0], ["M9", 231.76, 220.0], ["M9", 231.76, 222.0], ["M9", 231.76, 224.0],
    ["M9", 231.76, 226.0], ["M9", 231.76, 228.0], ["M9", 231.76, 230.0], ["M9", 231.76, 232.0],
    ["M9", 226.48, 218.0], ["M9", 226.48, 220.0], ["M9", 226.48, 222.0], ["M9", 226.48, 224.0],
    ["M9", 226.48, 226.0], ["M9", 226.48, 228.0], ["M9", 226.48, 230.0], ["M9", 226.48, 232.0],
    ["M9", 221.20, 218.0], ["M9", 221.20, 220.0], ["M9", 221.20, 222.0], ["M9", 221.20, 224.0],
    ["M9", 221.20, 226.0], ["M9", 221.20, 228.0], ["M9", 221.20, 230.0], ["M9", 221.20, 232.0],
    ["M9", 231.76, 318.0], ["M9", 231.76, 320.0], ["M9", 231.76, 322.0], ["M9", 231.76, 324.0],
    ["M9", 231.76, 326.0], ["M9", 231.76, 328.0], ["M9", 231.76, 330.0], ["M9", 231.76, 332.0],
    ["M9", 226.48, 318.0], ["M9", 226.48, 320.0], ["M9", 226.48, 322.0], ["M9", 226.48, 324.0],
    ["M9", 226.48, 326.0], ["M9", 226.48, 328.0], ["M9", 226.48, 330.0], ["M9", 226.48, 332.0],
    ["M9", 221.20, 318.0], ["M9", 221.20, 320.0], ["M9", 221.20, 322.0], ["M9", 221.20, 324.0],
    ["M9", 221.20, 326.0], ["M9", 221.20, 328.0], ["M9", 221.20, 330.0], ["M9", 221.20, 332.0],
    ["M9", 279.28, 68.0], ["M9", 279.28, 70.0], ["M9", 279.28, 72.0], ["M9", 279.28, 74.0],
    ["M9", 279.28, 76.0], ["M9", 279.28, 78.0], ["M9", 279.28, 80.0], ["M9", 279.28, 82.0],
    ["M9", 274.00, 68.0], ["M9", 274.00, 70.0], ["M9", 274.00, 72.0], ["M9", 274.00, 74.0],
    ["M9", 274.00, 76.0], ["M9", 274.00, 78.0], ["M9", 274.00, 80.0], ["M9", 274.00, 82.0],
    ["M9", 268.72, 68.0], ["M9", 268.72, 70.0], ["M9", 268.72, 72.0], ["M9", 268.72, 74.0],
    ["M9", 268.72, 76.0], ["M9", 268.72, 78.0], ["M9", 268.72, 80.0], ["M9", 268.72, 82.0],
    ["M9", 279.28, 168.0], ["M9", 279.28, 170.0], ["M9", 279.28, 172.0], ["M9", 279.28, 174.0],
    ["M9", 279.28, 176.0], ["M9", 279.28, 178.0], ["M9", 279.28, 180.0], ["M9", 279.28, 182.0],
    ["M9", 274.00, 168.0], ["M9", 274.00, 170.0], ["M9", 274.00, 172.0], ["M9", 274.00, 174.0],
    ["M9", 274.00, 176.0], ["M9", 274.00, 178.0], ["M9", 274.00, 180.0], ["M9", 274.00, 182.0],
    ["M9", 268.72, 168.0], ["M9", 268.72, 170.0], ["M9", 268.72, 172.0], ["M9", 268.72, 174.0],
    ["M9", 268.72, 176.0], ["M9", 268.72, 178.0], ["M9", 268.72, 180.0], ["M9", 268.72, 182.0],
    ["M9", 279.28, 268.0], ["M9", 279.28, 270.0], ["M9", 279.28, 272.0], ["M9", 279.28, 274.0],
    ["M9", 279.28, 276.0], ["M9", 279.28, 278.0], ["M9", 279.28, 280.0], ["M9", 279.28, 282.0],
    ["M9", 274.00, 268.0], ["M9", 274.00, 270.0], ["M9", 274.00, 272.0], ["M9", 274.00, 274.0],
    ["M9", 274.00, 276.0], ["M9", 274.00, 278.0], ["M9", 274.00, 280.0], ["M9", 274.00, 282.0],
    ["M9", 268.72, 268.0], ["M9", 268.72, 270.0], ["M9", 268.72, 272.0], ["M9", 268.72, 274.0],
    ["M9", 268.72, 276.0], ["M9", 268.72, 278.0], ["M9", 268.72, 280.0], ["M9", 268.72, 282.0],
    ["M9", 332.08, 18.0], ["M9", 332.08, 20.0], ["M9", 332.08, 22.0], ["M9", 332.08, 24.0],
    ["M9", 332.08, 26.0], ["M9", 332.08, 28.0], ["M9", 332.08, 30.0], ["M9", 332.08, 32.0],
    ["M9", 326.80, 18.0], ["M9", 326.80, 20.0], ["M9", 326.80, 22.0], ["M9", 326.80, 24.0],
    ["M9", 326.80, 26.0], ["M9", 326.80, 28.0], ["M9", 326.80, 30.0], ["M9", 326.80, 32.0],
    ["M9", 321.52, 18.0], ["M9", 321.52, 20.0], ["M9", 321.52, 22.0], ["M9", 321.52, 24.0],
    ["M9", 321.52, 26.0], ["M9", 321.52, 28.0], ["M9", 321.52, 30.0], ["M9", 321.52, 32.0],
    ["M9", 332.08, 118.0], ["M9", 332.08, 120.0], ["M9", 332.08, 122.0], ["M9", 332.08, 124.0],
    ["M9", 332.08, 126.0], ["M9", 332.08, 128.0], ["M9", 332.08, 130.0], ["M9", 332.08, 132.0],
    ["M9", 326.80, 118.0], ["M9", 326.80, 120.0], ["M9", 326.80, 122.0], ["M9", 326.80, 124.0],
    ["M9", 326.80, 126.0], ["M9", 326.80, 128.0], ["M9", 326.80, 130.0], ["M9", 326.80, 132.0],
    ["M9", 321.52, 118.0], ["M9", 321.52, 120.0], ["M9", 321.52, 122.0], ["M9", 321.52, 124.0],
    ["M9", 321.52, 126.0], ["M9", 321.52, 128.0], ["M9", 321.52, 130.0], ["M9", 321.52, 132.0],
    ["M9", 332.08, 218.0], ["M9", 332.08, 220.0], ["M9", 332.08, 222.0], ["M9", 332.08, 224.0],
    ["M9", 332.08, 226.0], ["M9", 332.08, 228.0], ["M9", 332.08, 230.0], ["M9", 332.08, 232.0],
    ["M9", 326.80, 218.0], ["M9", 326.80, 220.0], ["M9", 326.80, 222.0], ["M9", 326.80, 224.0],
    ["M9", 326.80, 226.0], ["M9", 326.80, 228.0], ["M9", 326.80, 230.0], ["M9", 326.80, 232.0],
    ["M9", 321.52, 218.0], ["M9", 321.52, 220.0], ["M9", 321.52, 222.0], ["M9", 321.52, 224.0],
    ["M9", 321.52, 226.0], ["M9", 321.52, 228.0], ["M9", 321.52, 230.0], ["M9", 321.52, 232.0],
    ["M9", 332.08, 318.0], ["M9", 332.08, 320.0], ["M9", 332.08, 322.0], ["M9", 332.08, 324.0],
    ["M9", 332.08, 326.0], ["M9", 332.08, 328.0], ["M9", 332.08, 330.0], ["M9", 332.08, 332.0],
    ["M9", 326.80, 318.0], ["M9", 326.80, 320.0], ["M9", 326.80, 322.0], ["M9", 326.80, 324.0],
    ["M9", 326.80, 326.0], ["M9", 326.80, 328.0], ["M9", 326.80, 330.0], ["M9", 326.80, 332.0],
    ["M9", 321.52, 318.0], ["M9", 321.52, 320.0], ["M9", 321.52, 322.0], ["M9", 321.52, 324.0],
    ["M9", 321.52, 326.0], ["M9", 321.52, 328.0], ["M9", 321.52, 330.0], ["M9", 321.52, 332.0],
    ["M9", 379.60, 68.0], ["M9", 379.60, 70.0], ["M9", 379.60, 72.0], ["M9", 379.60, 74.0],
    ["M9", 379.60, 76.0], ["M9", 379.60, 78.0], ["M9", 379.60, 80.0], ["M9", 379.60, 82.0],
    ["M9", 374.32, 68.0], ["M9", 374.32, 70.0], ["M9", 374.32, 72.0], ["M9", 374.32, 74.0],
    ["M9", 374.32, 76.0], ["M9", 374.32, 78.0], ["M9", 374.32, 80.0], ["M9", 374.32, 82.0],
    ["M9", 369.04, 68.0], ["M9", 369.04, 70.0], ["M9", 369.04, 72.0], ["M9", 369.04, 74.0],
    ["M9", 369.04, 76.0], ["M9", 369.04, 78.0], ["M9", 369.04, 80.0], ["M9", 369.04, 82.0],
    ["M9", 379.60, 168.0], ["M9", 379.60, 170.0], ["M9", 379.60, 172.0], ["M9", 379.60, 174.0],
    ["M9", 379.60, 176.0], ["M9", 379.60, 178.0], ["M9", 379.60, 180.0], ["M9", 379.60, 182.0],
    ["M9", 374.32, 168.0], ["M9", 374.32, 170.0], ["M9", 374.32, 172.0], ["M9", 374.32, 174.0],
    ["M9", 374.32, 176.0], ["M9", 374.32, 178.0], ["M9", 374.32, 180.0], ["M9", 374.32, 182.0],
    ["M9", 369.04, 168.0], ["M9", 369.04, 170.0], ["M9", 369.04, 172.0], ["M9", 369.04, 174.0],
    ["M9", 369.04, 176.0], ["M9", 369.04, 178.0], ["M9", 369.04, 180.0], ["M9", 369.04, 182.0],
    ["M9", 379.60, 268.0], ["M9", 379.60, 270.0], ["M9", 379.60, 272.0], ["M9", 379.60, 274.0],
    ["M9", 379.60, 276.0], ["M9", 379.60, 278.0], ["M9", 379.60, 280.0], ["M9", 379.60, 282.0],
    ["M9", 374.32, 268.0], ["M9", 374.32, 270.0], ["M9", 374.32, 272.0], ["M9", 374.32, 274.0],
    ["M9", 374.32, 276.0], ["M9", 374.32, 278.0], ["M9", 374.32, 280.0], ["M9", 374.32, 282.0],
    ["M9", 369.04, 268.0], ["M9", 369.04, 270.0], ["M9", 369.04, 272.0], ["M9", 369.04, 274.0],
    ["M9", 369.04, 276.0], ["M9", 369.04, 278.0], ["M9", 369.04, 280.0], ["M9", 369.04, 282.0],
    ["M9", 427.12, 18.0], ["M9", 427.12, 20.0], ["M9", 427.12, 22.0], ["M9", 427.12, 24.0],
    ["M9", 427.12, 26.0], ["M9", 427.12, 28.0], ["M9", 427.12, 30.0], ["M9", 427.12, 32.0],
    ["M9", 421.84, 18.0], ["M9", 421.84, 20.0], ["M9", 421.84, 22.0], ["M9", 421.84, 24.0],
    ["M9", 421.84, 26.0], ["M9", 421.84, 28.0], ["M9", 421.84, 30.0], ["M9", 421.84, 32.0],
    ["M9", 427.12, 118.0], ["M9", 427.12, 120.0], ["M9", 427.12, 122.0], ["M9", 427.12, 124.0],
    ["M9", 427.12, 126.0], ["M9", 427.12, 128.0], ["M9", 427.12, 130.0], ["M9", 427.12, 132.0],
    ["M9", 421.84, 118.0], ["M9", 421.84, 120.0], ["M9", 421.84, 122.0], ["M9", 421.84, 124.0],
    ["M9", 421.84, 126.0], ["M9", 421.84, 128.0], ["M9", 421.84, 130.0], ["M9", 421.84, 132.0],
    ["M9", 427.12, 218.0], ["M9", 427.12, 220.0], ["M9", 427.12, 222.0], ["M9", 427.12, 224.0],
    ["M9", 427.12, 226.0], ["M9", 427.12, 228.0], ["M9", 427.12, 230.0], ["M9", 427.12, 232.0],
    ["M9", 421.84, 218.0], ["M9", 421.84, 220.0], ["M9", 421.84, 222.0], ["M9", 421.84, 224.0],
    ["M9", 421.84, 226.0], ["M9", 421.84, 228.0], ["M9", 421.84, 230.0], ["M9", 421.84, 232.0],
    ["M9", 427.12, 318.0], ["M9", 427.12, 320.0], ["M9", 427.12, 322.0], ["M9", 427.12, 324.0],
    ["M9", 427.12, 326.0], ["M9", 427.12, 328.0], ["M9", 427.12, 330.0], ["M9", 427.12, 332.0],
    ["M9", 421.84, 318.0], ["M9", 421.84, 320.0], ["M9", 421.84, 322.0], ["M9", 421.84, 324.0],
    ["M9", 421.84, 326.0], ["M9", 421.84, 328.0], ["M9", 421.84, 330.0], ["M9", 421.84, 332.0],
    ["M9", 479.92, 68.0], ["M9", 479.92, 70.0], ["M9", 479.92, 72.0], ["M9", 479.92, 74.0],
    ["M9", 479.92, 76.0], ["M9", 479.92, 78.0], ["M9", 479.92, 80.0], ["M9", 479.92, 82.0],
    ["M9", 474.64, 68.0], ["M9", 474.64, 70.0], ["M9", 474.64, 72.0], ["M9", 474.64, 74.0],
    ["M9", 474.64, 76.0], ["M9", 474.64, 78.0], ["M9", 474.64, 80.0], ["M9", 474.64, 82.0],
    ["M9", 469.36, 68.0], ["M9", 469.36, 70.0], ["M9", 469.36, 72.0], ["M9", 469.36, 74.0],
    ["M9", 469.36, 76.0], ["M9", 469.36, 78.0], ["M9", 469.36, 80.0], ["M9", 469.36, 82.0],
    ["M9", 479.92, 168.0], ["M9", 479.92, 170.0], ["M9", 479.92, 172.0], ["M9", 479.92, 174.0],
    ["M9", 479.92, 176.0], ["M9", 479.92, 178.0], ["M9", 479.92, 180.0], ["M9", 479.92, 182.0],
    ["M9", 474.64, 168.0], ["M9", 474.64, 170.0], ["M9", 474.64, 172.0], ["M9", 474.64, 174.0],
    ["M9", 474.64, 176.0], ["M9", 474.64, 178.0], ["M9", 474.64, 180.0], ["M9", 474.64, 182.0],
    ["M9", 469.36, 168.0], ["M9", 469.36, 170.0], ["M9", 469.36, 172.0], ["M9", 469.36, 174.0],
    ["M9", 469.36, 176.0], ["M9", 469.36, 178.0], ["M9", 469.36, 180.0], ["M9", 469.36, 182.0],
    ["M9", 479.92, 268.0], ["M9", 479.92, 270.0], ["M9", 479.92, 272.0], ["M9", 479.92, 274.0],
    ["M9", 479.92, 276.0], ["M9", 479.92, 278.0], ["M9", 479.92, 280.0], ["M9", 479.92, 282.0],
    ["M9", 474.64, 268.0], ["M9", 474.64, 270.0], ["M9", 474.64, 272.0], ["M9", 474.64, 274.0],
    ["M9", 474.64, 276.0], ["M9", 474.64, 278.0], ["M9", 474.64, 280.0], ["M9", 474.64, 282.0],
    ["M9", 469.36, 268.0], ["M9", 469.36, 270.0], ["M9", 469.36, 272.0], ["M9", 469.36, 274.0],
    ["M9", 469.36, 276.0], ["M9", 469.36, 278.0], ["M9", 469.36, 280.0], ["M9", 469.36, 282.0],
    ["M9", 527.44, 18.0], ["M9", 527.44, 20.0], ["M9", 527.44, 22.0], ["M9", 527.44, 24.0],
    ["M9", 527.44, 26.0], ["M9", 527.44, 28.0], ["M9", 527.44, 30.0], ["M9", 527.44, 32.0],
    ["M9", 522.16, 18.0], ["M9", 522.16, 20.0], ["M9", 522.16, 22.0], ["M9", 522.16, 24.0],
    ["M9", 522.16, 26.0], ["M9", 522.16, 28.0], ["M9", 522.16, 30.0], ["M9", 522.16, 32.0],
    ["M9", 527.44, 118.0], ["M9", 527.44, 120.0], ["M9", 527.44, 122.0], ["M9", 527.44, 124.0],
    ["M9", 527.44, 126.0], ["M9", 527.44, 128.0], ["M9", 527.44, 130.0], ["M9", 527.44, 132.0],
    ["M9", 522.16, 118.0], ["M9", 522.16, 120.0], ["M9", 522.16, 122.0], ["M9", 522.16, 124.0],
    ["M9", 522.16, 126.0], ["M9", 522.16, 128.0], ["M9", 522.16, 130.0], ["M9", 522.16, 132.0],
    ["M9", 527.44, 218.0], ["M9", 527.44, 220.0], ["M9", 527.44, 222.0], ["M9", 527.44, 224.0],
    ["M9", 527.44, 226.0], ["M9", 527.44, 228.0], ["M9", 527.44, 230.0], ["M9", 527.44, 232.0],
    ["M9", 522.16, 218.0], ["M9", 522.16, 220.0], ["M9", 522.16, 222.0], ["M9", 522.16, 224.0],
    ["M9", 522.16, 226.0], ["M9", 522.16, 228.0], ["M9", 522.16, 230.0], ["M9", 522.16, 232.0],
    ["M9", 527.44, 318.0], ["M9", 527.44, 320.0], ["M9", 527.44, 322.0], ["M9", 527.44, 324.0],
    ["M9", 527.44, 326.0], ["M9", 527.44, 328.0], ["M9", 527.44, 330.0], ["M9", 527.44, 332.0],
    ["M9", 522.16, 318.0], ["M9", 522.16, 320.0], ["M9", 522.16, 322.0], ["M9", 522.16, 324.0],
    ["M9", 522.16, 326.0], ["M9", 522.16, 328.0], ["M9", 522.16, 330.0], ["M9", 522.16, 332.0],
]
sources.VSS = [
    ["M9", 28.48, 68.0], ["M9", 28.48, 70.0], ["M9", 28.48, 72.0], ["M9", 28.48, 74.0],
    ["M9", 28.48, 76.0], ["M9", 28.48, 78.0], ["M9", 28.48, 80.0], ["M9", 28.48, 82.0],
    ["M9", 23.20, 68.0], ["M9", 23.20, 70.0], ["M9", 23.20, 72.0], ["M9", 23.20, 74.0],
    ["M9", 23.20, 76.0], ["M9", 23.20, 78.0], ["M9", 23.20, 80.0], ["M9", 23.20, 82.0],
    ["M9", 17.92, 68.0], ["M9", 17.92, 70.0], ["M9", 17.92, 72.0], ["M9", 17.92, 74.0],
    ["M9", 17.92, 76.0], ["M9", 17.92, 78.0], ["M9", 17.92, 80.0], ["M9", 17.92, 82.0],
    ["M9", 28.48, 168.0], ["M9", 28.48, 170.0], ["M9", 28.48, 172.0], ["M9", 28.48, 174.0],
    ["M9", 28.48, 176.0], ["M9", 28.48, 178.0], ["M9", 28.48, 180.0], ["M9", 28.48, 182.0],
    ["M9", 23.20, 168.0], ["M9", 23.20, 170.0], ["M9", 23.20, 172.0], ["M9", 23.20, 174.0],
    ["M9", 23.20, 176.0], ["M9", 23.20, 178.0], ["M9", 23.20, 180.0], ["M9", 23.20, 182.0],
    ["M9", 17.92, 168.0], ["M9", 17.92, 170.0], ["M9", 17.92, 172.0], ["M9", 17.92, 174.0],
    ["M9", 17.92, 176.0], ["M9", 17.92, 178.0], ["M9", 17.92, 180.0], ["M9", 17.92, 182.0],
    ["M9", 28.48, 268.0], ["M9", 28.48, 270.0], ["M9", 28.48, 272.0], ["M9", 28.48, 274.0],
    ["M9", 28.48, 276.0], ["M9", 28.48, 278.0], ["M9", 28.48, 280.0], ["M9", 28.48, 282.0],
    ["M9", 23.20, 268.0], ["M9", 23.20, 270.0], ["M9", 23.20, 272.0], ["M9", 23.20, 274.0],
    ["M9", 23.20, 276.0], ["M9", 23.20, 278.0], ["M9", 23.20, 280.0], ["M9", 23.20, 282.0],
    ["M9", 17.92, 268.0], ["M9", 17.92, 270.0], ["M9", 17.92, 272.0], ["M9", 17.92, 274.0],
    ["M9", 17.92, 276.0], ["M9", 17.92, 278.0], ["M9", 17.92, 280.0], ["M9", 17.92, 282.0],
    ["M9", 81.28, 18.0], ["M9", 81.28, 20.0], ["M9", 81.28, 22.0], ["M9", 81.28, 24.0],
    ["M9", 81.28, 26.0], ["M9", 81.28, 28.0], ["M9", 81.28, 30.0], ["M9", 81.28, 32.0],
    ["M9", 76.00, 18.0], ["M9", 76.00, 20.0], ["M9", 76.00, 22.0], ["M9", 76.00, 24.0],
    ["M9", 76.00, 26.0], ["M9", 76.00, 28.0], ["M9", 76.00, 30.0], ["M9", 76.00, 32.0],
    ["M9", 70.72, 18.0], ["M9", 70.72, 20.0], ["M9", 70.72, 22.0], ["M9", 70.72, 24.0],
    ["M9", 70.72, 26.0], ["M9", 70.72, 28.0], ["M9", 70.72, 30.0], ["M9", 70.72, 32.0],
    ["M9", 81.28, 118.0], ["M9", 81.28, 120.0], ["M9", 81.28, 122.0], ["M9", 81.28, 124.0],
    ["M9", 81.28, 126.0], ["M9", 81.28, 128.0], ["M9", 81.28, 130.0], ["M9", 81.28, 132.0],
    ["M9", 76.00, 118.0], ["M9", 76.00, 120.0], ["M9", 76.00, 122.0], ["M9", 76.00, 124.0],
    ["M9", 76.00, 126.0], ["M9", 76.00, 128.0], ["M9", 76.00, 130.0], ["M9", 76.00, 132.0],
    ["M9", 70.72, 118.0], ["M9", 70.72, 120.0], ["M9", 70.72, 122.0], ["M9", 70.72, 124.0],
    ["M9", 70.72, 126.0], ["M9", 70.72, 128.0], ["M9", 70.72, 130.0], ["M9", 70.72, 132.0],
    ["M9", 81.28, 218.0], ["M9", 81.28, 220.0], ["M9", 81.28, 222.0], ["M9", 81.28, 224.0],
    ["M9", 81.28, 226.0], ["M9", 81.28, 228.0], ["M9", 81.28, 230.0], ["M9", 81.28, 232.0],
    ["M9", 76.00, 218.0], ["M9", 76.00, 220.0], ["M9", 76.00, 222.0], ["M9", 76.00, 224.0],
    ["M9", 76.00, 226.0], ["M9", 76.00, 228.0], ["M9", 76.00, 230.0], ["M9", 76.00, 232.0],
    ["M9", 70.72, 218.0], ["M9", 70.72, 220.0], ["M9", 70.72, 222.0], ["M9", 70.72, 224.0],
    ["M9", 70.72, 226.0], ["M9", 70.72, 228.0], ["M9", 70.72, 230.0], ["M9", 70.72, 232.0],
    ["M9", 81.28, 318.0], ["M9", 81.28, 320.0], ["M9", 81.28, 322.0], ["M9", 81.28, 324.0],
    ["M9", 81.28, 326.0], ["M9", 81.28, 328.0], ["M9", 81.28, 330.0], ["M9", 81.28, 332.0],
    ["M9", 76.00, 318.0], ["M9", 76.00, 320.0], ["M9", 76.00, 322.0], ["M9", 76.00, 324.0],
    ["M9", 76.00, 326.0], ["M9", 76.00, 328.0], ["M9", 76.00, 330.0], ["M9", 76.00, 332.0],
    ["M9", 70.72, 318.0], ["M9", 70.72, 320.0], ["M9", 70.72, 322.0], ["M9", 70.72, 324.0],
    ["M9", 70.72, 326.0], ["M9", 70.72, 328.0], ["M9", 70.72, 330.0], ["M9", 70.72, 332.0],
    ["M9", 128.80, 68.0], ["M9", 128.80, 70.0], ["M9", 128.80, 72.0], ["M9", 128.80, 74.0],
    ["M9", 128.80, 76.0], ["M9", 128.80, 78.0], ["M9", 128.80, 80.0], ["M9", 128.80, 82.0],
    ["M9", 123.52, 68.0], ["M9", 123.52, 70.0], ["M9", 123.52, 72.0], ["M9", 123.52, 74.0],
    ["M9", 123.52, 76.0], ["M9", 123.52, 78.0], ["M9", 123.52, 80.0], ["M9", 123.52, 82.0],
    ["M9", 118.24, 68.0], ["M9", 118.24, 70.0], ["M9", 118.24, 72.0], ["M9", 118.24, 74.0],
    ["M9", 118.24, 76.0], ["M9", 118.24, 78.0], ["M9", 118.24, 80.0], ["M9", 118.24, 82.0],
    ["M9", 128.80, 168.0], ["M9", 128.80, 170.0], ["M9", 128.80, 172.0], ["M9", 128.80, 174.0],
    ["M9", 128.80, 176.0], ["M9", 128.80, 178.0], ["M9", 128.80, 180.0], ["M9", 128.80, 182.0],
    ["M9", 123.52, 168.0], ["M9", 123.52, 170.0], ["M9", 123.52, 172.0], ["M9", 123.52, 174.0],
    ["M9", 123.52, 176.0], ["M9", 123.52, 178.0], ["M9", 123.52, 180.0], ["M9", 123.52, 182.0],
    ["M9", 118.24, 168.0], ["M9", 118.24, 170.0], ["M9", 118.24, 172.0], ["M9", 118.24, 174.0],
    ["M9", 118.24, 176.0], ["M9", 118.24, 178.0], ["M9", 118.24, 180.0], ["M9", 118.24, 182.0],
    ["M9", 128.80, 268.0], ["M9", 128.80, 270.0], ["M9", 128.80, 272.0], ["M9", 128.80, 274.0],
    ["M9", 128.80, 276.0], ["M9", 128.80, 278.0], ["M9", 128.80, 280.0], ["M9", 128.80, 282.0],
    ["M9", 123.52, 268.0], ["M9", 123.52, 270.0], ["M9", 123.52, 272.0], ["M9", 123.52, 274.0],
    ["M9", 123.52, 276.0], ["M9", 123.52, 278.0], ["M9", 123.52, 280.0], ["M9", 123.52, 282.0],
    ["M9", 118.24, 268.0], ["M9", 118.24, 270.0], ["M9", 118.24, 272.0], ["M9", 118.24, 274.0],
    ["M9", 118.24, 276.0], ["M9", 118.24, 278.0], ["M9", 118.24, 280.0], ["M9", 118.24, 282.0],
    ["M9", 181.60, 18.0], ["M9", 181.60, 20.0], ["M9", 181.60, 22.0], ["M9", 181.60, 24.0],
    ["M9", 181.60, 26.0], ["M9", 181.60, 28.0], ["M9", 181.60, 30.0], ["M9", 181.60, 32.0],
    ["M9", 176.32, 18.0], ["M9", 176.32, 20.0], ["M9", 176.32, 22.0], ["M9", 176.32, 24.0],
    ["M9", 176.32, 26.0], ["M9", 176.32, 28.0], ["M9", 176.32, 30.0], ["M9", 176.32, 32.0],
    ["M9", 171.04, 18.0], ["M9", 171.04, 20.0], ["M9", 171.04, 22.0], ["M9", 171.04, 24.0],
    ["M9", 171.04, 26.0], ["M9", 171.04, 28.0], ["M9", 171.04, 30.0], ["M9", 171.04, 32.0],
    ["M9", 181.60, 118.0], ["M9", 181.60, 120.0], ["M9", 181.60, 122.0], ["M9", 181.60, 124.0],
    ["M9", 181.60, 126.0], ["M9", 181.60, 128.0], ["M9", 181.60, 130.0], ["M9", 181.60, 132.0],
    ["M9", 176.32, 118.0], ["M9", 176.32, 120.0], ["M9", 176.32, 122.0], ["M9", 176.32, 124.0],
    ["M9", 176.32, 126.0], ["M9", 176.32, 128.0], ["M9", 176.32, 130.0], ["M9", 176.32, 132.0],
    ["M9", 171.04, 118.0], ["M9", 171.04, 120.0], ["M9", 171.04, 122.0], ["M9", 171.04, 124.0],
    ["M9", 171.04, 126.0], ["M9", 171.04, 128.0], ["M9", 171.04, 130.0], ["M9", 171.04, 132.0],
    ["M9", 181.60, 218.0], ["M9", 181.60, 220.0], ["M9", 181.60, 222.0], ["M9", 181.60, 224.0],
    ["M9", 181.60, 226.0], ["M9", 181.60, 228.0], ["M9", 181.60, 230.0], ["M9", 181.60, 232.0],
    ["M9", 176.32, 218.0], ["M9", 176.32, 220.0], ["M9", 176.32, 222.0], ["M9", 176.32, 224.0],
    ["M9", 176.32, 226.0], ["M9", 176.32, 228.0], ["M9", 176.32, 230.0], ["M9", 176.32, 232.0],
    ["M9", 171.04, 218.0], ["M9", 171.04, 220.0], ["M9", 171.04, 222.0], ["M9", 171.04, 224.0],
    ["M9", 171.04, 226.0], ["M9", 171.04, 228.0], ["M9", 171.04, 230.0], ["M9", 171.04, 232.0],
    ["M9", 181.60, 318.0], ["M9", 181.60, 320.0], ["M9", 181.60, 322.0], ["M9", 181.60, 324.0],
    ["M9", 181.60, 326.0], ["M9", 181.60, 328.0], ["M9", 181.60, 330.0], ["M9", 181.60, 332.0],
    ["M9", 176.32, 318.0], ["M9", 176.32, 320.0], ["M9", 176.32, 322.0], ["M9", 176.32, 324.0],
    ["M9", 176.32, 326.0], ["M9", 176.32, 328.0], ["M9", 176.32, 330.0], ["M9", 176.32, 332.0],
    ["M9", 171.04, 318.0], ["M9", 171.04, 320.0], ["M9", 171.04, 322.0], ["M9", 171.04, 324.0],
    ["M9", 171.04, 326.0], ["M9", 171.04, 328.0], ["M9", 171.04, 330.0], ["M9", 171.04, 332.0],
    ["M9", 229.12, 68.0], ["M9", 229.12, 70.0], ["M9", 229.12, 72.0], ["M9", 229.12, 74.0],
    ["M9", 229.12, 76.0], ["M9", 229.12, 78.0], ["M9", 229.12, 80.0], ["M9", 229.12, 82.0],
    ["M9", 223.84, 68.0], ["M9", 223.84, 70.0], ["M9", 223.84, 72.0], ["M9", 223.84, 74.0],
    ["M9", 223.84, 76.0], ["M9", 223.84, 78.0], ["M9", 223.84, 80.0], ["M9", 223.84, 82.0],
    ["M9", 218.56, 68.0], ["M9", 218.56, 70.0], ["M9", 218.56, 72.0], ["M9", 218.56, 74.0],
    ["M9", 218.56, 76.0], ["M9", 218.56, 78.0], ["M9", 218.56, 80.0], ["M9", 218.56, 82.0],
    ["M9", 229.12, 168.0], ["M9", 229.12, 170.0], ["M9", 229.12, 172.0], ["M9", 229.12, 174.0],
    ["M9", 229.12, 176.0], ["M9", 229.12, 178.0], ["M9", 229.12, 180.0], ["M9", 229.12, 182.0],
    ["M9", 223.84, 168.0], ["M9", 223.84, 170.0], ["M9", 223.84, 172.0], ["M9", 223.84, 174.0],
    ["M9", 223.84, 176.0], ["M9", 223.84, 178.0], ["M9", 223.84, 180.0], ["M9", 223.84, 182.0],
    ["M9", 218.56, 168.0], ["M9", 218.56, 170.0], ["M9", 218.56, 172.0], ["M9", 218.56, 174.0],
    ["M9", 218.56, 176.0], ["M9", 218.56, 178.0], ["M9", 218.56, 180.0], ["M9", 218.56, 182.0],
    ["M9", 229.12, 268.0], ["M9", 229.12, 270.0], ["M9", 229.12, 272.0], ["M9", 229.12, 274.0],
    ["M9", 229.12, 276.0], ["M9", 229.12, 278.0], ["M9", 229.12, 280.0], ["M9", 229.12, 282.0],
    ["M9", 223.84, 268.0], ["M9", 223.84, 270.0], ["M9", 223.84, 272.0], ["M9", 223.84, 274.0],
    ["M9", 223.84, 276.0], ["M9", 223.84, 278.0], ["M9", 223.84, 280.0], ["M9", 223.84, 282.0],
    ["M9", 218.56, 268.0], ["M9", 218.56, 270.0], ["M9", 218.56, 272.0], ["M9", 218.56, 274.0],
    ["M9", 218.56, 276.0], ["M9", 218.56, 278.0], ["M9", 218.56, 280.0], ["M9", 218.56, 282.0],
    ["M9", 281.92, 18.0], ["M9", 281.92, 20.0], ["M9", 281.92, 22.0], ["M9", 281.92, 24.0],
    ["M9", 281.92, 26.0], ["M9", 281.92, 28.0], ["M9", 281.92, 30.0], ["M9", 281.92, 32.0],
    ["M9", 276.64, 18.0], ["M9", 276.64, 20.0], ["M9", 276.64, 22.0], ["M9", 276.64, 24.0],
    ["M9", 276.64, 26.0], ["M9", 276.64, 28.0], ["M9", 276.64, 30.0], ["M9", 276.64, 32.0],
    ["M9", 271.36, 18.0], ["M9", 271.36, 20.0], ["M9", 271.36, 22.0], ["M9", 271.36, 24.0],
    ["M9", 271.36, 26.0], ["M9", 271.36, 28.0], ["M9", 271.36, 30.0], ["M9", 271.36, 32.0],
    ["M9", 281.92, 118.0], ["M9", 281.92, 120.0], ["M9", 281.92, 122.0], ["M9", 281.92, 124.0],
    ["M9", 281.92, 126.0], ["M9", 281.92, 128.0], ["M9", 281.92, 130.0], ["M9", 281.92, 132.0],
    ["M9", 276.64, 118.0], ["M9", 276.64, 120.0], ["M9", 276.64, 122.0], ["M9", 276.64, 124.0],
    ["M9", 276.64, 126.0], ["M9", 276.64, 128.0], ["M9", 276.64, 130.0], ["M9", 276.64, 132.0],
    ["M9", 271.36, 118.0], ["M9", 271.36, 120.0], ["M9", 271.36, 122.0], ["M9", 271.36, 124.0],
    ["M9", 271.36, 126.0], ["M9", 271.36, 128.0], ["M9", 271.36, 130.0], ["M9", 271.36, 132.0],
    ["M9", 281.92, 218.0], ["M9", 281.92, 220.0], ["M9", 281.92, 222.0], ["M9", 281.92, 224.0],
    ["M9", 281.92, 226.0], ["M9", 281.92, 228.0], ["M9", 281.92, 230.0], ["M9", 281.92, 232.0],
    ["M9", 276.64, 218.0], ["M9", 276.64, 220.0], ["M9", 276.64, 222.0], ["M9", 276.64, 224.0],
    ["M9", 276.64, 226.0], ["M9", 276.64, 228.0], ["M9", 276.64, 230.0], ["M9", 276.64, 232.0],
    ["M9", 271.36, 218.0], ["M9", 271.36, 220.0], ["M9", 271.36, 222.0], ["M9", 271.36, 224.0],
    ["M9", 271.36, 226.0], ["M9", 271.36, 228.0], ["M9", 271.36, 230.0], ["M9", 271.36, 232.0],
    ["M9", 281.92, 318.0], ["M9", 281.92, 320.0], ["M9", 281.92, 322.0], ["M9", 281.92, 324.0],
    ["M9", 281.92, 326.0], ["M9", 281.92, 328.0], ["M9", 281.92, 330.0], ["M9", 281.92, 332.0],
    ["M9", 276.64, 318.0], ["M9", 276.64, 320.0], ["M9", 276.64, 322.0], ["M9", 276.64, 324.0],
    ["M9", 276.64, 326.0], ["M9", 276.64, 328.0], ["M9", 276.64, 330.0], ["M9", 276.64, 332.0],
    ["M9", 271.36, 318.0], ["M9", 271.36, 320.0], ["M9", 271.36, 322.0], ["M9", 271.36, 324.0],
    ["M9", 271.36, 326.0], ["M9", 271.36, 328.0], ["M9", 271.36, 330.0], ["M9", 271.36, 332.0],
    ["M9", 329.44, 68.0], ["M9", 329.44, 70.0], ["M9", 329.44, 72.0], ["M9", 329.44, 74.0],
    ["M9", 329.44, 76.0], ["M9", 329.44, 78.0], ["M9", 329.44, 80.0], ["M9", 329.44, 82.0],
    ["M9", 324.16, 68.0], ["M9", 324.16, 70.0], ["M9", 324.16, 72.0], ["M9", 324.16, 74.0],
    ["M9", 324.16, 76.0], ["M9", 324.16, 78.0], ["M9", 324.16, 80.0], ["M9", 324.16, 82.0],
    ["M9", 318.88, 68.0], ["M9", 318.88, 70.0], ["M9", 318.88, 72.0], ["M9", 318.88, 74.0],
    ["M9", 318.88, 76.0], ["M9", 318.88, 78.0], ["M9", 318.88, 80.0], ["M9", 318.88, 82.0],
    ["M9", 329.44, 168.0], ["M9", 329.44, 170.0], ["M9", 329.44, 172.0], ["M9", 329.44, 174.0],
    ["M9", 329.44, 176.0], ["M9", 329.44, 178.0], ["M9", 329.44, 180.0], ["M9", 329.44, 182.0],
    ["M9", 324.16, 168.0], ["M9", 324.16, 170.0], ["M9", 324.16, 172.0], ["M9", 324.16, 174.0],
    ["M9", 324.16, 176.0], ["M9", 324.16, 178.0], ["M9", 324.16, 180.0], ["M9", 324.16, 182.0],
    ["M9", 318.88, 168.0], ["M9", 318.88, 170.0], ["M9", 318.88, 172.0], ["M9", 318.88, 174.0],
    ["M9", 318.88, 176.0], ["M9", 318.88, 178.0], ["M9", 318.88, 180.0], ["M9", 318.88, 182.0],
    ["M9", 329.44, 268.0], ["M9", 329.44, 270.0], ["M9", 329.44, 272.0], ["M9", 329.44, 274.0],
    ["M9", 329.44, 276.0], ["M9", 329.44, 278.0], ["M9", 329.44, 280.0], ["M9", 329.44, 282.0],
    ["M9", 324.16, 268.0], ["M9", 324.16, 270.0], ["M9", 324.16, 272.0], ["M9", 324.16, 274.0],
    ["M9", 324.16, 276.0], ["M9", 324.16, 278.0], ["M9", 324.16, 280.0], ["M9", 324.16, 282.0],
    ["M9", 318.88, 268.0], ["M9", 318.88, 270.0], ["M9", 318.88, 272.0], ["M9", 318.88, 274.0],
    ["M9", 318.88, 276.0], ["M9", 318.88, 278.0], ["M9", 318.88, 280.0], ["M9", 318.88, 282.0],
    ["M9", 376.96, 18.0], ["M9", 376.96, 20.0], ["M9", 376.96, 22.0], ["M9", 376.96, 24.0],
    ["M9", 376.96, 26.0], ["M9", 376.96, 28.0], ["M9", 376.96, 30.0], ["M9", 376.96, 32.0],
    ["M9", 371.68, 18.0], ["M9", 371.68, 20.0], ["M9", 371.68, 22.0], ["M9", 371.68, 24.0],
    ["M9", 371.68, 26.0], ["M9", 371.68, 28.0], ["M9", 371.68, 30.0], ["M9", 371.68, 32.0],
    ["M9", 376.96, 118.0], ["M9", 376.96, 120.0], ["M9", 376.96, 122.0], ["M9", 376.96, 124.0],
    ["M9", 376.96, 126.0], ["M9", 376.96, 128.0], ["M9", 376.96, 130.0], ["M9", 376.96, 132.0],
    ["M9", 371.68, 118.0], ["M9", 371.68, 120.0], ["M9", 371.68, 122.0], ["M9", 371.68, 124.0],
    ["M9", 371.68, 126.0], ["M9", 371.68, 128.0], ["M9", 371.68, 130.0], ["M9", 371.68, 132.0],
    ["M9", 376.96, 218.0], ["M9", 376.96, 220.0], ["M9", 376.96, 222.0], ["M9", 376.96, 224.0],
    ["M9", 376.96, 226.0], ["M9", 376.96, 228.0], ["M9", 376.96, 230.0], ["M9", 376.96, 232.0],
    ["M9", 371.68, 218.0], ["M9", 371.68, 220.0], ["M9", 371.68, 222.0], ["M9", 371.68, 224.0],
    ["M9", 371.68, 226.0], ["M9", 371.68, 228.0], ["M9", 371.68, 230.0], ["M9", 371.68, 232.0],
    ["M9", 376.96, 318.0], ["M9", 376.96, 320.0], ["M9", 376.96, 322.0], ["M9", 376.96, 324.0],
    ["M9", 376.96, 326.0], ["M9", 376.96, 328.0], ["M9", 376.96, 330.0], ["M9", 376.96, 332.0],
    ["M9", 371.68, 318.0], ["M9", 371.68, 320.0], ["M9", 371.68, 322.0], ["M9", 371.68, 324.0],
    ["M9", 371.68, 326.0], ["M9", 371.68, 328.0], ["M9", 371.68, 330.0], ["M9", 371.68, 332.0],
    ["M9", 429.76, 68.0], ["M9", 429.76, 70.0], ["M9", 429.76, 72.0], ["M9", 429.76, 74.0],
    ["M9", 429.76, 76.0], ["M9", 429.76, 78.0], ["M9", 429.76, 80.0], ["M9", 429.76, 82.0],
    ["M9", 424.48, 68.0], ["M9", 424.48, 70.0], ["M9", 424.48, 72.0], ["M9", 424.48, 74.0],
    ["M9", 424.48, 76.0], ["M9", 424.48, 78.0], ["M9", 424.48, 80.0], ["M9", 424.48, 82.0],
    ["M9", 419.20, 68.0], ["M9", 419.20, 70.0], ["M9", 419.20, 72.0], ["M9", 419.20, 74.0],
    ["M9", 419.20, 76.0], ["M9", 419.20, 78.0], ["M9", 419.20, 80.0], ["M9", 419.20, 82.0],
    ["M9", 429.76, 168.0], ["M9", 429.76, 170.0], ["M9", 429.76, 172.0], ["M9", 429.76, 174.0],
    ["M9", 429.76, 176.0], ["M9", 429.76, 178.0], ["M9", 429.76, 180.0], ["M9", 429.76, 182.0],
    ["M9", 424.48, 168.0], ["M9", 424.48, 170.0], ["M9", 424.48, 172.0], ["M9", 424.48, 174.0],
    ["M9", 424.48, 176.0], ["M9", 424.48, 178.0], ["M9", 424.48, 180.0], ["M9", 424.48, 182.0],
    ["M9", 419.20, 168.0], ["M9", 419.20, 170.0], ["M9", 419.20, 172.0], ["M9", 419.20, 174.0],
    ["M9", 419.20, 176.0], ["M9", 419.20, 178.0], ["M9", 419.20, 180.0], ["M9", 419.20, 182.0],
    ["M9", 429.76, 268.0], ["M9", 429.76, 270.0], ["M9", 429.76, 272.0], ["M9", 429.76, 274.0],
    ["M9", 429.76, 276.0], ["M9", 429.76, 278.0], ["M9", 429.76, 280.0], ["M9", 429.76, 282.0],
    ["M9", 424.48, 268.0], ["M9", 424.48, 270.0], ["M9", 424.48, 272.0], ["M9", 424.48, 274.0],
    ["M9", 424.48, 276.0], ["M9", 424.48, 278.0], ["M9", 424.48, 280.0], ["M9", 424.48, 282.0],
    ["M9", 419.20, 268.0], ["M9", 419.20, 270.0], ["M9", 419.20, 272.0], ["M9", 419.20, 274.0],
    ["M9", 419.20, 276.0], ["M9", 419.20, 278.0], ["M9", 419.20, 280.0], ["M9", 419.20, 282.0],
    ["M9", 477.28, 18.0], ["M9", 477.28, 20.0], ["M9", 477.28, 22.0], ["M9", 477.28, 24.0],
    ["M9", 477.28, 26.0], ["M9", 477.28, 28.0], ["M9", 477.28, 30.0], ["M9", 477.28, 32.0],
    ["M9", 472.00, 18.0], ["M9", 472.00, 20.0], ["M9", 472.00, 22.0], ["M9", 472.00, 24.0],
    ["M9", 472.00, 26.0], ["M9", 472.00, 28.0], ["M9", 472.00, 30.0], ["M9", 472.00, 32.0],
    ["M9", 477.28, 118.0], ["M9", 477.28, 120.0], ["M9", 477.28, 122.0], ["M9", 477.28, 124.0],
    ["M9", 477.28, 126.0], ["M9", 477.28, 128.0], ["M9", 477.28, 130.0], ["M9", 477.28, 132.0],
    ["M9", 472.00, 118.0], ["M9", 472.00, 120.0], ["M9", 472.00, 122.0], ["M9", 472.00, 124.0],
    ["M9", 472.00, 126.0], ["M9", 472.00, 128.0], ["M9", 472.00, 130.0], ["M9", 472.00, 132.0],
    ["M9", 477.28, 218.0], ["M9", 477.28, 220.0], ["M9", 477.28, 222.0], ["M9", 477.28, 224.0],
    ["M9", 477.28, 226.0], ["M9", 477.28, 228.0], ["M9", 477.28, 230.0], ["M9", 477.28, 232.0],
    ["M9", 472.00, 218.0], ["M9", 472.00, 220.0], ["M9", 472.00, 222.0], ["M9", 472.00, 224.0],
    ["M9", 472.00, 226.0], ["M9", 472.00, 228.0], ["M9", 472.00, 230.0], ["M9", 472.00, 232.0],
    ["M9", 477.28, 318.0], ["M9", 477.28, 320.0], ["M9", 477.28, 322.0], ["M9", 477.28, 324.0],
    ["M9", 477.28, 326.0], ["M9", 477.28, 328.0], ["M9", 477.28, 330.0], ["M9", 477.28, 332.0],
    ["M9", 472.00, 318.0], ["M9", 472.00, 320.0], ["M9", 472.00, 322.0], ["M9", 472.00, 324.0],
    ["M9", 472.00, 326.0], ["M9", 472.00, 328.0], ["M9", 472.00, 330.0], ["M9", 472.00, 332.0],
    ["M9", 530.08, 68.0], ["M9", 530.08, 70.0], ["M9", 530.08, 72.0], ["M9", 530.08, 74.0],
    ["M9", 530.08, 76.0], ["M9", 530.08, 78.0], ["M9", 530.08, 80.0], ["M9", 530.08, 82.0],
    ["M9", 524.80, 68.0], ["M9", 524.80, 70.0], ["M9", 524.80, 72.0], ["M9", 524.80, 74.0],
    ["M9", 524.80, 76.0], ["M9", 524.80, 78.0], ["M9", 524.80, 80.0], ["M9", 524.80, 82.0],
    ["M9", 519.52, 68.0], ["M9", 519.52, 70.0], ["M9", 519.52, 72.0], ["M9", 519.52, 74.0],
    ["M9", 519.52, 76.0], ["M9", 519.52, 78.0], ["M9", 519.52, 80.0], ["M9", 519.52, 82.0],
    ["M9", 530.08, 168.0], ["M9", 530.08, 170.0], ["M9", 530.08, 172.0], ["M9", 530.08, 174.0],
    ["M9", 530.08, 176.0], ["M9", 530.08, 178.0], ["M9", 530.08, 180.0], ["M9", 530.08, 182.0],
    ["M9", 524.80, 168.0], ["M9", 524.80, 170.0], ["M9", 524.80, 172.0], ["M9", 524.80, 174.0],
    ["M9", 524.80, 176.0], ["M9", 524.80, 178.0], ["M9", 524.80, 180.0], ["M9", 524.80, 182.0],
    ["M9", 519.52, 168.0], ["M9", 519.52, 170.0], ["M9", 519.52, 172.0], ["M9", 519.52, 174.0],
    ["M9", 519.52, 176.0], ["M9", 519.52, 178.0], ["M9", 519.52, 180.0], ["M9", 519.52, 182.0],
    ["M9", 530.08, 268.0], ["M9", 530.08, 270.0], ["M9", 530.08, 272.0], ["M9", 530.08, 274.0],
    ["M9", 530.08, 276.0], ["M9", 530.08, 278.0], ["M9", 530.08, 280.0], ["M9", 530.08, 282.0],
    ["M9", 524.80, 268.0], ["M9", 524.80, 270.0], ["M9", 524.80, 272.0], ["M9", 524.80, 274.0],
    ["M9", 524.80, 276.0], ["M9", 524.80, 278.0], ["M9", 524.80, 280.0], ["M9", 524.80, 282.0],
    ["M9", 519.52, 268.0], ["M9", 519.52, 270.0], ["M9", 519.52, 272.0], ["M9", 519.52, 274.0],
    ["M9", 519.52, 276.0], ["M9", 519.52, 278.0], ["M9", 519.52, 280.0], ["M9", 519.52, 282.0],
]
# Bump sources end

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their enable from the retimed phase-0 scan_en are added after synthesis; the RTL ties scan_out low"

# Register port bits that the interface fixes: registers sit on word boundaries and bits 1:0 of an
# address are ignored, and every response is OKAY (0b00) or SLVERR (0b10), so bit 0 is always 0
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "the interface ignores bits 1:0 of a register address, as every register sits on a word boundary"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the interface answers every access with OKAY (0b00) or SLVERR (0b10), so bit 0 of a response is always 0"

# Scan inputs outside test: every scan enable is held low in func and mbist, so the partitions'
# chains and the top's scan flops take their functional data and no scan input reaches a register
# that a functional path reads
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func", "mbist"]
reason = "scan data is shifted only in test mode; in func and mbist the scan enables are held low, so the chains ignore it"
