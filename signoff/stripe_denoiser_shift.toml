# Melodica-NR stripe partition sign-off on the scan shift workload
include = "signoff/stripe_denoiser.toml"

# Power and IR drop of the shift session in the shift run, from entering test mode to leaving it.
# The run's clock probe spans the whole run, whose frame after the session clocks the partition at
# 0.943 ns, so the period is judged in func mode; the activity is the window's alone.
[power]
workload = "test=shift"
mode = "func"
from_ns = 100
to_ns = 7900
