# Placement reach for the repairs after global route
# The flow legalizes the buffers of its repairs after global route with the
# placer's default reach (500 sites, 100 rows), which cannot take a buffer
# that lands over a symbol buffer to a free row (DPL-0036 on one repair
# buffer in a run of commit dccb78d). Those calls take the project's reach.
rename detailed_placement usrx_detailed_placement_stock
proc detailed_placement {args} {
    if {$args eq {}} {
        set args $::env(USRX_DPL_ARGS)
    }
    usrx_detailed_placement_stock {*}$args
}
