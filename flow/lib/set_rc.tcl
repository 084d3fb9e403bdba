# Wire RC of the placement and global-route estimates, in kohm and pF per um

# The body runs as a lambda, so that its variables stay local and a script
# that sources this file keeps its own (views.tcl keeps its corner in corner).
apply {{} {
    # Layers
    # Fitted by least squares to the kit's extraction of 3,785 routed signal
    # nets of the top (release 1.1). The tile's own fit is within 11% on
    # Metal2 to Metal4. The resistance is the extraction rules' 0.44 ohm per
    # um on every routing layer, and each via cut adds 20 ohm.
    # Metal1 carries no signal route at either level: its figures are the rules'
    # line at minimum width, not a fit. wire_rc.sh beside this file prints the
    # fits and the comparison with extraction.
    set layer_rc {
        Metal1 {6.875E-04 1.33E-04}
        Metal2 {4.40E-04 1.33E-04}
        Metal3 {4.40E-04 1.72E-04}
        Metal4 {4.40E-04 1.30E-04}
        Metal5 {4.40E-04 1.97E-04}
    }
    set via_resistance {
        Via1 2.0E-02
        Via2 2.0E-02
        Via3 2.0E-02
        Via4 2.0E-02
        TopVia1 4.0E-03
        TopVia2 2.2E-03
    }

    # Wires before routing
    # Per um of Steiner length, fitted for each level. Signal nets take the
    # fit over nets longer than 200 um, on which the repair decides: in the
    # top they run 46% of their length on Metal5, in the tile 77% on Metal3.
    # Clock nets take the fit over every tree net.
    set wire_rc {
        sa_top {signal {8.7E-04 1.87E-04} clock {1.69E-03 1.51E-04}}
        sa_tile {signal {1.51E-03 1.66E-04} clock {2.42E-03 1.37E-04}}
    }
    set block [ord::get_db_block]
    set design [expr {$block eq "NULL" ? "" : [$block getName]}]
    if {![dict exists $wire_rc $design]} {
        error "set_rc.tcl: no wire RC for design '$design'"
    }
    set signal_rc [dict get $wire_rc $design signal]
    set clock_rc [dict get $wire_rc $design clock]

    # Corners
    # The figures hold at the rules' nominal capacitance. Sign-off times the
    # slow corner at 1.12 times that capacitance and the fast corner at 0.88
    # times, so each of those corners that the session defines gets the same
    # scale. A session without them keeps the nominal figures.
    foreach {corner scale} {{} 1.0 slow 1.12 fast 0.88} {
        set options {}
        if {$corner ne ""} {
            if {[sta::find_scene $corner] eq "NULL"} continue
            set options [list -corner $corner]
        }
        dict for {layer figures} $layer_rc {
            lassign $figures resistance capacitance
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}] {*}$options
        }
        dict for {via resistance} $via_resistance {
            set_layer_rc -via $via -resistance $resistance {*}$options
        }
        lassign $signal_rc resistance capacitance
        set_wire_rc -signal -resistance $resistance -capacitance [expr {$scale * $capacitance}] {*}$options
        lassign $clock_rc resistance capacitance
        set_wire_rc -clock -resistance $resistance -capacitance [expr {$scale * $capacitance}] {*}$options
    }
}}
