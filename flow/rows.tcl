# ==============================================================================
# rows.tcl - rows cut around the macros
# ==============================================================================

# The kit has no tap or end cells. Rows stop 10 um short of each macro, and
# the blockages of macros.tcl cover the wider halo on the pin edge.
cut_rows -halo_width_x 10 -halo_width_y 10
