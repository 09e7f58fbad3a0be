# ============================================================================
# place.tcl  Timing-driven placement with the chains in place
# ============================================================================

set ::env(FLOW_FROM) 8_stitch
source flow/load.tcl

# Open endpoints
# The stitched scan outputs are left open here, because the functional
# constraints cut them and the shift mode times them
check_endpoints [concat $open_endpoints {scan_out*}]
set_dont_use $dont_use

# Input buffers
# Every input that reaches cells gets its own buffer next to its pin.
# Without one, hold repair padded an input with a delay cell at the port.
set block  [ord::get_db_block]
set buffer [[ord::get_db] findMaster $port_buffer]
set added 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isDoNotTouch] || [$net isSpecial]
        || [$bterm getSigType] eq "CLOCK" || [string match *clk* [$bterm getName]]} {
        continue
    }
    set gates {}
    foreach iterm [$net getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} {
            lappend gates $iterm
        }
    }
    if {![llength $gates]} {
        continue
    }
    set inst [odb::dbInst_create $block $buffer "port_buffer_$added"]
    set feed [odb::dbNet_create $block "port_buffered_$added"]
    set location [$bterm getFirstPinLocation]
    if {[llength $location] != 3 || ![lindex $location 0]} {
        error "place: port [$bterm getName] has no placed pin"
    }
    lassign $location found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $feed
    foreach iterm $gates {
        # A load kept from repair, such as a scan enable root, is freed for the move
        set load [$iterm getInst]
        set kept [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $feed
        $load setDoNotTouch $kept
    }
    # Kept from setup repair, which takes a lone buffer for a wire and removes it
    set_dont_touch [$inst getName]
    incr added
}
puts "place: $added input ports buffered"

# Timing-driven placement
global_placement -timing_driven -incremental -density $place_density
drop_regions

# Raw reset trunks
# A level that lists its raw resets gets a buffered trunk for each, built
# before repair, which then leaves it alone
if {[info exists reset_trunk_ports]} {
    source flow/reset_trunks.tcl
    build_reset_trunks $reset_trunk_ports $reset_trunk_root $reset_trunk_buffer $reset_trunk_spacing
}
estimate_parasitics -placement
repair_limits
detailed_placement

# Setup repair after placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Stage results
write_db  $results/9_placed.odb
write_def $results/9_placed.def
