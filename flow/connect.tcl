# ==============================================================================
# connect.tcl - supply pins of cells added by repair
# ==============================================================================

# Port buffers and repair cells come without supply connections, and the
# stock flow joins them only at the end. The rules of pdn.tcl are kept in the
# database, so they apply here as well.
global_connect
