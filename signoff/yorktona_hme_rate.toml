# ==============================================================================
# yorktona_hme_rate.toml - power on the rate case
# ==============================================================================

include = ["signoff/yorktona_hme.toml"]

# One line cycle of the rate case: frames 8 to 327 of 8,311 clk cycles each,
# from the middle of the idle gap before frame 8, so that the window holds
# 128 sweeps, the tap, its result packet and the reads behind it
[power]
workload = "case=rate"
from_ns  = 471075.36
to_ns    = 20470665.76
