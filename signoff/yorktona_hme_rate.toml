# ==============================================================================
# yorktona_hme_rate.toml - power on the rate case
# ==============================================================================

# Only the power check is run with this file (make power-rate)
include = ["signoff/yorktona_hme.toml"]

# The window is one line cycle of the rate case, frames 8 to 327 of 8,311 clk
# cycles each, taken from the middle of the idle gap before frame 8. It holds
# 128 sweeps, the tap, its result packet and the reads behind it.
[power]
workload = "case=rate"
from_ns  = 471075.36
to_ns    = 20470665.76

# At most 40% of release 1.0's figure on this case and window, 55.208 mW
# (run rel, runs/power_baseline.rst)
[[goal]]
figure = "power_mw"
max    = 22.08
