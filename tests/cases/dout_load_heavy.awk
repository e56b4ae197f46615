# ==============================================================================
# dout_load_heavy.awk - one A_DOUT net loaded with 80 fF more
# ==============================================================================

# The ground capacitance at the driver of the first A_DOUT net of the SPEF is
# raised by 0.08 in the file's capacitance unit (pF, times its scale).

/^\*D_NET / {
    driver = ""
    section = ""
}

/^\*(CONN|CAP|RES)$/ {
    section = $1
}

section == "*CONN" && !done && $1 == "*I" && $2 ~ /:A_DOUT\[/ && $3 == "O" {
    driver = $2
}

section == "*CAP" && !done && driver != "" && NF == 3 && $2 == driver {
    $3 = $3 + 0.08
    done = 1
    print "dout_load_heavy: " driver " raised to " $3 > "/dev/stderr"
}

{
    print
}

END {
    if (!done) {
        print "dout_load_heavy: no A_DOUT driver capacitance found" > "/dev/stderr"
        exit 1
    }
}
