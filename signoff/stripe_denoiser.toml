# Melodica-NR stripe partition sign-off
include = "signoff/stripe_denoiser.limits.toml"
design = "designs/stripe_denoiser.json"

[files]
synth = "build/stripe_denoiser/1_synth.v"
odb = "build/stripe_denoiser/6_final.odb"
gds = "build/stripe_denoiser/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/stripe_denoiser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/stripe_denoiser_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/stripe_denoiser_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/stripe_denoiser_mbist.sdc"]

# scan data: 1.5 ns at the top pin and 0.3 ns across the top; scan_en, retimed at the top on the
# partition's own edge, takes the same
[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 1.800]
output_ns = [0.0, 1.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# other ports in test: a neighbouring phase leaves one clk period, so 3.772 - 0.943 + 0.300
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.129]
output_ns = [0.0, 3.129]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# every port in func and MBIST: the top's share of the period
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# the top's row buffers, for the top's bench that tests the partition where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL ties scan_out low"
