# Check of the ECO's newly routed nets on the spliced database
# In the routing passes every unchanged net is special wiring, and the
# router's checker holds special wiring to metal spacing and shorts but not to
# corner spacing or the end-of-line rules. Here every net is an ordinary net
# again, so the checker sees those rules too. It runs over the ground around
# the nets that the last passes routed: 10 um tiles that their wiring touches
# (1 um halo), joined into runs along each row of tiles, one check a run,
# since each check converts the whole block first (about 9 s).
#
# A marker counts when it names a newly routed net and another net: the
# router checked each net's own shapes while routing it, and the checker
# leaves same-net markers where a run's box cuts a wire. The nets that the
# counted markers name, other than the supplies, are written out for the
# next pass to route again.
# flow/eco_route.tcl sources this for its check phase, with the LEFs read.
set round $::env(USRX_ECO_CHECK)
read_def $results/6_0_patched.def
set block [ord::get_db_block]

# Nets routed since the last check
set checked [dict create]
foreach name [split [string trim [read [set file [open $results/6_0_check_$round.in r]]]] "\n"] {
    dict set checked $name 1
}
close $file
if {[dict size $checked] == 0} {
    error "ECO check: no net to check"
}

# Tiles that the nets' wiring touches
set tile 10000
set halo 1000
set tiles [dict create]
set path_itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach name [dict keys $checked] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        error "ECO check: net $name has no wiring in the spliced database"
    }
    odb::dbWirePathItr_begin $path_itr [$net getWire]
    while {[odb::dbWirePathItr_getNextPath $path_itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $path_itr $path_shape]} {
            set box [odb::dbWirePathShape_shape_get $path_shape]
            for {set tx [expr {([$box xMin] - $halo) / $tile}]} {$tx <= ([$box xMax] + $halo) / $tile} {incr tx} {
                for {set ty [expr {([$box yMin] - $halo) / $tile}]} {$ty <= ([$box yMax] + $halo) / $tile} {incr ty} {
                    dict set tiles $ty $tx 1
                }
            }
        }
    }
}

# Runs of tiles along each row; a gap of up to two tiles is bridged
set die [$block getDieArea]
set runs {}
foreach ty [lsort -integer [dict keys $tiles]] {
    set xs [lsort -integer [dict keys [dict get $tiles $ty]]]
    set start [lindex $xs 0]
    set last $start
    foreach tx [concat [lrange $xs 1 end] {{}}] {
        if {$tx ne "" && $tx <= $last + 3} {
            set last $tx
            continue
        }
        lappend runs [list [expr {max([$die xMin], $start * $tile)}] [expr {max([$die yMin], $ty * $tile)}] \
                          [expr {min([$die xMax], ($last + 1) * $tile)}] [expr {min([$die yMax], ($ty + 1) * $tile)}]]
        set start $tx
        set last $tx
    }
}
puts "ECO check $round: [dict size $checked] nets, [llength $runs] runs of tiles"

# Check each run and keep the markers between a checked net and another net
set release [dict create]
set counted 0
set read_markers 0
set index 0
foreach run $runs {
    set report $results/6_0_check_${round}_$index.rpt
    file delete $report
    drt::check_drc -box $run -output_file $report
    if {![file exists $report]} {
        error "ECO check: no report for run $index ($run)"
    }
    set file [open $report r]
    set text [read $file]
    close $file
    set blocks [regexp -all -inline -line {^violation type: .*$} $text]
    set parsed 0
    foreach {match type sources layer} [regexp -all -inline {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text] {
        incr parsed
        set nets {}
        set others 0
        # Names keep their escapes, so the sources are split as text, not as
        # a Tcl list
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.+)$} $source -> name]} {
                if {$name ni $nets} {
                    lappend nets $name
                }
            } else {
                incr others
            }
        }
        set new [lmap name $nets {expr {[dict exists $checked $name] ? $name : [continue]}}]
        if {[llength $new] == 0 || [llength $nets] + $others < 2} {
            continue
        }
        incr counted
        puts "ECO check $round: $type on $layer: $sources"
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "ECO check: marker names net $name, which the database lacks"
            }
            if {[$net getSigType] ni {POWER GROUND}} {
                dict set release $name 1
            }
        }
    }
    if {$parsed != [llength $blocks]} {
        error "ECO check: [llength $blocks] markers in $report, $parsed parsed"
    }
    incr read_markers $parsed
    incr index
}
puts "ECO check $round: $read_markers markers read, $counted between a new route and another net, [dict size $release] nets to route again"
set file [open $results/6_0_check_$round.out w]
puts -nonewline $file [join [dict keys $release] "\n"]
close $file
