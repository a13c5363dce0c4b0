set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set scripts [expr {[info exists ::env(BASE_LEVEL)] && $::env(BASE_LEVEL) ne "" ? $::env(BASE_LEVEL) : $level}]
source flow/$scripts/setup.tcl
if {$scripts ne $level} { source flow/$level/setup.tcl }
source flow/lib/checks.tcl

# A session holds one corner, or the fast view takes the slow corner's clock to output.
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIB_FILES)] { read_liberty $lib }
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] && $::env(ABSTRACT_STAGE) ne "" ? $::env(ABSTRACT_STAGE) : "place"}]
set routed [expr {$stage ne "place"}]
set ::clock_tree_built $routed
read_db $build/$stage.odb

# The view is timed without driving cells, which it would count into every arc, the clock's too.
set file [open $::env(SDC_FILE)]
set lines [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*set_driving_cell}]
close $file
set file [open $build/abstract.sdc w]
puts $file [join $lines \n]
close $file
check_sdc_names $build/abstract.sdc
source $platform/setRC.tcl

# timing view
# A routed level is timed on its extracted parasitics and its built clock tree. The constraints are
# read again on them, so that the port budgets count from the mean arrival of the routed tree.
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $build/$stage.spef
    read_sdc $build/abstract.sdc
} else {
    estimate_parasitics -placement
}

# level's own view settings
if {[file exists flow/$scripts/abstract.tcl]} { source flow/$scripts/abstract.tcl }

write_timing_model -library_name ${top}_$corner $build/${top}_$corner.lib

# abstract
# Layers up to the top signal layer are blocked whole, so that the level above never routes into the
# partition. Above it the layer of the supply pins keeps only its straps, as pins, and the tracks
# between them stay free. A supply layer between the two (the top's M8) stays blocked whole.
write_abstract_lef -bloat_occupied_layers $build/abstract_blocked.lef
set top_index [string range $top_layer 1 end]
set file [open $build/abstract_blocked.lef]
set lines [split [read $file] \n]
close $file
set pin_layers {}
set supply 0
foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} { set supply 1 }
    if {$supply && [regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} { set supply 0 }
    if {$supply && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { lappend pin_layers $layer }
}
set kept {}
set obstruction 0
set skip 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} { set obstruction 1 }
    if {$obstruction && [regexp {^\s*END\s*$} $line]} { set obstruction 0; set skip 0 }
    if {$obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set skip [expr {[regexp {^M(\d+)$} $layer -> index] && $index > $top_index && $layer in $pin_layers}]
    }
    if {!$skip} { lappend kept $line }
}
set file [open $build/$top.lef w]
puts -nonewline $file [join $kept \n]
close $file
