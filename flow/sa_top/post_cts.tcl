# Clock tree completion and timing repair

# The clock net of the first register that a macro's read data reaches,
# looking through the buffers that repair may have put on the read nets
proc capture_clock_net {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set register [$load getInst]
                if {$register eq $inst} continue
                if {[[$register getMaster] isSequential]} {
                    set clock [$register findITerm CLK]
                    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
                        return [$clock getNet]
                    }
                }
                foreach output [$register getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    error "[$inst getName]: no capture register found on its read data"
}

# SRAM clock pins join their capture registers' leaf nets, so that each macro
# and its capture register share a branch. Port B of a two-port macro writes
# on the same clock as its port A.
foreach iterm $::sram_clock_pins {
    $iterm connect [capture_clock_net [$iterm getInst]]
}

# Balance the tree: a trunk for the east strip, local drivers for slow clock
# pins, a driver at each tile's clock pin and delay on early branches
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
estimate_parasitics -placement

# Port budgets now follow the built tree
set ::clock_tree_built 1
source $::env(SA_TOP_SDC)

repair_timing_helper
detailed_placement
check_placement -verbose
