# Melodica-NR top level sign-off
include = "signoff/melodica_nr.limits.toml"
design = "designs/melodica_nr.json"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; the RTL ties scan_out low"
