# Compute-clock tree settings

# Tiles are macro sinks, balanced by the insertion delay in their timing view
# (about 1.3 ns of the 3.5 ns tree), so their first register sees the same
# arrival as the top's registers. Six tiles fit one macro cluster.
set_cts_config -macro_clustering_size 6 -macro_clustering_max_diameter 1500
set_cts_config -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16

# The tree builder would put the SRAMs on the tiles' macro tree and clock them
# a tile's insertion delay early. Their clock pins are taken off the tree here
# and put on their capture registers' leaf nets once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::sram_clock_pins $iterm
        $iterm disconnect
    }
}
if {[llength $::sram_clock_pins] != 28} {
    error "expected 28 SRAM clock pins on the compute clock, found [llength $::sram_clock_pins]"
}
