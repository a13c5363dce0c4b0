# distance from each port of the top to its register, through buffers and inverters, by port group
set db_file $::env(PORT_DB)
foreach lef $::env(LEF_FILES) { read_lef $lef }
if {![file readable $db_file]} { puts "PORT_REGISTERS FAIL: cannot read $db_file"; exit 1 }
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_repeater {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }
proc is_flop {inst} { regexp {^(SDFH|DFF)} [[$inst getMaster] getName] }

set distances {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(edge|load|result)_} [$bterm getName]]} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} { puts "PORT_REGISTERS FAIL: [$bterm getName] has no pin"; exit 1 }
    set box [[lindex $pins 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set queue [list [$bterm getNet]]
    set nearest ""
    for {set index 0} {$index < [llength $queue] && $index < 64} {incr index} {
        foreach iterm [[lindex $queue $index] getITerms] {
            if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                lassign [$inst getLocation] x y
                set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
                if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
            } elseif {[is_repeater $inst]} {
                lappend queue [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
            }
        }
    }
    if {$nearest eq ""} continue
    dict lappend distances [regsub {\[\d+\]$} [$bterm getName] ""] $nearest
}
if {![dict size $distances]} { puts "PORT_REGISTERS FAIL: no port register found"; exit 1 }
dict for {group values} $distances {
    set values [lsort -real $values]
    puts [format "PORT_REGISTERS %-14s %4d ports with a register, %6.1f um on average, %6.1f um at most" $group [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}
