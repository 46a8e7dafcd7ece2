set placed_db $::env(USRX_PLACED_DB)
set trial_dir [file join $::env(USRX_TRIAL_DIR) route]
if {![file isfile $placed_db]} {
    utl::error FLW 921 "Placed database $placed_db not found"
}
file mkdir $trial_dir
set summary [open $trial_dir/summary.txt w]

# Pull one figure out of a tool's own report, or stop. The last match wins,
# since the router repeats its totals after every pass.
proc figure {text pattern section} {
    set matches [regexp -all -inline -line -- $pattern $text]
    if {[llength $matches] == 0} {
        utl::error FLW 922 "No $section in the tool's report"
    }
    return [lindex $matches end]
}

# tee keeps a captured report out of its file, so it is written here.
proc keep {name text} {
    set file [open [file join $::trial_dir $name] w]
    puts -nonewline $file $text
    close $file
}

proc record {line} {
    puts $::summary $line
    flush $::summary
    puts $line
}

# Liberty is read only for its units, which setRC.tcl needs.
if {[llength $::env(USRX_SLOW_LIBS)] == 0} {
    utl::error FLW 926 "No slow corner Liberty files given"
}
foreach liberty $::env(USRX_SLOW_LIBS) {
    read_liberty $liberty
}
read_db $placed_db
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
record "Placed database: $placed_db"

# Power grid, on the database as placed
foreach supply {VDD VSS} {
    set failed [catch {
        tee -file $trial_dir/power_grid_$supply.log \
            [list check_power_grid -net $supply -error_file $trial_dir/power_grid_$supply.rpt]
    } message]
    if {$failed} {
        record "Power grid $supply: FAIL ($message)"
    } else {
        record "Power grid $supply: connected"
    }
}

# Estimate table
set tables {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
        lappend tables $inst
    }
}
if {[llength $tables] != 1} {
    utl::error FLW 923 "Expected one fakeram7_2048x39, found [llength $tables]"
}
set table [lindex $tables 0]
set box [$table getBBox]
record [format "Estimate table: %s %s at (%.3f, %.3f) to (%.3f, %.3f) um" \
    [$table getName] [$table getOrient] \
    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]

# Nets of the table
set kept {}
set open_pins 0
foreach iterm [$table getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        incr open_pins
        continue
    }
    dict set kept [$net getName] $net
}
if {[dict size $kept] == 0} {
    utl::error FLW 924 "No signal net reaches [$table getName]"
}
record "Table signal nets: [dict size $kept], unconnected signal pins: $open_pins"

# Scratch copy with only those nets
# Every other signal net is destroyed, so the router sees the cells' pins as
# obstructions only. The supply nets and their special wiring stay.
set removed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[dict exists $kept [$net getName]]} {
        continue
    }
    odb::dbNet_destroy $net
    incr removed
}
record "Signal nets removed: $removed"
write_db $trial_dir/estimate_table_nets.odb

# Routing settings as the flow reads them
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PLATFORM_DIR)/fastroute.tcl

# Pin access
tee -variable access_log pin_access
keep pin_access.log $access_log
foreach counter {macroGenAp macroValidPlanarAp macroValidViaAp macroNoAp stdCellPinCnt stdCellPinNoAp} {
    set access($counter) [figure $access_log "^#$counter\\s*=\\s*(\\d+)" "pin access count $counter"]
}
record "Pin access: macro pins $access(macroGenAp), planar access $access(macroValidPlanarAp),\
via access $access(macroValidViaAp), none $access(macroNoAp); cell pins $access(stdCellPinCnt), none $access(stdCellPinNoAp)"

# Global route
tee -variable global_log [list \
    global_route -congestion_iterations 30 -congestion_report_iter_step 5 \
        -congestion_report_file $trial_dir/congestion.rpt -verbose]
keep global_route.log $global_log
set overflow [figure $global_log {^Total\s.*\s(\d+)\s*$} "global route overflow"]
set global_length [figure $global_log {GRT-0018\]\s+Total wirelength:\s+([\d.]+)\s*um} "global route wire length"]
record "Global route: overflow $overflow, wire length $global_length um"

# Detailed route
tee -variable detailed_log [list \
    detailed_route -output_drc $trial_dir/drc.rpt -droute_end_iter 64 -verbose 1]
keep detailed_route.log $detailed_log
set detailed_length [figure $detailed_log {Total wire length = ([\d.]+) um} "detailed route wire length"]
set vias [figure $detailed_log {Total number of vias = (\d+)} "detailed route via count"]
if {![file isfile $trial_dir/drc.rpt]} {
    utl::error FLW 925 "Detailed route wrote no DRC report"
}
set violations [figure $detailed_log {Number of violations = (\d+)} "detailed route violation count"]
record "Detailed route: $violations violations, wire length $detailed_length um, $vias vias"
set unreached [regexp -all {DRT-0073} $detailed_log]
set unrouted 0
dict for {name net} $kept {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
record "Detailed route: pins without access (DRT-0073) $unreached, nets without wiring $unrouted"

tee -file $trial_dir/wire_length.rpt [list report_wire_length -net [dict keys $kept] -global_route -detailed_route -summary]
write_db $trial_dir/estimate_table_routed.odb
close $summary
