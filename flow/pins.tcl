set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set die_height [expr {double([$die dy]) / $micron}]

# Ports by interface
set north {}
set south {}
set west {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match fft_* $name]} {
        lappend north $name
    } elseif {[string match llr_* $name]} {
        lappend south $name
    } elseif {$name ne "clk_core"} {
        lappend west $name
    }
}

# FFT input, north edge over the west strip
# The input stage registers the port there, west of the symbol buffer row.
set_io_pin_constraint -region top:3-23 -pin_names $north

# LLR output, south edge under the eastern symbol buffer pairs
# The output stage stands at the east end of the south band, west of the
# user table.
set_io_pin_constraint -region bottom:241-371 -pin_names $south

# Clock entry, middle of the west edge where the trunk starts
set clock_low [format %.1f [expr {$die_height / 2 - 2}]]
set clock_high [format %.1f [expr {$die_height / 2 + 2}]]
set_io_pin_constraint -region left:$clock_low-$clock_high -pin_names clk_core

# Resets, alignment, APB, test and scan, west edge
set_io_pin_constraint -region left:* -pin_names $west
