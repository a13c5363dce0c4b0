# pin table
# The signal pins stand at the table's rectangles. The supply straps come from the level's own grid,
# and must equal the table's.

proc read_pin_table {file} {
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    set rows {}
    set header ""
    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line ,]
        if {$header eq ""} {
            if {$fields ne {kind name net side layer x0 y0 x1 y1}} { fail "$file: unexpected header $line" }
            set header $fields
            continue
        }
        if {[llength $fields] != 9} { fail "$file: line not understood: $line" }
        lappend rows $fields
    }
    if {![llength $rows]} { fail "$file: no pins" }
    return $rows
}

proc table_box {dbu row} {
    lassign $row kind name net side layer x0 y0 x1 y1
    lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }
}

# Every signal and clock pin of the table, and no other, stands where the table has it.
proc place_pins_from_table {file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set placed 0
    set named {}
    foreach row [read_pin_table $file] {
        lassign $row kind name net side layer
        if {$kind ne "signal"} continue
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { fail "pin table: the design has no port $name" }
        if {[llength [$bterm getBPins]]} { fail "pin table: $name is placed twice" }
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} { fail "pin table: no layer $layer for $name" }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $tech_layer {*}[table_box $dbu $row]
        $bpin setPlacementStatus PLACED
        dict set named $name 1
        incr placed
    }
    set left {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![dict exists $named [$bterm getName]]} { lappend left [$bterm getName] }
    }
    if {[llength $left]} { fail "pin table: [llength $left] ports without a pin, [lrange $left 0 4]" }
    puts "pins: $placed signal and clock pins placed from $file"
}

# The grid's supply pins equal the table's straps, by net, layer and rectangle.
proc check_supply_pins_against_table {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set wanted {}
    foreach row [read_pin_table $file] {
        lassign $row kind name net side layer
        if {$kind ne "supply"} continue
        lappend wanted [concat $net $layer [table_box $dbu $row]]
    }
    set found {}
    foreach net {VDD VSS} {
        set bterm [$block findBTerm $net]
        if {$bterm eq "NULL"} { fail "pin table: no supply port $net" }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend found [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set wanted [lsort $wanted]
    set found [lsort $found]
    if {$wanted ne $found} {
        set missing [lmap item $wanted { if {$item in $found} continue; set item }]
        set extra [lmap item $found { if {$item in $wanted} continue; set item }]
        fail "pin table: supply straps differ, missing [lrange $missing 0 3], extra [lrange $extra 0 3]"
    }
    puts "pins: [llength $found] supply straps equal the table's"
}
