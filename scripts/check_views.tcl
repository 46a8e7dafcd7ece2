# Read-back session of scripts/check_views.py: the delivered netlist with its
# SPEF and one corner's Liberty, constrained by a hand-off SDC. Results go to
# stdout as lines starting with "view", ending with "view done".
#
#   USRX_TASK         sdc (read one SDC as delivered) or timing (port arcs)
#   USRX_LEFS         technology, cell and SRAM LEFs, for linking
#   USRX_LIBS         Liberty files of the corner
#   USRX_NETLIST      delivered netlist
#   USRX_SPEF         delivered parasitics (timing)
#   USRX_SDC          hand-off SDC
#   USRX_CLOCK_PORTS  pairs of clock and the port it comes from (timing)

foreach lef $::env(USRX_LEFS) {
    read_lef $lef
}
foreach liberty $::env(USRX_LIBS) {
    read_liberty $liberty
}
# Every warning between a pair of begin and end markers counts against the
# view read there.
puts "view netlist begin"
read_verilog $::env(USRX_NETLIST)
link_design usrx
puts "view netlist end"

proc picoseconds {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# SDC as delivered
if {$::env(USRX_TASK) eq "sdc"} {
    puts "view sdc begin"
    source $::env(USRX_SDC)
    puts "view sdc end"
    sta::update_generated_clks
    foreach clock [all_clocks] {
        puts "view clock [get_name $clock] [picoseconds [$clock period]]"
    }
    puts "view done"
    exit
}

puts "view spef begin"
read_spef $::env(USRX_SPEF)
puts "view spef end"

# Constraints as the timing model saw them
source [file join [file dirname [info script]] views_common.tcl]
source_without_ports $::env(USRX_SDC)
set_propagated_clock [all_clocks]

set clock_port [dict create {*}$::env(USRX_CLOCK_PORTS)]
proc port_of {clock_name} {
    if {![dict exists $::clock_port $clock_name]} {
        error "clock $clock_name has no known source port"
    }
    return [dict get $::clock_port $clock_name]
}

# Inputs to registers
# Each input starts at time 0 on the default arrival clock, as the model
# writer does, and the setup and hold margins are the data delay against the
# capture clock's latency, plus the register's own check.
sta::set_use_default_arrival_clock 1
set data_inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend data_inputs $port
        set_input_delay 0 $port
    }
}
foreach port $data_inputs {
    set name [get_full_name $port]
    foreach input_edge {rise fall} {
        set margins {}
        set ends [find_timing_paths -${input_edge}_from $port -path_delay min_max \
            -group_path_count 1000000 -endpoint_path_count 1]
        foreach end $ends {
            set edge [$end target_clk_edge]
            if {$edge eq "NULL"} {
                continue
            }
            set clock_edge [expr {[$edge transition] eq "^" ? "rise" : "fall"}]
            set key [list [port_of [get_name [$edge clock]]] $clock_edge]
            set data [$end data_arrival_time]
            set latency [$end target_clk_delay]
            if {[$end min_max] eq "max"} {
                set check setup
                set margin [expr {$data - $latency + [$end margin]}]
            } else {
                set check hold
                set margin [expr {$latency - $data + [$end margin]}]
            }
            dict lappend margins [list {*}$key $check] $margin
        }
        dict for {key values} $margins {
            lassign $key clock edge check
            puts "view input $name $clock $edge $check $input_edge [picoseconds [tcl::mathfunc::max {*}$values]]"
        }
    }
}

# Registers to outputs
# The latest arrival at the port after the launching clock edge, which the
# model holds, and the earliest, which it does not: the top keeps their
# difference as hold margin.
foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach {min_max label pick} {max output max min output_early min} {
        set delays {}
        foreach output_edge {rise fall} {
            set paths [$vertex path_iterator $output_edge $min_max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock_name mark]} {
                    error "$name: cannot read the path tag '[$path tag]'"
                }
                set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set edge_time [[sta::find_clock $clock_name] time $clock_edge]
                set key [list [port_of $clock_name] $clock_edge $output_edge]
                dict lappend delays $key [expr {[$path arrival] - $edge_time}]
            }
            $paths finish
        }
        dict for {key values} $delays {
            lassign $key clock edge output_edge
            puts "view $label $name $clock $edge $output_edge [picoseconds [tcl::mathfunc::$pick {*}$values]]"
        }
    }
}

# Clock insertion
# The network latency that report_clock_latency gives for each clock, the
# divided ones included, since their latency counts from the same port. A
# latency line holds one figure, in the column of min or of max.
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clocks $clock_name -digits 3
    set report [sta::redirect_string_end]
    set section ""
    foreach line [split $report "\n"] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set section "[expr {$from eq $to ? "positive" : "negative"}] $to"
        } elseif {[regexp {^(\s*)min(\s+)max$} $line -> lead gap]} {
            set min_end [expr {[string length $lead] + 3}]
            set max_end [expr {$min_end + [string length $gap] + 3}]
        } elseif {[regexp -indices {^\s*(-?[0-9.]+)\s+network latency \S+$} $line -> figure]} {
            set value [string range $line {*}$figure]
            set end [expr {[lindex $figure 1] + 1}]
            if {$section eq "" || ![info exists min_end]} {
                error "clock latency report of $clock_name: no heading before '$line'"
            } elseif {$end == $min_end} {
                puts "view tree [port_of $clock_name] $section min $value"
            } elseif {$end == $max_end} {
                puts "view tree [port_of $clock_name] $section max $value"
            } else {
                error "clock latency report of $clock_name: no column for '$line'"
            }
        }
    }
}
puts "view done"
