# ============================================================================
# load.tcl  Reads netlists, constraints and parasitics for a measurement
# ============================================================================

source flow/settings.tcl
source flow/checks.tcl

set measure_design $::env(MEASURE_DESIGN)
set measure_mode   $::env(MEASURE_MODE)
set measure_clocks $::env(MEASURE_CLOCKS)

# Memories of both levels
# The partition's abstract view is left out, since its netlist is read
set memory_lefs {}
set memory_libs {}
foreach level {host top} {
    source flow/$level/settings.tcl
    foreach lef $macro_lefs lib $macro_libs {
        if {![string match *mhfe_host* $lef]} {
            lappend memory_lefs $lef
            lappend memory_libs $lib
        }
    }
}

# Cell and memory libraries
# A cell library comes first, since the first one read sets the time unit
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
}
foreach lib [concat $cell_libs $memory_libs] {
    read_liberty $lib
}

# Level netlists
foreach {level netlist} [list mhfe_host $::env(MEASURE_HOST_NETLIST) mhfe_top $::env(MEASURE_TOP_NETLIST)] {
    if {$level eq "mhfe_top" && $measure_design ne "mhfe_top"} {
        continue
    }
    if {![file exists $netlist]} {
        error "measure: no netlist $netlist"
    }
    read_verilog $netlist
}
link_design $measure_design -hier

# Partition copies
# Instance queries give leaf cells only, so the copies are found by name in
# the top's netlist
set partitions {}
if {$measure_design eq "mhfe_top"} {
    set source [open $::env(MEASURE_TOP_NETLIST)]
    foreach {line instance} [regexp -all -inline -line {^\s*mhfe_host\s+(\S+)\s*\(} [read $source]] {
        lappend partitions $instance
    }
    close $source
    if {![llength $partitions]} {
        error "measure: the top netlist holds no mhfe_host instance"
    }
}

# Parasitics by instance
proc read_parasitics {} {
    if {$::measure_design eq "mhfe_top"} {
        set files [list {} $::env(MEASURE_TOP_SPEF)]
        foreach instance $::partitions {
            lappend files $instance $::env(MEASURE_HOST_SPEF)
        }
    } else {
        set files [list {} $::env(MEASURE_HOST_SPEF)]
    }
    foreach {instance file} $files {
        if {![file exists $file]} {
            error "measure: no parasitics $file"
        }
        if {$instance eq ""} {
            read_spef $file
        } else {
            read_spef -path $instance $file
        }
    }
}
read_parasitics

# Mode constraints
# The parasitics are read before the constraints and again after them. The
# constraints find the mean arrival at the port registers from them, and a
# load that the constraints set is timed wrongly until they are read again.
if {$measure_clocks eq "propagated"} {
    set ::clock_tree_built 1
}
read_checked_sdc constraints/$measure_design.$measure_mode.sdc
if {$measure_clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
}
read_parasitics

# Crossings inside the partitions
# The top's constraints time each partition as a block, so a flat run takes
# the partition's own clock-to-clock exceptions, renamed to the top clock
# that feeds each copy's host_clk pin.
if {$measure_design eq "mhfe_top" && $measure_mode eq "func"} {
    set source [open constraints/mhfe_host.func.sdc]
    set exceptions [lsearch -all -inline -regexp [split [read $source] "\n"] \
        {^set_(max_delay|false_path)\s.*get_clocks}]
    close $source
    if {![llength $exceptions]} {
        error "measure: the partition's constraints hold no clock crossing exception"
    }
    foreach instance $partitions {
        set pin [get_pins $instance/host_clk]
        set feeding [get_property $pin clocks]
        if {[llength $feeding] != 1} {
            error "measure: $instance/host_clk is fed by [llength $feeding] clocks"
        }
        set host_clock [get_name [lindex $feeding 0]]
        foreach line $exceptions {
            eval [string map [list "get_clocks host_clk\]" "get_clocks $host_clock\]"] $line]
        }
    }
}

# Shift crossings inside the partitions
# The partition's shift exceptions are applied to each copy's registers and
# functional inputs, found through a generated clock on each of its two
# clock pins, with the top clock that feeds the pin. The generated clocks
# are deleted again, so that the port delays keep their reference registers.
if {$measure_design eq "mhfe_top" && $measure_mode eq "shift"} {
    set source [open constraints/mhfe_host.shift.sdc]
    set text [read $source]
    close $source
    set exceptions [lsearch -all -inline -regexp [split $text "\n"] \
        {^set_(max_delay|false_path)\s.*functional_inputs}]
    if {![llength $exceptions] || ![regexp {proc functional_inputs \{clock\} \{\n([^\n]*)\n\}} $text -> body]} {
        error "measure: the partition's shift constraints hold no functional crossing exception"
    }
    proc functional_inputs {clock} [string trim $body]
    foreach instance $partitions {
        if {![regexp {(\d+)$} $instance -> index]} {
            error "measure: partition $instance has no host number"
        }
        set renames {}
        foreach {pin sdc_clock port} [list host_clk test_clk host_clk$index core_clk test_clk_core core_clk] {
            set feeding [get_property [get_pins $instance/$pin] clocks]
            if {[llength $feeding] != 1} {
                error "measure: $instance/$pin is fed by [llength $feeding] clocks"
            }
            set master [get_name [lindex $feeding 0]]
            set loads {}
            foreach load [get_pins -of_objects [get_nets $instance/$pin] -filter "direction == input"] {
                if {![get_property $load is_hierarchical]} {
                    lappend loads $load
                }
            }
            if {![llength $loads]} {
                error "measure: $instance/$pin drives no cell"
            }
            set copy measure_copy
            create_generated_clock -name $copy -source [get_ports $port] \
                -master_clock $master -divide_by 1 -add $loads
            set ::measure_registers($sdc_clock) [all_registers -clock [get_clocks $copy]]
            set ::measure_inputs($sdc_clock)    [functional_inputs $copy]
            delete_generated_clock [get_clocks $copy]
            if {![llength $::measure_registers($sdc_clock)] || ![llength $::measure_inputs($sdc_clock)]} {
                error "measure: $instance/$pin clocks no register with a functional input"
            }
            lappend renames "\[all_registers -clock \[get_clocks $sdc_clock\]\]" "\$::measure_registers($sdc_clock)" \
                "\[functional_inputs $sdc_clock\]" "\$::measure_inputs($sdc_clock)" \
                "\[get_clocks $sdc_clock\]" "\[get_clocks $master\]"
        }
        # The longer clock name first, so that test_clk does not take
        # test_clk_core's places
        set ordered [concat [lrange $renames 6 end] [lrange $renames 0 5]]
        foreach line $exceptions {
            eval [string map $ordered $line]
        }
    }
}

# Result file
# The figures go to a new file that replaces the old one only when the
# session ends well, so a session that stops leaves no result behind
proc write_results {lines} {
    set path $::env(MEASURE_OUT)
    file mkdir [file dirname $path]
    set handle [open $path.new w]
    puts $handle [join $lines "\n"]
    close $handle
    file rename -force $path.new $path
}

# Figure line
proc figure {name value} {
    format "FIGURE %-44s %.1f" $name $value
}
