# Melodica-NR top level sign-off on the scan shift workload
include = "signoff/melodica_nr.toml"

# Power and IR drop of the shift session in the shift run, which enters test mode at about 110 ns
# and leaves it at about 7,990 ns. Each partition copy counts with the power of the partition's
# whole sign-off run on the workload, which is above its shift power, so the drop is not understated.
[power]
workload = "test=shift"
mode = "shift"
from_ns = 200
to_ns = 7800
