# ==============================================================================
# pre_cts.tcl - SRAM clock pins held out of the tree
# ==============================================================================

# The SRAMs are clocked ahead of their pin registers, since ADDR and DIN need
# up to 0.85 ns of hold. The tree builder balances them with the registers and
# ignores pin latencies, so their clock pins leave the net here and
# sram_clock.tcl hangs them on an earlier point of the built tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "pre_cts.tcl: [llength $::sram_clock_pins] SRAM clock pins held out of the tree"
