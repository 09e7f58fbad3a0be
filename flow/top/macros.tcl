# ============================================================================
# macros.tcl  Places the partitions and the top's memories
# ============================================================================

set ::env(FLOW_FROM) 1_floorplan
source flow/load.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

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

# Partitions
# In a row on the south edge from the west, host 0 first, in N
set partitions [macros_of $partition_master]
if {[llength $partitions] != 4} {
    error "macros: [llength $partitions] instances of $partition_master, four expected"
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set partition_x {}
foreach inst $partitions {
    if {![regexp {(\d+)$} [$inst getName] -> host]} {
        error "macros: [$inst getName] has no host number"
    }
    set x [snap [expr {$partition_x0 + $host * $partition_step}] $partition_grid]
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation R0 -exact
    dict set partition_x $host $x
}

# Pin access
# Each memory goes to the nearest place where the router reached all of its
# 24 nm M4 pins, with the pin edge 126 nm (N, west edge) or 80 nm (FN, east
# edge) past a 144 nm step of the M4 and M5 tracks. A memory against the
# core's edge moves inward.
proc on_pin_grid {x width orientation {inward 0}} {
    set nm [expr {round($x * 1000)}]
    set edge [expr {$orientation eq "MY" ? $nm + round($width * 1000) : $nm}]
    set want [expr {$orientation eq "MY" ? 80 : 126}]
    set shift [expr {(($want - $edge) % 144 + 144) % 144}]
    if {$shift > 72 || $inward < 0} {
        set shift [expr {$shift - 144}]
    }
    expr {($nm + $shift) / 1000.0}
}

# Receive buffers
# Above each partition the two banks face each other across the channel of
# that host's buffer logic, bank 0 in FN at the partition's west edge and
# bank 1 in N at its east edge.
set buffers [macros_of $buffer_master]
if {[llength $buffers] != 8} {
    error "macros: [llength $buffers] instances of $buffer_master, eight expected"
}
lassign [size_of [lindex $buffers 0]] buffer_width
set buffer_y [snap [expr {$core_y0 + $partition_height + $buffer_gap}] $row_height]
set banks {}
foreach inst $buffers {
    if {![regexp $buffer_host_regexp [$inst getName] -> host]} {
        error "macros: [$inst getName] names no host"
    }
    dict lappend banks $host $inst
}
dict for {host pair} $banks {
    if {[llength $pair] != 2 || ![dict exists $partition_x $host]} {
        error "macros: host $host has [llength $pair] receive buffer banks"
    }
    set x [dict get $partition_x $host]
    lassign $pair west east
    place_macro -macro_name [$west getName] -location [list [on_pin_grid $x $buffer_width MY] $buffer_y] -orientation MY
    set x [on_pin_grid [expr {$x + $partition_width - $buffer_width}] $buffer_width R0 -1]
    place_macro -macro_name [$east getName] -location [list $x $buffer_y] -orientation R0
}

# Receive buffer logic
# Each host's buffer logic is held to the channel between its two banks,
# from the partition's north edge, where its rx_frame_ pins lie, to the
# banks' top
set regions 0
set members {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp $buffer_host_regexp [$inst getName] -> host]} {
        continue
    }
    dict lappend members $host $inst
}
dict for {host pair} $banks {
    lassign $pair west east
    set x0 [expr {[[$west getBBox] xMax] + round($macro_halo * $dbu)}]
    set x1 [expr {[[$east getBBox] xMin] - round($macro_halo * $dbu)}]
    set y0 [expr {round(($core_y0 + $partition_height) * $dbu)}]
    set y1 [[$west getBBox] yMax]
    set region [odb::dbRegion_create $block rx_buffer_$host]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region rx_buffer_$host]
    foreach inst [dict get $members $host] {
        $group addInst $inst
    }
    puts "macros: [llength [dict get $members $host]] cells of host $host's receive buffer held to its channel"
    incr regions
}

# Bus stages
dict for {stage box} $stage_regions {
    set region [odb::dbRegion_create $block $stage]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $stage]
    set count 0
    set prefix $stage.
    foreach inst [$block getInsts] {
        if {[string equal -length [string length $prefix] $prefix [string map {\\ {}} [$inst getName]]]} {
            $group addInst $inst
            incr count
        }
    }
    if {!$count} {
        error "macros: no cells of $stage"
    }
    puts "macros: $count cells of $stage held to its box"
}

# Classifier
# Both ways against the east edge of the bay, pins facing the bay's logic
set ways [macros_of $class_master]
if {[llength $ways] != 2} {
    error "macros: [llength $ways] instances of $class_master, two expected"
}
lassign [size_of [lindex $ways 0]] way_width way_height
set x [on_pin_grid [expr {$core_x1 - $way_width}] $way_width R0 -1]
set y $class_bottom
foreach inst $ways {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    set y [snap [expr {$y + $way_height + $class_gap}] $row_height]
}

# Fixed and checked
foreach inst [concat $partitions $buffers $ways] {
    $inst setPlacementStatus FIRM
}
check_macros

# Stage results
write_db  $results/2_macros.odb
write_def $results/2_macros.def
