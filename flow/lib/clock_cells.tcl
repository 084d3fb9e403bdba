# Clock tree cells and their pins

proc clock_input {inst} {
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} { set iterm [$inst findITerm CLK] }
    return $iterm
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc tree_cell {inst} {
    return [regexp {^sg13g2_(buf|dlygate|slgcp|lgcp)} [[$inst getMaster] getName]]
}
