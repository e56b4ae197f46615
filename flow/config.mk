# ==============================================================================
# config.mk - ORFS settings for yorktona_hme
# ==============================================================================

export DESIGN_NAME     = yorktona_hme
export DESIGN_NICKNAME = yorktona_hme
export PLATFORM        = ihp-sg13g2

FLOW_SCRIPTS := $(abspath flow)

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

export VERILOG_FILES     := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(abspath constraints/func.sdc)
export FLOW_SDC           = $(SDC_FILE)

# Scan enable and test mode stay free in the flow, so that the shift paths
# are timed and repaired with the functional clock
export FLOW_SCAN_FREE = 1

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

SRAM_MACROS = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

# The SRAM Liberty comes from run-time copies in build/kit (flow.mk says why)
SRAM_LIB_DIR := $(abspath build/kit)

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MACROS),$(PLATFORM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_typ_1p20V_25C.lib)
export LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MACROS),$(SRAM_LIB_DIR)/$(m)_fast_1p32V_m55C.lib)

export NUM_CORES = 8

# Wire capacitance for each corner as sign-off extracts it (rc.tcl says why)
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/rc.tcl

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# flow/synth.tcl maps the logic against the slow Liberty with Yosys's own
# ABC script, which keeps AND-OR-invert gates and multiplexers. Release 1.1
# mapped once with ABC's area script against the typical Liberty and its
# 100k wire-load model, which buffered and upsized every net and left mostly
# two-input gates (72,089 cells and 1,045,516 um2 on RTL 0759730). The
# target of 5.0 ns leaves 7.52 ns less the setup uncertainty (0.23), the
# late derate (0.37), clock to output and setup (about 0.5) and about 1.4 ns
# for wires and repair. Only ABC's sizing follows it: the mapping gave the
# same 43,409 gates from 3.0 to 30 ns.
export SYNTH_SCRIPT           = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_MAP_LIBS         = $(SLOW_LIB_FILES)
export SYNTH_MAP_DELAY_PS     = 5000
export ABC_CLOCK_PERIOD_IN_PS = 7520

# The wide adders of the resampler (26 bits and more), the result unit (24
# bits and more) and the lanes' 48-bit state sums are mapped in modules of
# their own, from Brent-Kung trees and without ABC's restructuring, so that
# their carry trees survive (flow/synth.tcl says why). Without them the
# resampler's d3 sum stayed at -0.79 ns after placement repair (run
# rel12a), the lanes' state add ran 6.06 ns after the tree (run rel12b),
# and the root step's partial remainder stalled the placement repair at
# -1.55 ns against the stage budget (run rel12c). The other adders start
# from Kogge-Stone trees. The basis allows no more: the window's
# differences or the lane products as well took it over 1,097,000 um2
# (runs Y1 and Y2).
export SYNTH_ADDER_UNITS      = hme_resampler.sv:26 hme_result:24 hme_bin_lane:40 hme_mul25x16.sv:41 \
                                hme_window.sv:24

# The resampler's nibble products (35 bits) are kept whole as well, and its
# coefficient sums (28 bits and less) and half sums (36 to 39 bits) are
# split into carry-save rows with their adder kept. Flat, the products and
# coefficient sums ran 5.9 ns with ideal wires and missed by up to 0.95 ns
# after routing (runs rel12e and rel12g); kept, they had 1.1 and 0.5 ns
# more slack in a synthesis of the resampler alone, for 12,785 um2 more
# cell area. With those kept, the lanes' product add (5.88 ns), the
# window's sample difference (5.71 ns) and the resampler's low half sum
# (-0.35 ns) were the worst paths after placement repair (run rel12h), so
# their adders are kept too.
export SYNTH_MACC_UNITS       = hme_resampler.sv:35
export SYNTH_MACC_SPLIT       = hme_resampler.sv:28 hme_resampler.sv:36-39
export SYNTH_FLAT_ADDERS      = kogge-stone
export SYNTH_HIERARCHICAL    ?= 0

# The quick ABC pass of Yosys's own script took 24 minutes on a block of this
# size, and the final mapping redoes its work, so it is skipped
export SYNTH_ARGS = -noabc

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core 1.4:1 at 53% of standard cells after scan plus macros, from the
# floorplan database by 'make -f flow/flow.mk outline'. This is the trial
# outline of release 1.2, from the slow-Liberty mapping at a 6,000 ps delay
# target: 1,092,064 um2 of cells after buffer removal and scan and 611,460
# um2 of macros need about 3,214,200 um2. 4,421 sites by 401 rows give
# 3,216,606 um2 (52.96%), the largest core under the die ceiling of
# 3,280,000 um2. The release figures are set again at RTL freeze. The
# margins are whole sites and rows, and keep the die at 1.4:1 as well.
CORE_WIDTH  = 2122.08
CORE_HEIGHT = 1515.78
MARGIN_X    = 10.08
MARGIN_Y    = 7.56

export CORE_AREA := $(MARGIN_X) $(MARGIN_Y) $(shell echo "$(MARGIN_X) + $(CORE_WIDTH)" | bc) $(shell echo "$(MARGIN_Y) + $(CORE_HEIGHT)" | bc)
export DIE_AREA  := 0 0 $(shell echo "2 * $(MARGIN_X) + $(CORE_WIDTH)" | bc) $(shell echo "2 * $(MARGIN_Y) + $(CORE_HEIGHT)" | bc)
export TARGET_UTILIZATION = 53

export REMOVE_ABC_BUFFERS  = 1
export MAKE_TRACKS         = $(FLOW_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SCRIPTS)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_grt.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/rows.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl

# Halos of 20 um on the pin edge and 10 um elsewhere are drawn by macros.tcl
export MACRO_PLACE_HALO = 10 10

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

export SCAN_CHAIN_MAX      = 400

# Registers that the clone record lists whatever their fanout and spread:
# the twiddle registers and the sample differences
export CLONE_WATCH = u_twiddle.twiddle_* u_window.d_v* u_window.d_i*

export PLACE_DENSITY       = 0.60
export GPL_TIMING_DRIVEN   = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/connect.tcl
export PRE_RESIZE_TCL         = $(FLOW_SCRIPTS)/clone.tcl

# SRAM output registers are brought to within 150 um of their pins after
# global placement (connect.tcl), which keeps each A_DOUT net under 58 fF,
# and tied pins share tie cells after
# the register cloning, which joins each copy to its original's tie net
export DOUT_REACH             = 150
export POST_RESIZE_TCL        = $(FLOW_SCRIPTS)/tie_share.tcl
export TIE_SHARE_FANOUT       = 8
export TIE_SHARE_RADIUS       = 40
export POST_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/place_repair.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
# pins.tcl fixes the north and south pins on Metal2 and Metal4 before the
# pin placer runs, at no less than this distance on one layer
export PLACE_PINS_ARGS     = -min_distance 4 -min_distance_in_tracks
export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal2 Metal4

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree's leaves too
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 60
export CTS_BUF_DISTANCE       = 100

# Buffers sized for their loads. Without a list the tree builder infers
# sg13g2_buf_16 for the root, the leaves and every level between. With a
# list it builds every inner level from the largest buffer in it, and the
# leaves from the sink buffer. leaf_drive.tcl sizes up the few leaves that
# miss the clock-pin slew bound.
export CTS_BUF_LIST           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF           = sg13g2_buf_16
export CTS_LEAF_BUF           = sg13g2_buf_4

# CTS_ARGS replaces every flag that the flow derives from the variables
# above, so each one is repeated here. The tree builder's dummy loads are
# left out. They balanced branch loads of 16x inputs, and with buf_4 leaves
# they took 0.7 mW of the free-running tree for 0.03 ns of skew (runs t3
# and t4).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                  -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -buf_list {$(CTS_BUF_LIST)} \
                  -root_buf $(CTS_ROOT_BUF) \
                  -sink_clustering_buffer $(CTS_LEAF_BUF) \
                  -dont_use_dummy_load

export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.05
# Repair leaves 0.5 ns of setup slack, so that the longest arithmetic stage
# stays within 2.26 ns (30% of the period) of the shortest one, bin M1 at
# about 4.1 ns
export SETUP_SLACK_MARGIN     = 0.5
export TNS_END_PERCENT        = 100
# Routing lengthens nets beyond their placed and global-route estimates.
# With no margin, run rows kept nets up to the limits and 62 pins broke the
# slow-corner slew limit and 26 the capacitance limit after routing, by up
# to 29% and 22% (runs/route_rows.rst). repair_design leaves this much
# headroom below both limits, in percent. The slew margin is wider: the
# worst paths of run rows ran through single-drive buffers at 1 to 3 ns of
# slew, and with 50% in place of 20% the tree stage ended at -0.29 ns in
# place of -0.31 ns and global route at -0.27 ns and TNS -6.6 ns in place of
# -0.42 ns and -13.6 ns, for 0.3% more cell area (runs rcs and rc).
export SLEW_MARGIN            ?= 50
export CAP_MARGIN             ?= 20

# ------------------------------------------------------------------------------
# Routing and finishing
# ------------------------------------------------------------------------------

export FILL_CELLS          = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 0

# The clock round of the ECO buffers register clock pins beyond this reach
# of their tree buffer (flow/eco_clock.tcl). On run rel12i
# u_window.d_i[2][23] stood 479 um from its level-4 buffer and read 174.7 ps
# of clock-pin slew at the typical corner against 150 ps, and it was the
# only register beyond 450 um.
export ECO_CLOCK_REACH     = 450
