# ==============================================================================
# yorktona_hme.toml - sign-off configuration of the block
# ==============================================================================

include = ["signoff/yorktona_hme.limits.toml", "signoff/feed_points.toml"]
design  = "design.json"

# The flat block has about 75,000 cells and 9,200 flops, so every tool gets
# four times its default time
patience = 4

# The flow variant under judgment: signoff run ... -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/yorktona_hme/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/yorktona_hme/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/yorktona_hme/$variant/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets beyond the specification's
# ------------------------------------------------------------------------------

# The SoC debug block registers the trace beside the east edge
[[timing.port]]
name      = "trace_*"
modes     = ["func"]
output_ns = [0.0, 3.76]

# The tester side takes 40% of the period each way
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 3.0]

# Scan shift at 40 ns: the functional ports keep their functional shares
[[timing.port]]
name      = "host_*"
modes     = ["shift"]
input_ns  = [0.0, 26.0]
output_ns = [0.0, 26.0]

[[timing.port]]
name     = "afe_sample*"
modes    = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name     = "afe_channel*"
modes    = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name     = "afe_strobe"
modes    = ["shift"]
input_ns = [0.0, 18.0]

[[timing.port]]
name      = "trace_*"
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 16.0]

# Clocks, resets, test controls and every port above
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Release 1.1 recovers clock power: the workload case at the typical corner
# stays at or under 40 mW (release 1.0, run rel: 63.8 mW)
[[goal]]
figure = "power_mw"
max    = 40.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[timing.macro_pin]]
name   = ["*u_macro/A_DOUT*"]
reason = "the kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 pF, which is 64 fF written in farads; each DOUT drives one pin register"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
ports  = ["scan_in*", "scan_out*"]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "flops are swapped after the floorplan and the chains are stitched by location after the first placement; the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_afe.req_toggle", "u_afe.afe_side_running"]
reason = "request toggle and AFE run flag of the word handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_afe.hold_word"]
reason = "held word, taken when the synchronised request toggles"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "afe_rst_n"]
modes  = ["func"]
reason = "outside resets into the reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "afe_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives every register's reset"

# ------------------------------------------------------------------------------
# Committed hand-off views
# ------------------------------------------------------------------------------

# make views builds these from the released layout into build/views, and
# views/ holds the copies that are handed over
[[rebuilt]]
committed = "views/yorktona_hme.lef"
built     = "build/views/yorktona_hme.lef"

[[rebuilt]]
committed = "views/yorktona_hme_*.lib"
built     = "build/views/yorktona_hme_*.lib"

# One plain SDC for each mode and corner (func_slow.sdc to shift_fast.sdc).
# The files are paired by name, and a file left in views/ from an older set
# has no partner, so it fails the comparison.
[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"
