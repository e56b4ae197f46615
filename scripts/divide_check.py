#!/usr/bin/env python3
# =============================================================================
# divide_check.py : resampler step 5 against floor((g0 + 3) / 6), every g0
# =============================================================================
#
# Reads the constants of passes 3 and 4 and the weight of the c operand from
# the resampler RTL and evaluates the two passes, as the multiply-add forms
# them, for every g0 of the 30-bit range:
#
#   pass 3: t = b3 + ((g0 * m3) >>> 16)
#   pass 4: e = (g0 * m4 + 2^k * t) >>> 16, with 2^k the weight of c
#
# It passes only if e equals floor((g0 + 3) / 6) for all 2^30 values, the
# step of the block specification, section 3.4.
#
# usage: divide_check.py [RTL]     (default rtl/hme_resampler.sv)

import re
import sys

import numpy as np


def fail(message):
    print("DIVIDE FAIL: " + message)
    sys.exit(1)


def pass_body(text, label):
    match = re.search(r"\n\s*" + re.escape(label) + r"\s*:\s*begin(.*?)\n\s*end", text, re.S)
    if not match:
        fail("no case item '%s' in the pass operands" % label)
    return match.group(1)


def constant(body, name, label):
    match = re.search(name + r"\s*<=\s*(\d+)'s?d(\d+)\s*;", body)
    if not match:
        fail("no constant %s in pass item '%s'" % (name, label))
    return int(match.group(2))


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "rtl/hme_resampler.sv"
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))

    pass3 = pass_body(text, "3'd3")
    pass4 = pass_body(text, "default")
    b3 = constant(pass3, "mac_b", "3'd3")
    m3 = constant(pass3, "multiplier", "3'd3")
    m4 = constant(pass4, "multiplier", "default")
    if not re.search(r"mac_c\s*<=\s*mac_result\s*;", pass4):
        fail("pass 4 does not take c from the pass 3 result")

    # Weight of c in the low half sum: plain or shifted left by k
    low = re.search(r"half_low\s*<=\s*(.*?);", text, re.S)
    if not low:
        fail("no half_low sum")
    term = re.search(r"39'\(partial_c\)(\s*<<<\s*(\d+))?", low.group(1))
    if not term:
        fail("partial_c is not a term of half_low")
    shift_c = int(term.group(2)) if term.group(2) else 0

    print("pass 3: b = %d, m = %d; pass 4: m = %d, c weight 2^%d" % (b3, m3, m4, shift_c))

    wrong = 0
    first = None
    low_end = -(1 << 29)
    high_end = 1 << 29
    chunk = 1 << 24
    for start in range(low_end, high_end, chunk):
        g0 = np.arange(start, start + chunk, dtype=np.int64)
        t = b3 + ((g0 * m3) >> 16)
        e = (g0 * m4 + (t << shift_c)) >> 16
        due = (g0 + 3) // 6
        miss = np.nonzero(e != due)[0]
        if miss.size:
            wrong += int(miss.size)
            if first is None:
                index = int(miss[0])
                first = (int(g0[index]), int(e[index]), int(due[index]))
    if wrong:
        fail("%d of 2^30 values differ, first g0 = %d gives %d where %d is due" % (wrong, *first))
    print("DIVIDE PASS: all 2^30 values of g0 give floor((g0 + 3) / 6)")


if __name__ == "__main__":
    main()
