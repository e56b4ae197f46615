# ==============================================================================
# stage_list.tcl - arithmetic stages of the bin-update and result pipelines
# ==============================================================================

# Read by scripts/stage_paths.tcl, which reports the worst path of each stage,
# and by flow/stage_budget.tcl, which gives the flow's timing repair a budget
# on the same stages.

# Each pattern is a regular expression on the flat instance name, with '.' or
# '/' between levels, and must match at least one register.
set lane {^u_lane_[vi][./]}
set lane_mul {^u_lane_[vi][./]u_mul_(re|im)[./]}
set result {^u_result[./]}
set tail {([^A-Za-z0-9_]|$)}

# Every arithmetic stage of the bin-update pipeline, from the sample
# difference on, and of the result unit is judged for the spread. The NCO
# update is reported with its slack only.
set window {^u_window[./]}
set nco {^u_nco[./]}
set stages [list \
    "sample difference"             "${window}d_\[vi\]$tail"                                  pipeline \
    "bin issue, Booth recode"       "${lane_mul}(multiplicand|one|two|neg)_(low|high)$tail"  pipeline \
    "bin M1, partial products"      "${lane_mul}m1_(sum|carry)$tail"                         pipeline \
    "bin M2, product add"           "${lane_mul}product$tail"                                pipeline \
    "bin A, 48-bit state add"       "${lane}sum_(re|im)$tail"                                pipeline \
    "tap operand, Booth recode"     "${result}u_mul_\[pqvi\]\[./\]((multiplicand|one|two|negative)_(low|high)|round_(row|bit))$tail" pipeline \
    "tap multiplier stage 1"        "${result}u_mul_\[pqvi\]\[./\](sum|carry)_row$tail"     pipeline \
    "tap multiplier stage 2"        "${result}(active_power|reactive_power|voltage_square|current_square)$tail" pipeline \
    "tap 64-bit energy add"         "${result}e\[pq\]_din$tail"                              pipeline \
    "tap 53-bit harmonic add"       "${result}u_root\[./\]harmonic$tail"                      pipeline \
    "divider and root step"         "${result}u_root\[./\](partial|operand|root|rms_value|remainder_negative)$tail" pipeline \
    "squarer term"                  "${result}u_square\[./\]term(_negative)?$tail"             pipeline \
    "squarer step"                  "${result}u_square\[./\]sums$tail"                        pipeline \
    "NCO accumulator and wrap"      "${nco}(acc|mu|sample_due)$tail"                          reported \
]
