# Melodica-NR stripe partition sign-off on the scan shift workload
include = "signoff/stripe_denoiser.toml"

# Power and IR drop of the shift session in the shift run, which enters test mode at about 110 ns
# and leaves it at about 7,990 ns. The period is judged in func mode, because the run's clock probe
# spans the whole run, whose frame after the session clocks the partition at 0.943 ns. The activity
# is the window's alone.
[power]
workload = "test=shift"
mode = "func"
from_ns = 200
to_ns = 7800
