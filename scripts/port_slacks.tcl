set check_name PORT_SLACKS
source scripts/common.tcl

# level: one level's final netlist and parasitics, partitions by their views
# flat: every level's final netlist and parasitics
# view: one instance of the level's timing view in a netlist of its own
set shape [need SHAPE]
set level [need LEVEL]
set design [design_of $level]
set corner [need CORNER]
set views [need VIEWS]
set sdc [need SDC]
set output [need OUTPUT]
set partitions {u_lane0 esu_lane u_lane1 esu_lane u_lane2 esu_lane u_lane3 esu_lane u_mem esu_mem}
file delete -force $output
if {$shape ni {level flat view}} { fail "unknown shape $shape" }

# flat timing of revision 2 takes its top from a build of its own
set own_top $views/[expr {$design eq "esu_top" ? $level : "esu_top"}]
set top_build [setting TOP_BUILD $own_top]
if {$top_build ne $own_top && $shape ne "flat"} { fail "TOP_BUILD is for flat timing only" }

set view_dir [expr {[info exists ::env(VIEW_DIR)] && $::env(VIEW_DIR) ne "" ? $::env(VIEW_DIR) : "$views/$level"}]
set view_lib $view_dir/${design}_$corner.lib
set underated [expr {[info exists ::env(VIEW_UNDERATED)] && $::env(VIEW_UNDERATED) eq "1"}]
set files [list $sdc $views/$level/final.v]
switch $shape {
    level { lappend files $views/$level/final.spef }
    flat {
        lappend files $top_build/final.v $top_build/final.spef
        foreach name {esu_lane esu_mem} { lappend files [partition_build $views $level $name]/final.v [partition_build $views $level $name]/final.spef }
    }
    view { lappend files $view_lib }
}
foreach file $files {
    if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
}

set libs [concat [need [string toupper $corner]_LIB_FILES] [need MACRO_LIB_FILES]]
if {$shape eq "level" && $design eq "esu_top"} {
    set partition_views [expr {[info exists ::env(PARTITION_VIEW_DIR)] ? $::env(PARTITION_VIEW_DIR) : ""}]
    foreach name {esu_lane esu_mem} {
        lappend libs [expr {$partition_views ne "" ? "$partition_views/${name}_$corner.lib" : "[partition_build $views $level $name]/${name}_$corner.lib"}]
    }
}
if {$shape eq "view"} { lappend libs $view_lib }
foreach lib $libs { read_or_fail "Liberty $lib" read_liberty $lib }

switch $shape {
    level {
        read_or_fail "netlist" read_verilog $views/$level/final.v
        read_or_fail "link" link_design $design
        read_or_fail "parasitics" read_spef $views/$level/final.spef
    }
    flat {
        foreach name {esu_lane esu_mem} { read_or_fail "netlist of $name" read_verilog [partition_build $views $level $name]/final.v }
        read_or_fail "netlist of esu_top" read_verilog $top_build/final.v
        read_or_fail "link" link_design esu_top
        foreach {instance name} $partitions {
            if {[get_property [get_cells $instance] ref_name] ne $name} { fail "$instance is not linked to the netlist of $name" }
        }
        read_or_fail "top parasitics" read_spef $top_build/final.spef
        puts "top netlist and parasitics from $top_build"
        foreach {instance name} $partitions {
            read_or_fail "parasitics of $instance" read_spef -path $instance [partition_build $views $level $name]/final.spef
        }
        # Drivers whose nets have no load, such as a full adder's unused carry, have no parasitics to read.
        tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
        if {![regexp {Found (\d+) unannotated drivers} $annotation]} { fail "no parasitic annotation summary" }
        foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
            set pin [get_pins -quiet [string trim $name]]
            if {$pin eq ""} { fail "unannotated driver [string trim $name] is not a pin" }
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] > 0} {
                fail "the loaded driver [string trim $name] has no parasitics"
            }
        }
    }
    view {
        # wrapper with the level's own port names
        set handle [open $views/$level/final.v]
        set netlist [read $handle]
        close $handle
        if {![regexp "module $design\\s*\\((.*?)\\);(.*?)endmodule" $netlist -> header body]} { fail "no module $design in its netlist" }
        set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $body]
        if {![llength $declarations]} { fail "no port declarations in module $design" }
        set names {}
        set lines {}
        foreach {line direction range name} $declarations {
            lappend lines "  $direction [string trim $range] $name;"
            lappend names $name
        }
        set connections [join [lmap name $names { string cat "." $name "(" $name ")" }] ",\n    "]
        set wrapper [file rootname $output].v
        set handle [open $wrapper w]
        puts $handle "module ${design}_view ([join $names {, }]);\n[join $lines \n]\n  $design u_view (\n    $connections\n  );\nendmodule"
        close $handle
        read_or_fail "wrapper" read_verilog $wrapper
        read_or_fail "link" link_design ${design}_view
        if {[get_property [get_cells u_view] ref_name] ne $design} { fail "u_view is not the view of $design" }
    }
}

# The view has no inner pins or cells, so the exceptions on them are left out there. Without the
# derates, the view's arcs are timed as they were written.
if {$shape eq "view"} {
    set handle [open $sdc]
    set kept {}
    set dropped 0
    foreach line [split [read $handle] \n] {
        if {[regexp {\[get_(pins|cells) } $line]} { incr dropped; continue }
        if {$underated && [regexp {^set_timing_derate } $line]} continue
        lappend kept $line
    }
    close $handle
    set sdc [file rootname $output].sdc
    set handle [open $sdc w]
    puts $handle [join $kept \n]
    close $handle
    puts "left out $dropped commands on inner pins and cells"
}

# constraints, with the built tree
set ::clock_tree_built 1
tee -variable log -quiet [list read_sdc $sdc]
puts -nonewline $log
if {[regexp -line {^.*(?:Warning|Error|not found|does nothing).*$} $log line]} { fail "$sdc does not read cleanly: $line" }
set_propagated_clock [all_clocks]

# worst slack through each port that is no clock source, and over the whole design
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set handle [open $output w]
set count 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    puts $handle "port $name [get_property $port direction] [get_property $port slack_max] [get_property $port slack_min]"
    incr count
}
puts $handle "overall - - [worst_slack -max] [worst_slack -min]"

# asynchronous inputs
# Every path from such a pin must end at a maximum delay. The worst margin is kept with its endpoint and
# the delay from the pin. A view has no inner pins to bound, and its arcs are judged by the comparison.
set asynchronous [expr {[info exists ::env(ASYNCHRONOUS_PORTS)] ? $::env(ASYNCHRONOUS_PORTS) : ""}]
foreach name $asynchronous {
    if {[get_ports -quiet $name] eq ""} { fail "no asynchronous port $name" }
    if {$shape eq "view"} continue
    set command [list report_checks -from [get_ports $name] -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -format full -digits 3]
    if {[catch {tee -variable report -quiet $command} message]} { fail "paths from $name: $message" }
    set worst {}
    set paths 0
    foreach block [lrange [split [string map [list "\nStartpoint: " \x01] "\n$report"] \x01] 1 end] {
        incr paths
        if {![regexp -line {^Endpoint: (\S+)} $block -> endpoint]
            || ![regexp -line {^\s*\S+\s+(-?[\d.]+) [v^] (\S+) \(in\)$} $block -> at_pin start] || $start ne $name
            || ![regexp -line {^\s*(-?[\d.]+)\s+data arrival time} $block -> arrival]
            || ![regexp -line {^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)} $block -> slack]} {
            fail "unparsed path from $name: [string range $block 0 80]"
        }
        if {![regexp -line {^\s*-?[\d.]+\s+-?[\d.]+\s+max_delay\s*$} $block]} { fail "the path from $name to $endpoint has no maximum delay" }
        if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $endpoint [format %.3f [expr {$arrival - $at_pin}]]] }
    }
    if {!$paths} { fail "no timed path from the asynchronous port $name" }
    puts $handle "bound $name $paths [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]"
}
close $handle

# partition pins
# With the views each pin of a partition instance is a leaf pin with its own slack. In flat timing the
# paths through a pin are those through the partition's loads behind an input and the top's loads
# behind an output, so its slack is the worst of theirs. Pins that a clock reaches are only listed.
proc flat_loads {instance port} {
    set net [get_nets -quiet $instance/$port]
    if {[llength $net] != 1} { fail "no net below $instance/$port" }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    foreach load $loads {
        if {[get_property $load is_hierarchical]} { fail "$instance/$port reaches [get_full_name $load] below another level" }
    }
    return $loads
}

proc lowest {slacks} {
    set timed [lsearch -all -inline -not -exact $slacks INF]
    if {![llength $timed]} { return INF }
    return [tcl::mathfunc::min {*}$timed]
}

proc write_partition_pins {path shape partitions} {
    set handle [open $path w]
    set count 0
    foreach instance [dict keys $partitions] {
        set pins [get_pins -quiet $instance/*]
        if {![llength $pins]} { fail "$instance has no pins" }
        foreach pin $pins {
            set full [get_full_name $pin]
            set direction [get_property $pin direction]
            if {$direction ni {input output}} { fail "$full is $direction" }
            if {[get_property $pin clocks] ne ""} {
                puts $handle "clock $full $direction"
                continue
            }
            if {$shape eq "level"} {
                puts $handle "pin $full $direction [get_property $pin slack_max] [get_property $pin slack_min]"
                incr count
                continue
            }
            set port [string range $full [string length $instance/] end]
            set loads {}
            set ports {}
            if {$direction eq "input"} {
                set loads [flat_loads $instance $port]
            } else {
                set net [get_nets -quiet -of_objects $pin]
                if {$net ne ""} {
                    foreach other [get_pins -quiet -of_objects $net] {
                        set other_name [get_full_name $other]
                        if {$other_name eq $full} continue
                        if {[get_property $other direction] ne "input"} { fail "$full shares its net with the driver $other_name" }
                        if {[get_property $other is_hierarchical]} {
                            set other_instance [get_full_name [get_cells -of_objects $other]]
                            lappend loads {*}[flat_loads $other_instance [string range $other_name [string length $other_instance/] end]]
                        } else {
                            lappend loads $other
                        }
                    }
                    set ports [get_ports -quiet -of_objects $net]
                }
            }
            set setup [lowest [concat [lmap load $loads { get_property $load slack_max }] [lmap item $ports { get_property $item slack_max }]]]
            set hold [lowest [concat [lmap load $loads { get_property $load slack_min }] [lmap item $ports { get_property $item slack_min }]]]
            puts $handle "pin $full $direction $setup $hold"
            incr count
        }
    }
    close $handle
    return $count
}

set pins_output [expr {[info exists ::env(PARTITION_PINS)] ? $::env(PARTITION_PINS) : ""}]
set underated_output [expr {[info exists ::env(PARTITION_PINS_UNDERATED)] ? $::env(PARTITION_PINS_UNDERATED) : ""}]
if {$pins_output ne "" || $underated_output ne ""} {
    if {$design ne "esu_top" || $shape eq "view"} { fail "partition pins need the top's own or flat netlist" }
    if {$pins_output eq ""} { fail "PARTITION_PINS is not set" }
    file delete -force $pins_output $underated_output
    set pin_count [write_partition_pins $pins_output $shape $partitions]
    puts "PARTITION_PINS $shape $corner: $pin_count pins in $pins_output"
}

# The integrator's derates on a partition's instance win over the constraints' own, so derates of 1 time
# the views' arcs as they were written.
if {$underated_output ne ""} {
    if {$shape ne "level"} { fail "only the partitions' views can be timed as written" }
    set instances [get_cells [dict keys $partitions]]
    set_timing_derate -early -cell_delay 1.0 $instances
    set_timing_derate -late -cell_delay 1.0 $instances
    set pin_count [write_partition_pins $underated_output $shape $partitions]
    puts "PARTITION_PINS as written $corner: $pin_count pins in $underated_output"
}

puts "PORT_SLACKS $shape $level $corner: $count ports from $sdc in $output"
