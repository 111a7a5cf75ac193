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
    ["M9", 27.4, 19.0], ["M9", 27.4, 25.0], ["M9", 27.4, 31.0], ["M9", 27.4, 119.0],
    ["M9", 27.4, 125.0], ["M9", 27.4, 131.0], ["M9", 27.4, 219.0], ["M9", 27.4, 225.0],
    ["M9", 27.4, 231.0], ["M9", 27.4, 319.0], ["M9", 27.4, 325.0], ["M9", 27.4, 331.0],
    ["M9", 77.4, 69.0], ["M9", 77.4, 75.0], ["M9", 77.4, 81.0], ["M9", 77.4, 169.0],
    ["M9", 77.4, 175.0], ["M9", 77.4, 181.0], ["M9", 77.4, 269.0], ["M9", 77.4, 275.0],
    ["M9", 77.4, 281.0], ["M9", 127.4, 19.0], ["M9", 127.4, 25.0], ["M9", 127.4, 31.0],
    ["M9", 127.4, 119.0], ["M9", 127.4, 125.0], ["M9", 127.4, 131.0], ["M9", 127.4, 219.0],
    ["M9", 127.4, 225.0], ["M9", 127.4, 231.0], ["M9", 127.4, 319.0], ["M9", 127.4, 325.0],
    ["M9", 127.4, 331.0], ["M9", 177.4, 69.0], ["M9", 177.4, 75.0], ["M9", 177.4, 81.0],
    ["M9", 177.4, 169.0], ["M9", 177.4, 175.0], ["M9", 177.4, 181.0], ["M9", 177.4, 269.0],
    ["M9", 177.4, 275.0], ["M9", 177.4, 281.0], ["M9", 227.4, 19.0], ["M9", 227.4, 25.0],
    ["M9", 227.4, 31.0], ["M9", 227.4, 119.0], ["M9", 227.4, 125.0], ["M9", 227.4, 131.0],
    ["M9", 227.4, 219.0], ["M9", 227.4, 225.0], ["M9", 227.4, 231.0], ["M9", 227.4, 319.0],
    ["M9", 227.4, 325.0], ["M9", 227.4, 331.0], ["M9", 277.4, 69.0], ["M9", 277.4, 75.0],
    ["M9", 277.4, 81.0], ["M9", 277.4, 169.0], ["M9", 277.4, 175.0], ["M9", 277.4, 181.0],
    ["M9", 277.4, 269.0], ["M9", 277.4, 275.0], ["M9", 277.4, 281.0], ["M9", 327.4, 19.0],
    ["M9", 327.4, 25.0], ["M9", 327.4, 31.0], ["M9", 327.4, 119.0], ["M9", 327.4, 125.0],
    ["M9", 327.4, 131.0], ["M9", 327.4, 219.0], ["M9", 327.4, 225.0], ["M9", 327.4, 231.0],
    ["M9", 327.4, 319.0], ["M9", 327.4, 325.0], ["M9", 327.4, 331.0], ["M9", 377.4, 69.0],
    ["M9", 377.4, 75.0], ["M9", 377.4, 81.0], ["M9", 377.4, 169.0], ["M9", 377.4, 175.0],
    ["M9", 377.4, 181.0], ["M9", 377.4, 269.0], ["M9", 377.4, 275.0], ["M9", 377.4, 281.0],
    ["M9", 427.4, 19.0], ["M9", 427.4, 25.0], ["M9", 427.4, 31.0], ["M9", 427.4, 119.0],
    ["M9", 427.4, 125.0], ["M9", 427.4, 131.0], ["M9", 427.4, 219.0], ["M9", 427.4, 225.0],
    ["M9", 427.4, 231.0], ["M9", 427.4, 319.0], ["M9", 427.4, 325.0], ["M9", 427.4, 331.0],
    ["M9", 477.4, 69.0], ["M9", 477.4, 75.0], ["M9", 477.4, 81.0], ["M9", 477.4, 169.0],
    ["M9", 477.4, 175.0], ["M9", 477.4, 181.0], ["M9", 477.4, 269.0], ["M9", 477.4, 275.0],
    ["M9", 477.4, 281.0], ["M9", 527.4, 19.0], ["M9", 527.4, 25.0], ["M9", 527.4, 31.0],
    ["M9", 527.4, 119.0], ["M9", 527.4, 125.0], ["M9", 527.4, 131.0], ["M9", 527.4, 219.0],
    ["M9", 527.4, 225.0], ["M9", 527.4, 231.0], ["M9", 527.4, 319.0], ["M9", 527.4, 325.0],
    ["M9", 527.4, 331.0],
]
sources.VSS = [
    ["M9", 21.0, 69.0], ["M9", 21.0, 75.0], ["M9", 21.0, 81.0], ["M9", 21.0, 169.0],
    ["M9", 21.0, 175.0], ["M9", 21.0, 181.0], ["M9", 21.0, 269.0], ["M9", 21.0, 275.0],
    ["M9", 21.0, 281.0], ["M9", 71.0, 19.0], ["M9", 71.0, 25.0], ["M9", 71.0, 31.0],
    ["M9", 71.0, 119.0], ["M9", 71.0, 125.0], ["M9", 71.0, 131.0], ["M9", 71.0, 219.0],
    ["M9", 71.0, 225.0], ["M9", 71.0, 231.0], ["M9", 71.0, 319.0], ["M9", 71.0, 325.0],
    ["M9", 71.0, 331.0], ["M9", 121.0, 69.0], ["M9", 121.0, 75.0], ["M9", 121.0, 81.0],
    ["M9", 121.0, 169.0], ["M9", 121.0, 175.0], ["M9", 121.0, 181.0], ["M9", 121.0, 269.0],
    ["M9", 121.0, 275.0], ["M9", 121.0, 281.0], ["M9", 171.0, 19.0], ["M9", 171.0, 25.0],
    ["M9", 171.0, 31.0], ["M9", 171.0, 119.0], ["M9", 171.0, 125.0], ["M9", 171.0, 131.0],
    ["M9", 171.0, 219.0], ["M9", 171.0, 225.0], ["M9", 171.0, 231.0], ["M9", 171.0, 319.0],
    ["M9", 171.0, 325.0], ["M9", 171.0, 331.0], ["M9", 221.0, 69.0], ["M9", 221.0, 75.0],
    ["M9", 221.0, 81.0], ["M9", 221.0, 169.0], ["M9", 221.0, 175.0], ["M9", 221.0, 181.0],
    ["M9", 221.0, 269.0], ["M9", 221.0, 275.0], ["M9", 221.0, 281.0], ["M9", 271.0, 19.0],
    ["M9", 271.0, 25.0], ["M9", 271.0, 31.0], ["M9", 271.0, 119.0], ["M9", 271.0, 125.0],
    ["M9", 271.0, 131.0], ["M9", 271.0, 219.0], ["M9", 271.0, 225.0], ["M9", 271.0, 231.0],
    ["M9", 271.0, 319.0], ["M9", 271.0, 325.0], ["M9", 271.0, 331.0], ["M9", 321.0, 69.0],
    ["M9", 321.0, 75.0], ["M9", 321.0, 81.0], ["M9", 321.0, 169.0], ["M9", 321.0, 175.0],
    ["M9", 321.0, 181.0], ["M9", 321.0, 269.0], ["M9", 321.0, 275.0], ["M9", 321.0, 281.0],
    ["M9", 371.0, 19.0], ["M9", 371.0, 25.0], ["M9", 371.0, 31.0], ["M9", 371.0, 119.0],
    ["M9", 371.0, 125.0], ["M9", 371.0, 131.0], ["M9", 371.0, 219.0], ["M9", 371.0, 225.0],
    ["M9", 371.0, 231.0], ["M9", 371.0, 319.0], ["M9", 371.0, 325.0], ["M9", 371.0, 331.0],
    ["M9", 421.0, 69.0], ["M9", 421.0, 75.0], ["M9", 421.0, 81.0], ["M9", 421.0, 169.0],
    ["M9", 421.0, 175.0], ["M9", 421.0, 181.0], ["M9", 421.0, 269.0], ["M9", 421.0, 275.0],
    ["M9", 421.0, 281.0], ["M9", 471.0, 19.0], ["M9", 471.0, 25.0], ["M9", 471.0, 31.0],
    ["M9", 471.0, 119.0], ["M9", 471.0, 125.0], ["M9", 471.0, 131.0], ["M9", 471.0, 219.0],
    ["M9", 471.0, 225.0], ["M9", 471.0, 231.0], ["M9", 471.0, 319.0], ["M9", 471.0, 325.0],
    ["M9", 471.0, 331.0], ["M9", 521.0, 69.0], ["M9", 521.0, 75.0], ["M9", 521.0, 81.0],
    ["M9", 521.0, 169.0], ["M9", 521.0, 175.0], ["M9", 521.0, 181.0], ["M9", 521.0, 269.0],
    ["M9", 521.0, 275.0], ["M9", 521.0, 281.0],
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
