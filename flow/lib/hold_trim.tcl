# hold padding trim
# Hold repair adds delay cells in coarse steps, and a delay cell takes about 2.5 times as long at the
# slow corner as at the fast one. Where a padded path misses its setup target at the slow corner, its
# delay cells are taken out one at a time, the slowest first, as long as the path's hold slack at the
# fast corner keeps the margin after the cell's estimated fast delay.
proc trim_hold_padding {setup_target hold_margin {fast_share 0.4}} {
    set block [ord::get_db_block]
    set removed 0
    set paths [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_target]
    foreach path $paths {
        set end_pin [get_property $path endpoint]
        set cells {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {[get_property $pin direction] eq "output"} {
                set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
                if {$inst ne "NULL" && [string match HB*xp67_* [[$inst getMaster] getName]] && [string match hold* [$inst getName]]} {
                    lappend cells [list $inst [expr {$arrival - $previous}]]
                }
            }
            set previous $arrival
        }
        foreach cell [lsort -real -decreasing -index 1 $cells] {
            lassign $cell inst slow_delay
            set hold [get_property $end_pin slack_min]
            if {$hold - $fast_share * $slow_delay < $hold_margin} continue
            remove_buffers [list [$inst getName]]
            incr removed
        }
    }
    puts "hold trim: $removed delay cells taken out of [llength $paths] paths under $setup_target ps of setup"
}
