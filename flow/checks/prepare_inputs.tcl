# Netlist and parasitics of one level from its database, for the flat checks
# PREPARE_ODB database, PREPARE_OUT output prefix (writes PREFIX.v and PREFIX.spef),
# PREPARE_LIBS Liberty of the block views that the level instantiates

foreach name {PREPARE_ODB PREPARE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "ERROR: $name is not set"
        exit 1
    }
}
if {![file exists $::env(PREPARE_ODB)]} {
    puts "ERROR: no database $::env(PREPARE_ODB)"
    exit 1
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
    $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
if {[info exists ::env(PREPARE_LIBS)]} {
    lappend libraries {*}$::env(PREPARE_LIBS)
}
foreach library $libraries {
    read_liberty $library
}
read_db $::env(PREPARE_ODB)
write_verilog $::env(PREPARE_OUT).v

# A routed database is extracted with the platform's rules. A placed one only
# gets estimated wires, which is enough for developing the checks but not for
# judging the design.
source $platform/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(PREPARE_OUT).spef
    puts "extracted [file tail $::env(PREPARE_ODB)] into $::env(PREPARE_OUT).spef"
} else {
    estimate_parasitics -placement -spef_file $::env(PREPARE_OUT).spef
    puts "estimated placement parasitics of [file tail $::env(PREPARE_ODB)] into $::env(PREPARE_OUT).spef"
}
