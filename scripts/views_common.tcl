# Shared by the hand-off view scripts

proc fail {message} {
    puts stderr "[file rootname [file tail [info script]]]: $message"
    exit 1
}

proc require_env {names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            fail "$name is not set"
        }
    }
}

# Sources an SDC with the port environment left out
# The model writer sets the port delays, loads and derates aside, and the
# views are written without the driving cell, so all five are skipped.
# Skipping, rather than unsetting, also avoids deleting port delays that have
# a reference pin, after which OpenSTA can crash.
proc source_without_ports {sdc} {
    set skipped {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate}
    foreach command $skipped {
        rename $command skipped_$command
        proc $command {args} {}
    }
    uplevel #0 [list source $sdc]
    foreach command $skipped {
        rename $command {}
        rename skipped_$command $command
    }
}
