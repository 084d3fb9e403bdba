# After detailed placement of the top: scan chains, then a buffer at each
# scan port

source [file join [file dirname [file normalize [info script]]] .. lib scan_stitch.tcl]

# The scan ports are tied or open until the chains are stitched, so that the
# flow's port buffering, which runs before, passes them over. The chains that
# pass no tile then join a port straight to a flop, and sign-off asks for a
# buffer at each port that switches (top-route-9: scan_in[14] and [15],
# scan_out[12] to [14]). Each scan port whose net holds anything but one
# buffer gets a buf_2 of its own beside the pin. It is not marked
# dont-touch: hold repair then stops on the port (RSZ-3009, no loads).
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[\d+\]$} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        error "[$bterm getName]: scan port without a net"
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 &&
        [regexp {^sg13g2_(buf|dlygate)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    # The port keeps its net, which carries the port's name, and the cells
    # move to a new net behind the buffer: a port on a new net left the old
    # one named after the port, and the written netlist then joined the
    # buffer's output to the port (top-route-11's structure check).
    set buffer [odb::dbInst_create $block $buffer_master [$block makeNewInstName NULL scanport]]
    set inner_net [odb::dbNet_create $block [$block makeNewNetName]]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $inner_net
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner_net
    } else {
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm X] connect $net
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    incr port_buffers
}
# scan_stitch.tcl legalizes after removing idle cells only when it is the
# hook itself, so its removals are legalized here too.
if {$port_buffers || ([info exists removed] && $removed)} {
    detailed_placement
    optimize_mirroring
    check_placement -verbose
}
puts "Scan ports: $port_buffers port buffers"
