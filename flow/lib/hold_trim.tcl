# hold padding trim
# Hold repair adds delay cells in coarse steps, and a delay cell takes about 2.5 times as long at the
# slow corner as at the fast one. Where a padded path misses its setup target at the slow corner, its
# delay cells are taken out or made smaller, the slowest first, as long as the path's hold slack at the
# fast corner keeps the margin.
proc path_cell_delays {path pattern} {
    set block [ord::get_db_block]
    set delays {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && [string match $pattern [[$inst getMaster] getName]]} {
                dict set delays [$inst getName] [expr {$arrival - $previous}]
            }
        }
        set previous $arrival
    }
    return $delays
}

proc trim_hold_padding {setup_target hold_margin} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set removed 0
    set resized 0
    # Each endpoint's path is found again, since a trim deletes pins that other paths pass through.
    set end_pins [lmap path [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $setup_target] { get_property $path endpoint }]
    set paths $end_pins
    foreach end_pin $end_pins {
        set path [find_timing_paths -path_delay max -corner slow -to $end_pin]
        if {$path eq ""} continue
        set slow [path_cell_delays $path HB*xp67_*]
        set hold_path [find_timing_paths -path_delay min -corner fast -to $end_pin]
        if {$hold_path eq ""} continue
        set fast [path_cell_delays $hold_path HB*xp67_*]
        set order [lsort -real -decreasing -index 1 [lmap {name delay} $slow { list $name $delay }]]
        foreach name [lmap item $order { lindex $item 0 }] {
            set inst [$block findInst $name]
            set hold [get_property $end_pin slack_min]

            # out, where the fast corner's delay of the cell is spare
            if {[dict exists $fast $name] && [string match hold* $name] && $hold - [dict get $fast $name] >= $hold_margin} {
                remove_buffers $name
                incr removed
                continue
            }

            # else the smallest delay cell of the same flavour that keeps the margin
            set master [$inst getMaster]
            if {![regexp {^HB(\d)xp67_(.*)$} [$master getName] -> size suffix]} continue
            for {set smaller 1} {$smaller < $size} {incr smaller} {
                $inst swapMaster [$db findMaster HB${smaller}xp67_$suffix]
                if {[get_property $end_pin slack_min] >= $hold_margin} break
            }
            if {$smaller < $size} {
                incr resized
            } else {
                $inst swapMaster $master
            }
        }
    }
    puts "hold trim: $removed delay cells taken out and $resized made smaller on [llength $paths] paths under $setup_target ps of setup"
}
