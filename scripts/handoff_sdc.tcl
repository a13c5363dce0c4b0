set check_name HANDOFF_SDC
source scripts/common.tcl

set level [need LEVEL]
set design [design_of $level]
set mode [need MODE]
set corner [need CORNER]
set views [need VIEWS]
set output [need OUTPUT]
set sdc [setting SDC constraints/$design.$mode.sdc]
set partitions {esu_lane esu_mem}
file delete -force $output

foreach file [list $sdc $views/$level/final.v $views/$level/final.spef] {
    if {![file readable $file] || [file size $file] == 0} { fail "cannot read $file" }
}

# layout of the level at one corner, partitions by their views
set libs [concat [need [string toupper $corner]_LIB_FILES] [need MACRO_LIB_FILES]]
if {$design eq "esu_top"} {
    foreach partition $partitions { lappend libs [partition_build $views $level $partition]/${partition}_$corner.lib }
}
foreach lib $libs { read_or_fail "Liberty $lib" read_liberty $lib }
read_or_fail "netlist" read_verilog $views/$level/final.v
read_or_fail "link" link_design $design
read_or_fail "parasitics" read_spef $views/$level/final.spef

# statements of the flow constraints with the comments above them
set handle [open $sdc]
set statements {}
set comments {}
set text ""
foreach line [split [read $handle] \n] {
    if {$text eq "" && [regexp {^\s*#} $line]} {
        lappend comments [string trim $line]
        continue
    }
    if {$text eq "" && [string trim $line] eq ""} continue
    append text $line \n
    if {[info complete $text]} {
        lappend statements [list $comments $text]
        set comments {}
        set text ""
    }
}
close $handle
if {$text ne ""} { fail "$sdc ends inside a statement" }

# object lists as the commands that find them again by name
set bus_width {}
foreach port [get_ports *] {
    if {[regexp {^(.*)\[\d+\]$} [get_full_name $port] -> base]} { dict incr bus_width $base }
}

proc port_names {ports} {
    set bits {}
    set names {}
    foreach port $ports {
        set name [get_full_name $port]
        if {[regexp {^(.*)\[\d+\]$} $name -> base]} {
            dict lappend bits $base $name
        } else {
            lappend names $name
        }
    }
    dict for {base members} $bits {
        if {[llength [lsort -unique $members]] == [dict get $::bus_width $base]} {
            lappend names "$base\[*\]"
        } else {
            lappend names {*}[lsort -dictionary -unique $members]
        }
    }
    return $names
}

proc object_text {word} {
    if {![llength $word] || ![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> kind]} { return [list $word] }
    set kinds [lsort -unique [lmap item $word { regsub {^_[0-9a-f]+_p_} $item {} }]]
    if {[llength $kinds] != 1} { fail "a list mixes objects of kinds $kinds" }
    switch -- $kind {
        Port { set names [port_names $word] }
        Pin { set names [lsort -dictionary -unique [lmap item $word { get_full_name $item }]] }
        Instance { set names [lsort -dictionary -unique [lmap item $word { get_full_name $item }]] }
        Clock { set names [lsort -unique [lmap item $word { get_name $item }]] }
        LibertyCell { set names [lsort -unique [lmap item $word { string cat */ [get_name $item] }]] }
        default { fail "no name form for an object of kind $kind" }
    }
    foreach name $names {
        if {[regexp {[\s{}\\]} $name]} { fail "$name cannot be written as it stands" }
    }
    set finder [dict get {Port get_ports Pin get_pins Instance get_cells Clock get_clocks LibertyCell get_lib_cells} $kind]
    return "\[$finder {[join $names " "]}\]"
}

# recording
# Every constraint command that a statement runs at its own level is kept, with its objects as names,
# and still applied, so that the reference arrivals below are those of the flow constraints. The
# statements run at the global level as in read_sdc, so this script keeps its own state in a namespace.
namespace eval handoff {
    variable recorded {}
    variable current 0
    variable commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_max_transition set_max_capacitance set_max_fanout set_case_analysis
        set_timing_derate set_driving_cell set_load set_input_transition set_input_delay set_output_delay
        set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_sense set_data_check}
}
foreach command $handoff::commands {
    rename ::$command ::handoff::real_$command
    proc ::$command {args} [string map [list NAME $command] {
        if {[info level] == 1} { lappend ::handoff::recorded [list $::handoff::current NAME $args] }
        uplevel 1 [list ::handoff::real_NAME {*}$args]
    }]
}
set ::clock_tree_built 1
set handoff::allowed [concat $handoff::commands set lappend for foreach if source]
for {set handoff::current 0} {$handoff::current < [llength $statements]} {incr handoff::current} {
    set handoff::text [lindex $statements $handoff::current 1]
    if {[lindex [regexp -inline {^\s*(\S+)} $handoff::text] 1] ni $handoff::allowed} {
        fail "$sdc has a statement that this script cannot carry: [string trim $handoff::text]"
    }
    if {[catch {uplevel #0 $handoff::text} message]} { fail "$sdc: $message" }
}
foreach command $handoff::commands {
    rename ::$command {}
    rename ::handoff::real_$command ::$command
}
set_propagated_clock [all_clocks]
set recorded $handoff::recorded

# reference arrivals at this corner
proc reference_arrival {pin clock} {
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] || ![string is double -strict $early]} {
        fail "no arrival of $clock at [get_full_name $pin]: $text"
    }
    list $early $late
}

# the common clock path that sign-off credits between a port's register and the reference register,
# signed as it adds to the required time
proc common_path_credit {port side} {
    set ends [find_timing_paths -to $port -path_delay $side]
    if {![llength $ends]} { return 0.0 }
    sta::time_sta_ui [[lindex $ends 0] crpr]
}

# output
proc ps {value} { format %.3f $value }

set lines [list "# Generated by scripts/handoff_sdc.tcl from the final layout of $level at the $corner corner, mode $mode." ""]
set pending {}
set noted {}
set last_clock -1
foreach entry $recorded {
    if {[lindex $entry 1] in {create_clock set_clock_uncertainty}} { set last_clock [lindex $entry 0] }
}
set emitted -1

# comments of the statements up to this one, ahead of its first command
proc flush_comments {statement} {
    global lines pending emitted statements
    if {$statement == $emitted} return
    for {set index [expr {$emitted + 1}]} {$index <= $statement} {incr index} {
        lappend pending {*}[lindex $statements $index 0]
    }
    if {[llength $pending]} {
        if {[lindex $lines end] ne ""} { lappend lines "" }
        lappend lines {*}$pending
        set pending {}
    }
    set emitted $statement
}

proc emit {statement command} {
    flush_comments $statement
    lappend ::lines $command
}

set propagated 0
foreach entry $recorded {
    lassign $entry statement command words
    if {!$propagated && $statement > $last_clock} {
        if {[lindex $lines end] ne ""} { lappend lines "" }
        lappend lines "# The port delays below count on clocks propagated through the built tree." \
            "set_propagated_clock [object_text [all_clocks]]" ""
        set propagated 1
    }
    set reference ""
    if {$command in {set_input_delay set_output_delay}} {
        set index [lsearch -exact $words -reference_pin]
        if {$index >= 0} {
            set reference [lindex $words $index+1]
            set words [lreplace $words $index $index+1]
        }
    }
    if {$reference eq ""} {
        emit $statement [join [list $command {*}[lmap word $words { object_text $word }]] " "]
        continue
    }

    # a port budget against the reference register, written as a number from the clock edge at the port
    set clock [get_name [get_clocks [lindex $words [lsearch -exact $words -clock]+1]]]
    set side [expr {"-min" in $words ? "min" : "max"}]
    set numbers [lsearch -all -inline -regexp $words {^-?[0-9.]+$}]
    if {[llength $numbers] != 1} { fail "$command with a reference pin has no single delay: $words" }
    set budget [lindex $numbers 0]
    set options [lsearch -all -inline -not -regexp [lrange $words 0 end-1] {^-?[0-9.]+$}]
    lassign [reference_arrival $reference $clock] early late
    if {$clock ni $noted} {
        flush_comments [expr {$statement - 1}]
        if {[lindex $lines end] ne ""} { lappend lines "" }
        lappend lines "# Port delays on $clock count from the clock edge at the port. They hold each budget against the" \
            "# arrival at [get_full_name $reference] at this corner, [ps $early] ps early and [ps $late] ps late," \
            "# added on inputs (late for -max, early for -min) and taken off outputs (early for -max, late for -min)." \
            "# Outputs also keep the credit for the clock path that the port's register shares with that register."
        lappend noted $clock
    }
    set ports [lindex $words end]
    if {$command eq "set_input_delay"} {
        set value [expr {$budget + ($side eq "max" ? $late : $early)}]
        emit $statement [join [list $command {*}$options [ps $value] [object_text $ports]] " "]
        continue
    }
    set groups {}
    foreach port $ports {
        set credit [common_path_credit $port $side]
        set value [expr {$budget - ($side eq "max" ? $early : $late) - $credit}]
        dict lappend groups [ps $value] $port
    }
    foreach value [lsort -real [dict keys $groups]] {
        emit $statement [join [list $command {*}$options $value [object_text [dict get $groups $value]]] " "]
    }
}

set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "HANDOFF_SDC $level $mode $corner: [llength $recorded] commands written to $output"
