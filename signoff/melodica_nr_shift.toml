# Melodica-NR top level sign-off on the scan shift workload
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

# each partition copy counts with the power of the partition's own shift run
[[macro]]
name = "stripe_denoiser"
report = "build/power/signoff/stripe_denoiser_shift/report.json"
lef = "build/stripe_denoiser/stripe_denoiser.lef"
gds = "build/stripe_denoiser/6_final.gds"
lib = { slow = "build/stripe_denoiser/stripe_denoiser_slow.lib", typical = "build/stripe_denoiser/stripe_denoiser_typical.lib", fast = "build/stripe_denoiser/stripe_denoiser_fast.lib" }

# Bumps at 50 um pitch, VDD and VSS alternating; each feeds the strap of its rail under its 16 um pad,
# VDD 3.2 um west of the bump centre and VSS 3.2 um east, at three points along the pad.
# Power and IR drop are those of the shift session in the shift run, which enters test mode at about
# 110 ns and leaves it at about 7,990 ns.
[power]
workload = "test=shift"
mode = "shift"
from_ns = 200
to_ns = 7800
sources.VDD = [
    ["M9", 21.8, 19.0], ["M9", 21.8, 25.0], ["M9", 21.8, 31.0], ["M9", 21.8, 119.0],
    ["M9", 21.8, 125.0], ["M9", 21.8, 131.0], ["M9", 21.8, 219.0], ["M9", 21.8, 225.0],
    ["M9", 21.8, 231.0], ["M9", 21.8, 319.0], ["M9", 21.8, 325.0], ["M9", 21.8, 331.0],
    ["M9", 71.8, 69.0], ["M9", 71.8, 75.0], ["M9", 71.8, 81.0], ["M9", 71.8, 169.0],
    ["M9", 71.8, 175.0], ["M9", 71.8, 181.0], ["M9", 71.8, 269.0], ["M9", 71.8, 275.0],
    ["M9", 71.8, 281.0], ["M9", 121.8, 19.0], ["M9", 121.8, 25.0], ["M9", 121.8, 31.0],
    ["M9", 121.8, 119.0], ["M9", 121.8, 125.0], ["M9", 121.8, 131.0], ["M9", 121.8, 219.0],
    ["M9", 121.8, 225.0], ["M9", 121.8, 231.0], ["M9", 121.8, 319.0], ["M9", 121.8, 325.0],
    ["M9", 121.8, 331.0], ["M9", 171.8, 69.0], ["M9", 171.8, 75.0], ["M9", 171.8, 81.0],
    ["M9", 171.8, 169.0], ["M9", 171.8, 175.0], ["M9", 171.8, 181.0], ["M9", 171.8, 269.0],
    ["M9", 171.8, 275.0], ["M9", 171.8, 281.0], ["M9", 221.8, 19.0], ["M9", 221.8, 25.0],
    ["M9", 221.8, 31.0], ["M9", 221.8, 119.0], ["M9", 221.8, 125.0], ["M9", 221.8, 131.0],
    ["M9", 221.8, 219.0], ["M9", 221.8, 225.0], ["M9", 221.8, 231.0], ["M9", 221.8, 319.0],
    ["M9", 221.8, 325.0], ["M9", 221.8, 331.0], ["M9", 271.8, 69.0], ["M9", 271.8, 75.0],
    ["M9", 271.8, 81.0], ["M9", 271.8, 169.0], ["M9", 271.8, 175.0], ["M9", 271.8, 181.0],
    ["M9", 271.8, 269.0], ["M9", 271.8, 275.0], ["M9", 271.8, 281.0], ["M9", 321.8, 19.0],
    ["M9", 321.8, 25.0], ["M9", 321.8, 31.0], ["M9", 321.8, 119.0], ["M9", 321.8, 125.0],
    ["M9", 321.8, 131.0], ["M9", 321.8, 219.0], ["M9", 321.8, 225.0], ["M9", 321.8, 231.0],
    ["M9", 321.8, 319.0], ["M9", 321.8, 325.0], ["M9", 321.8, 331.0], ["M9", 371.8, 69.0],
    ["M9", 371.8, 75.0], ["M9", 371.8, 81.0], ["M9", 371.8, 169.0], ["M9", 371.8, 175.0],
    ["M9", 371.8, 181.0], ["M9", 371.8, 269.0], ["M9", 371.8, 275.0], ["M9", 371.8, 281.0],
    ["M9", 421.8, 19.0], ["M9", 421.8, 25.0], ["M9", 421.8, 31.0], ["M9", 421.8, 119.0],
    ["M9", 421.8, 125.0], ["M9", 421.8, 131.0], ["M9", 421.8, 219.0], ["M9", 421.8, 225.0],
    ["M9", 421.8, 231.0], ["M9", 421.8, 319.0], ["M9", 421.8, 325.0], ["M9", 421.8, 331.0],
    ["M9", 471.8, 69.0], ["M9", 471.8, 75.0], ["M9", 471.8, 81.0], ["M9", 471.8, 169.0],
    ["M9", 471.8, 175.0], ["M9", 471.8, 181.0], ["M9", 471.8, 269.0], ["M9", 471.8, 275.0],
    ["M9", 471.8, 281.0],
]
sources.VSS = [
    ["M9", 28.2, 69.0], ["M9", 28.2, 75.0], ["M9", 28.2, 81.0], ["M9", 28.2, 169.0],
    ["M9", 28.2, 175.0], ["M9", 28.2, 181.0], ["M9", 28.2, 269.0], ["M9", 28.2, 275.0],
    ["M9", 28.2, 281.0], ["M9", 78.2, 19.0], ["M9", 78.2, 25.0], ["M9", 78.2, 31.0],
    ["M9", 78.2, 119.0], ["M9", 78.2, 125.0], ["M9", 78.2, 131.0], ["M9", 78.2, 219.0],
    ["M9", 78.2, 225.0], ["M9", 78.2, 231.0], ["M9", 78.2, 319.0], ["M9", 78.2, 325.0],
    ["M9", 78.2, 331.0], ["M9", 128.2, 69.0], ["M9", 128.2, 75.0], ["M9", 128.2, 81.0],
    ["M9", 128.2, 169.0], ["M9", 128.2, 175.0], ["M9", 128.2, 181.0], ["M9", 128.2, 269.0],
    ["M9", 128.2, 275.0], ["M9", 128.2, 281.0], ["M9", 178.2, 19.0], ["M9", 178.2, 25.0],
    ["M9", 178.2, 31.0], ["M9", 178.2, 119.0], ["M9", 178.2, 125.0], ["M9", 178.2, 131.0],
    ["M9", 178.2, 219.0], ["M9", 178.2, 225.0], ["M9", 178.2, 231.0], ["M9", 178.2, 319.0],
    ["M9", 178.2, 325.0], ["M9", 178.2, 331.0], ["M9", 228.2, 69.0], ["M9", 228.2, 75.0],
    ["M9", 228.2, 81.0], ["M9", 228.2, 169.0], ["M9", 228.2, 175.0], ["M9", 228.2, 181.0],
    ["M9", 228.2, 269.0], ["M9", 228.2, 275.0], ["M9", 228.2, 281.0], ["M9", 278.2, 19.0],
    ["M9", 278.2, 25.0], ["M9", 278.2, 31.0], ["M9", 278.2, 119.0], ["M9", 278.2, 125.0],
    ["M9", 278.2, 131.0], ["M9", 278.2, 219.0], ["M9", 278.2, 225.0], ["M9", 278.2, 231.0],
    ["M9", 278.2, 319.0], ["M9", 278.2, 325.0], ["M9", 278.2, 331.0], ["M9", 328.2, 69.0],
    ["M9", 328.2, 75.0], ["M9", 328.2, 81.0], ["M9", 328.2, 169.0], ["M9", 328.2, 175.0],
    ["M9", 328.2, 181.0], ["M9", 328.2, 269.0], ["M9", 328.2, 275.0], ["M9", 328.2, 281.0],
    ["M9", 378.2, 19.0], ["M9", 378.2, 25.0], ["M9", 378.2, 31.0], ["M9", 378.2, 119.0],
    ["M9", 378.2, 125.0], ["M9", 378.2, 131.0], ["M9", 378.2, 219.0], ["M9", 378.2, 225.0],
    ["M9", 378.2, 231.0], ["M9", 378.2, 319.0], ["M9", 378.2, 325.0], ["M9", 378.2, 331.0],
    ["M9", 428.2, 69.0], ["M9", 428.2, 75.0], ["M9", 428.2, 81.0], ["M9", 428.2, 169.0],
    ["M9", 428.2, 175.0], ["M9", 428.2, 181.0], ["M9", 428.2, 269.0], ["M9", 428.2, 275.0],
    ["M9", 428.2, 281.0], ["M9", 478.2, 19.0], ["M9", 478.2, 25.0], ["M9", 478.2, 31.0],
    ["M9", 478.2, 119.0], ["M9", 478.2, 125.0], ["M9", 478.2, 131.0], ["M9", 478.2, 219.0],
    ["M9", 478.2, 225.0], ["M9", 478.2, 231.0], ["M9", 478.2, 319.0], ["M9", 478.2, 325.0],
    ["M9", 478.2, 331.0],
]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "SDFH*/SE" = 0, "ICG*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their enable from the retimed phase-0 scan_en and the inferred gates' test enable are added after synthesis; the RTL ties scan_out low"
