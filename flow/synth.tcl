# ==============================================================================
# synth.tcl - mapping at the slow corner for yorktona_hme
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ------------------------------------------------------------------------------
# Coarse and fine passes
# ------------------------------------------------------------------------------

set adder_map {}
if {$::env(SYNTH_FLAT_ADDERS) eq "kogge-stone"} {
  set adder_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
}
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine
  keep_hierarchy
  synth -flatten -run coarse:fine {*}$::env(SYNTH_ARGS) {*}$adder_map
} else {
  synth -flatten -run :fine {*}$::env(SYNTH_ARGS) {*}$adder_map
}

# Multiply-adds with constant factors are split into carry-save rows and
# one adder here, so that the constants fold and the adder can be kept as
# a tree below. The new adders carry no source attribute, so they are kept
# by name.
set split_count 0
foreach unit $::env(SYNTH_MACC_SPLIT) {
  lassign [split $unit :] source widths
  lassign [split $widths -] low high
  if {$high eq ""} {
    set high $low
    set low 1
  }
  select -set split_maccs t:\$macc_v2 a:src=*$source* %i r:Y_WIDTH>=$low %i r:Y_WIDTH<=$high %i
  select -assert-min 1 @split_maccs
  maccmap @split_maccs
  incr split_count
}
if {$split_count > 0} {
  opt -fast
}

# ABC relaxes every path up to the longest one it sees, which turned the
# carry trees into ripple chains (u_resampler.coef_d3 at -0.46 ns after
# placement repair, run m6000a). Each wide adder of the listed units is
# mapped in a module of its own, so that its tree is relaxed only to its own
# depth, and is flattened back after the mapping.
set adder_units $::env(SYNTH_ADDER_UNITS)
if {[llength $adder_units] > 0} {
  set adder_select {}
  set adder_sets 0
  foreach unit $adder_units {
    lassign [split $unit :] source width
    lappend adder_select t:\$alu r:Y_WIDTH>=$width %i a:src=*$source* %i
    incr adder_sets
  }
  if {$split_count > 0} {
    lappend adder_select t:\$alu n:*maccmap* %i
    incr adder_sets
  }
  lappend adder_select {*}[lrepeat [expr {$adder_sets - 1}] %u]
  wrapcell -setattr adder_wrapper -name ADDER_{A_WIDTH}_{A_SIGNED}_{B_WIDTH}_{B_SIGNED}_{Y_WIDTH}{%unused} \
    {*}$adder_select

  # Whole multipliers of the listed units and product width, such as the
  # resampler's nibble products, whose sums ABC otherwise relaxes to ripple
  foreach unit $::env(SYNTH_MACC_UNITS) {
    lassign [split $unit :] source width
    select -set kept_maccs t:\$macc_v2 a:src=*$source* %i r:Y_WIDTH=$width %i
    select -assert-min 1 @kept_maccs
    wrapcell -setattr adder_wrapper \
      -name MACC_{Y_WIDTH}_{A_WIDTHS}_{B_WIDTHS}_{C_WIDTHS}_{A_SIGNED}_{B_SIGNED}_{C_SIGNED}_{PRODUCT_NEGATED}_{ADDEND_NEGATED}{%unused} \
      @kept_maccs
  }
  select -list-mod A:adder_wrapper

  # Brent-Kung trees for the wrapped adders, Kogge-Stone for the rest
  techmap A:adder_wrapper
  opt -fast A:adder_wrapper
}

synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS) {*}$adder_map

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ------------------------------------------------------------------------------
# Flops and logic
# ------------------------------------------------------------------------------

# The typical Liberty is used for flops and reports only. Logic is mapped
# against the slow corner, where the block is signed off: with the typical
# tables a delay target is met by gates that are 1.6 times slower at slow,
# and placement repair then adds the area back.
set map_libs {}
foreach lib $::env(SYNTH_MAP_LIBS) {
  lappend map_libs -liberty $lib
}

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Yosys's own ABC script for a Liberty (&dch, &nf with the delay target,
# buffering and sizing) keeps AND-OR-invert gates and multiplexers. Pin
# permutation (&nf -p) gave 1.6% less logic area at the same delay.
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,-p,{D};&put;buffer;upsize,{D};dnsize,{D};stime,-p"

# The wrapped adders are mapped for their best delay and without the
# restructuring passes. On a registered 64-bit adder the full script turned
# the Brent-Kung tree into a ripple chain of 10.2 ns at the slow corner,
# where mapping the tree as it stands gave 3.05 ns for 4% more area.
set adder_script "+strash;&get,-n;&nf,-p;&put;buffer;upsize;dnsize;stime,-p"
if {[llength $adder_units] > 0} {
  log_cmd abc -script $adder_script {*}$map_libs {*}$lib_dont_use_args \
    -constr $::env(OBJECTS_DIR)/abc.constr A:adder_wrapper
  log_cmd abc -script $abc_script {*}$map_libs {*}$lib_dont_use_args -D $::env(SYNTH_MAP_DELAY_PS) \
    -constr $::env(OBJECTS_DIR)/abc.constr A:adder_wrapper %n
} else {
  log_cmd abc -script $abc_script {*}$map_libs {*}$lib_dont_use_args -D $::env(SYNTH_MAP_DELAY_PS) \
    -constr $::env(OBJECTS_DIR)/abc.constr
}

if {[llength $adder_units] > 0} {
  flatten
}
splitnets
opt_clean -purge

hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
log_cmd exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
