# ============================================================================
# pins.tcl  Places the ports from the committed pin order
# ============================================================================

set ::env(FLOW_FROM) 2_macros
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Pin order
set fields {}
set field  ""
set handle [open $pin_file]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[lindex $line 0] eq "field"} {
        if {[llength $line] != 3 || [lindex $line 2] ni {south north west east}} {
            error "pins: bad field line '$line' in $pin_file"
        }
        set field [lindex $line 1]
        dict set fields $field edge [lindex $line 2]
        dict set fields $field pins {}
        continue
    }
    if {$field eq "" || [llength $line] != 1} {
        error "pins: line '$line' in $pin_file is outside a field"
    }
    dict with fields $field {
        lappend pins $line
    }
}
close $handle

# Listed pins against ports
set listed {}
dict for {field entry} $fields {
    foreach pin [dict get $entry pins] {
        if {[dict exists $listed $pin]} {
            error "pins: $pin is listed twice"
        }
        dict set listed $pin $field
        if {[$block findBTerm $pin] eq "NULL"} {
            error "pins: $pin of $pin_file is no port of $design"
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $listed [$bterm getName]]} {
        error "pins: port [$bterm getName] is not in $pin_file"
    }
}

# Track grid of a layer
proc track_positions {layer across} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set pattern [expr {$across eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
    return $pattern
}

# Block pin under a port
proc block_pin_x {bterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        set box [$iterm getBBox]
        return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
    error "pins: [$bterm getName] is aligned but reaches no block pin"
}

# Pin placement
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]
set placed 0
dict for {field entry} $fields {
    set edge  [dict get $entry edge]
    set pins  [dict get $entry pins]
    set layer $pin_layer($edge)
    set count [llength $pins]
    set across [expr {$edge in {south north} ? "x" : "y"}]
    lassign [track_positions $layer $across] origin lines step
    set origin [expr {$origin / double($dbu)}]
    set step   [expr {$step / double($dbu)}]
    set aligned [expr {[info exists pin_align_fields] && $field in $pin_align_fields}]
    if {!$aligned} {
        lassign $pin_field($field) from to
        if {($to - $from) / $step < 2 * $count} {
            error "pins: field $field has $count pins on [format %.1f [expr {$to - $from}]] um of $layer"
        }
    }
    set last -1
    for {set index 0} {$index < $count} {incr index} {
        set pin [lindex $pins $index]
        if {$aligned} {
            set spot [block_pin_x [$block findBTerm $pin]]
        } else {
            set spot [expr {$from + ($index + 0.5) * ($to - $from) / $count}]
        }
        set track [expr {round(($spot - $origin) / $step)}]
        if {$track <= $last} {
            error "pins: $pin of field $field does not follow the one before it"
        }
        set last $track
        set along [expr {$origin + $track * $step}]
        switch $edge {
            south { set spot [list $along 0] }
            north { set spot [list $along $die_y1] }
            west  { set spot [list 0 $along] }
            east  { set spot [list $die_x1 $along] }
        }
        set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
        set size  [expr {$edge in {south north} ? [list $width $pin_depth] : [list $pin_depth $width]}]
        place_pin -pin_name $pin -layer $layer -location $spot -pin_size $size -force_to_die_boundary
        incr placed
    }
    puts [format "pins: field %-8s %-5s %4d pins on %s" $field $edge $count $layer]
}
puts "pins: $placed placed"

# Stage results
write_db  $results/3_pins.odb
write_def $results/3_pins.def
