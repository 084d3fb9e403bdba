# Compute-clock and cfg_clk tree settings

set_cts_config -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16

# The tree builder would put the SRAMs on a macro tree and clock them far from
# their capture registers. Their clock pins are taken off the tree here and
# put on their capture registers' leaf nets once it is built.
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

source [file join [file dirname [file normalize [info script]]] clock_trunk.tcl]

# Tree builder nets
# Only the branch roots, the clock gates' outputs and cfg_clk get a tree. The
# trunk and the tile tree stay as placed: left off this list, the tree builder
# would buffer them again. The flow reads CTS_ARGS after this script, so the
# list goes there with the flow's own clustering settings repeated, since
# CTS_ARGS replaces them and the Liberty fanout limit of 8 binds the leaves.
set tree_nets {}
foreach root $::branch_roots {
    lappend tree_nets [[[$root findITerm X] getNet] getName]
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *gcp* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets [$gated getName] }
}
lappend tree_nets [[[[ord::get_db_block] findBTerm cfg_clk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -clk_nets $tree_nets]
puts "tree builder nets: $tree_nets"
