# ============================================================================
# taps.tcl  Macro keep-outs, cut rows and well taps
# ============================================================================

set ::env(FLOW_FROM) 3_pins
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cut rows and taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
    -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin-edge keep-outs
# An N macro has its pins on the west edge and an FN one on the east edge.
# Each keep-out starts behind the end cap of the rows beside the macro, one
# site further out to allow for the snapping of the cut rows.
set tap_width [expr {[[[ord::get_db] findMaster $tap_master] getWidth] / double($dbu)}]
set gap [expr {$macro_halo + $tap_width + $site_width}]
set keepouts 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    if {[info exists keepout_masters] && [[$inst getMaster] getName] ni $keepout_masters} {
        continue
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set region [list [expr {$x1 + $gap}] $y0 [expr {$x1 + $gap + $pin_keepout}] $y1]
    } else {
        set region [list [expr {$x0 - $gap - $pin_keepout}] $y0 [expr {$x0 - $gap}] $y1]
    }
    create_blockage -region $region -max_density $pin_density
    incr keepouts
}
puts "taps: $keepouts pin-edge keep-outs at $pin_density% density"

# Stage results
write_db  $results/4_taps.odb
write_def $results/4_taps.def
