# Timing model of one corner, and the abstract LEF, from the final database
#
#   USRX_DB         final database
#   USRX_SPEF       its parasitics (left empty for a database before routing)
#   USRX_CORNER     slow, typ or fast
#   USRX_LIBS       Liberty files of that corner
#   USRX_SDC        hand-off SDC of the functional mode
#   USRX_MODEL_OUT  timing model to write
#   USRX_LEF_OUT    abstract to write (optional)

source [file join [file dirname [info script]] views_common.tcl]
require_env {USRX_DB USRX_CORNER USRX_LIBS USRX_SDC USRX_MODEL_OUT}
foreach file [list $::env(USRX_DB) $::env(USRX_SDC)] {
    if {![file isfile $file]} {
        fail "$file not found"
    }
}
set corner $::env(USRX_CORNER)
set spef [expr {[info exists ::env(USRX_SPEF)] ? $::env(USRX_SPEF) : ""}]

# Design at one corner
# A session with both corners gives the fast model the slow corner's clock
# to output, so each corner is written in a session of its own.
foreach liberty $::env(USRX_LIBS) {
    read_liberty $liberty
}
read_db $::env(USRX_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Constraints without the port environment
# write_timing_model adds the driving cell's delay to every arc, the clock
# port's too, although the top drives the pins with its own cells.
source_without_ports $::env(USRX_SDC)

# Divided clocks
# The model relates an arc only to a clock defined on a port, so the LLR bus
# and the scan outputs behind clk_half and clk_qtr would get no arc at all.
# Without the generated clocks, clk_core reaches those registers through the
# divider gates with the same latency, and their arcs refer to clk_core.
delete_generated_clock [get_clocks {clk_half clk_qtr}]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name usrx_$corner -cell_name usrx $::env(USRX_MODEL_OUT)

# Area attribute
# OpenSTA writes the cell's area without its semicolon. The line is mended so
# that a strict Liberty reader takes the file.
set model [open $::env(USRX_MODEL_OUT) r]
set text [read $model]
close $model
if {[regsub -line {^(\s*area : [0-9.]+)\s*$} $text {\1;} text] != 1} {
    fail "no area line to mend in $::env(USRX_MODEL_OUT)"
}
set model [open $::env(USRX_MODEL_OUT) w]
puts -nonewline $model $text
close $model
puts "write_views: wrote $::env(USRX_MODEL_OUT)"

if {[info exists ::env(USRX_LEF_OUT)] && $::env(USRX_LEF_OUT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(USRX_LEF_OUT)
    puts "write_views: wrote $::env(USRX_LEF_OUT)"
}
