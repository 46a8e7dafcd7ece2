set placed_db $::env(USRX_PLACED_DB)
set trial_dir [file join $::env(USRX_TRIAL_DIR) gate_leaves]
if {![file isfile $placed_db]} {
    utl::error FLW 951 "Placed database $placed_db not found"
}
file mkdir $trial_dir
set summary [open $trial_dir/summary.txt w]

proc record {line} {
    puts $::summary $line
    flush $::summary
    puts $line
}

# The SRAM handling and every measurement are the first clock tree trial's own
# lines, read from its script between two of its step labels, so that the two
# trials are measured exactly alike.
proc trial_step {first last} {
    set script [open flow/cts_trial.tcl]
    set text [read $script]
    close $script
    set start [string first "\n$first\n" $text]
    set end [expr {$last eq "" ? [string length $text] : [string first "\n$last\n" $text]}]
    if {$start < 0 || $end < 0} {
        utl::error FLW 952 "Step \"$first\" not found in flow/cts_trial.tcl"
    }
    return [string range $text $start $end]
}

# Slow corner only
if {[llength $::env(USRX_SLOW_LIBS)] == 0} {
    utl::error FLW 953 "No slow corner Liberty files given"
}
foreach liberty $::env(USRX_SLOW_LIBS) {
    read_liberty $liberty
}
read_db $placed_db
read_sdc sdc/usrx_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
record "Placed database: $placed_db"

# SRAM clock pins off
eval [trial_step "# SRAM clock pins" "# Tree"]

# Divider gate clusters
# Each gate's registers are cut in halves along the longer side of their
# bounding box until every part holds about cluster_size of them.
proc split_sinks {sinks parts} {
    if {$parts <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set axis 2
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]} {
        set axis 1
    }
    set sorted [lsort -integer -index $axis $sinks]
    set low_parts [expr {$parts / 2}]
    set cut [expr {round(double([llength $sinks]) * $low_parts / $parts)}]
    return [concat [split_sinks [lrange $sorted 0 $cut-1] $low_parts] \
        [split_sinks [lrange $sorted $cut end] [expr {$parts - $low_parts}]]]
}

# Divider gate clones
# The original gate keeps the first cluster and its name, and each clone is
# named after it with a number appended, so u_icg* matches the whole group.
set cluster_size 28
set micron [expr {double([$block getDbUnitsPerMicron])}]
set dividers {
    u_clocking.u_half_gate_estimator.u_icg
    u_clocking.u_half_gate_estimate_table.u_icg
    u_clocking.u_half_gate_user_table.u_icg
    u_clocking.u_qtr_gate_output.u_icg
}
set divider_nets {}
set divider_gates {}
foreach name $dividers {
    set gate [$block findInst $name]
    set master [$gate getMaster]
    set output_net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $iterm $x $y]
        }
    }
    lappend divider_nets $output_net
    lappend divider_gates $gate
    if {[llength $sinks] <= $cluster_size} {
        record "Divider $name keeps [llength $sinks] sinks"
        continue
    }

    set parts [expr {int(ceil(double([llength $sinks]) / $cluster_size))}]
    set index 0
    set sizes {}
    set spans {}
    foreach cluster [split_sinks $sinks $parts] {
        set xs [lmap sink $cluster {lindex $sink 1}]
        set ys [lmap sink $cluster {lindex $sink 2}]
        set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        if {$index == 0} {
            set clone $gate
            set clone_net $output_net
        } else {
            set clone [odb::dbInst_create $block $master "${name}_$index"]
            set clone_net [odb::dbNet_create $block "[$output_net getName]_$index"]
            $clone_net setSigType CLOCK
            foreach pin {CLK ENA SE VDD VSS} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $clone_net
            foreach sink $cluster {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $clone_net
            }
        }
        $clone setLocation [expr {$centre_x - [$master getWidth] / 2}] [expr {$centre_y - [$master getHeight] / 2}]
        $clone setPlacementStatus PLACED
        lappend divider_nets $clone_net
        if {$index > 0} {
            lappend divider_gates $clone
        }
        lappend sizes [llength $cluster]
        lappend spans [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $micron}]
        incr index
    }
    record [format "Divider %s: %d gates, %d to %d registers each, cluster half-perimeter up to %.1f um" \
        $name $index [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] [tcl::mathfunc::max {*}$spans]]
}

# Divided clocks on every gate of their group
# The SDC names the single gate of each group, so the two generated clocks are
# declared again here on every gate, with the SDC's edges.
set half_gates [get_pins {u_clocking.u_half_gate_estimator.u_icg*/GCLK u_clocking.u_half_gate_estimate_table.u_icg/GCLK u_clocking.u_half_gate_user_table.u_icg/GCLK}]
set qtr_gates [get_pins u_clocking.u_qtr_gate_output.u_icg*/GCLK]
create_generated_clock -name clk_half -source [get_ports clk_core] -edges {1 2 5} $half_gates
create_generated_clock -name clk_qtr -source [get_ports clk_core] -edges {1 2 9} $qtr_gates
record "clk_half on [llength $half_gates] gate outputs, clk_qtr on [llength $qtr_gates]"

detailed_placement

# Tree
# Only listed nets get a tree, so the divider gates' outputs are left out and
# each gate drives its cluster directly. The functional clock gates' outputs
# are listed and get their subtrees as in the first trial.
set tree_nets [list [[$block findBTerm clk_core] getNet] [[$block findBTerm pclk] getNet]]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ni $divider_nets} {
            lappend tree_nets $net
        }
    }
}
record "Nets given to the tree builder: [llength $tree_nets]"

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
repair_clock_inverters
tee -file $trial_dir/clock_tree_synthesis.log [list clock_tree_synthesis \
    -clk_nets [lmap net $tree_nets {$net getName}] \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 50 \
    -repair_clock_nets -no_insertion_delay]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Divider gates up to the tap
# The tree builder takes a divider gate for a register and hangs it on a leaf
# buffer, so the gate's own delay would come on top of a whole leaf. Each gate
# is moved up to the net that feeds its leaf buffer, where it stands in place
# of a leaf buffer of its own.
set lifted 0
foreach gate $divider_gates {
    set clock_pin [$gate findITerm CLK]
    set output [[$clock_pin getNet] getFirstOutput]
    if {$output eq "NULL" || ![string match BUF* [[[$output getInst] getMaster] getName]]} {
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [[[$output getInst] findITerm A] getNet]
    incr lifted
}
set idle 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 1} {
        incr idle
    }
}
record "Divider gates moved up to the tap: $lifted of [llength $divider_gates], leaf buffers left without loads: $idle"
estimate_parasitics -placement

# SRAMs onto the nearest leaf, legalizing and measurement
eval [trial_step "# SRAMs onto the nearest leaf" ""]
