# Procedures shared by the checks that run in OpenSTA

proc check_error {message} {
    puts "ERROR: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        check_error "$name is not set"
    }
    return $default
}

proc readable {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        check_error "missing or empty file $path"
    }
    return $path
}

# Warnings of the readers
# Every warning or error while a netlist, SPEF or SDC is read is a miss,
# because a pin that is not found is a wire that is not timed, or a
# constraint that is lost.
proc quiet_read {label script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    set problems [regexp -all -line {^(Warning|Error|\[WARNING|\[ERROR)} $text]
    if {$failed || $problems} {
        puts $text
        if {$failed} {
            puts $result
        }
        check_error "$label: [expr {$failed ? "failed" : "$problems warnings"}]"
    }
}
