# Step 5 with 28 fraction bits, (g0 * 44739243 + 2^27) >>> 28, as passes 3
# and 4 formed it before: divide_check.py must fail on this copy
s/mac_b      <= 30'sd36864;/mac_b      <= 30'sd2048;/
s/multiplier <= 16'd10922;/multiplier <= 16'd10912;/
s/+ 39'(partial_c);/+ (39'(partial_c) <<< 4);/
