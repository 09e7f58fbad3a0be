# ============================================================================
# macros.tcl  Places the partition's memories by master name
# ============================================================================

set ::env(FLOW_FROM) 1_floorplan
source flow/load.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Macro lookup and sizes
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# Descriptor cache
# Against the west edge, flipped so that its pins face the DMA engine
set desc [macros_of $desc_master]
if {[llength $desc] != 1} {
    error "macros: [llength $desc] instances of $desc_master, one expected"
}
lassign [size_of $desc] desc_width desc_height
set desc_y [snap [expr {($core_y0 + $core_y1 - $desc_height) / 2}] $row_height]
place_macro -macro_name [$desc getName] -location [list $core_x0 $desc_y] -orientation MY

# Two-clock memories
# One row across the middle, transmit store to the west near the DMA engine
# and receive store to the east, with host-side logic south of the row and
# core-side logic north. In each pair the west macro is flipped, so that the
# pin edges face each other across a pin channel, and the pairs stand back
# to back.
set tx [macros_of $tx_master]
set rx [macros_of $rx_master]
if {[llength $tx] != 4 || [llength $rx] != 4} {
    error "macros: [llength $tx] x $tx_master and [llength $rx] x $rx_master, four of each expected"
}
lassign [size_of [lindex $tx 0]] sram_width

# Channels
# The channel beside the descriptor cache is only as wide as the pin
# keep-out with a halo and an end cap on either side, so that no free row
# lies behind the first macro and its logic goes to its pins.
set tap_width    [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
set desc_channel [expr {2 * ($macro_halo + $tap_width + $site_width) + $pin_keepout}]
set row_x0       [snap [expr {$core_x0 + $desc_width + $desc_channel}] $site_width]
set pair_width   [expr {($core_x1 - $row_x0) / 4.0}]
set pair_channel [expr {$pair_width - 2 * $sram_width - $macro_back_gap}]
if {$pair_channel < 2 * ($macro_halo + $tap_width + $site_width) + $pin_keepout} {
    error "macros: pin channels of [format %.2f $pair_channel] um are too narrow"
}
puts [format "macros: descriptor channel %.2f um, pin channels %.2f um" $desc_channel $pair_channel]

# Pin access
# Each macro goes to the nearest offset from the M4 and M5 track grids, which
# repeat every 144 nm, at which the router reached all of its 24 nm M4 pins
proc on_pin_grid {x orientation} {
    set offset [dict get {R0 126 MY 72} $orientation]
    set nm [expr {round($x * 1000)}]
    set base [expr {$nm - ($nm % 144) + $offset}]
    set best $base
    foreach candidate [list [expr {$base - 144}] [expr {$base + 144}]] {
        if {abs($candidate - $nm) < abs($best - $nm)} {
            set best $candidate
        }
    }
    expr {$best / 1000.0}
}

# Pairs along the row
set pairs [list [lrange $tx 0 1] [lrange $tx 2 3] [lrange $rx 0 1] [lrange $rx 2 3]]
set index 0
foreach pair $pairs {
    lassign $pair west east
    set x [on_pin_grid [expr {$row_x0 + $index * $pair_width + ($index > 0 ? $macro_back_gap / 2 : 0)}] MY]
    place_macro -macro_name [$west getName] -location [list $x $sram_row_bottom] -orientation MY
    set x [on_pin_grid [expr {$row_x0 + ($index + 1) * $pair_width - $sram_width - $macro_back_gap / 2}] R0]
    place_macro -macro_name [$east getName] -location [list $x $sram_row_bottom] -orientation R0
    incr index
}

# Fixed and checked
foreach inst [concat $desc $tx $rx] {
    $inst setPlacementStatus FIRM
}
check_macros

# Stage results
write_db  $results/2_macros.odb
write_def $results/2_macros.def
