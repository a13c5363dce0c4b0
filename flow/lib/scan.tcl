source flow/lib/setup.tcl

load_stage floorplan

# scan flops
# Every DFFHQN flop is rebuilt as the SDFH cell of the same size and threshold, keeping its name. Both have
# only QN, so the function stays. swapMaster refuses a master with more pins.
# The scan inputs are wired by the stitch after global placement. A flop placed at the floorplan keeps
# its place.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { fail "no scan twin for [$inst getName] ($master)" }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin scan_swap_$swapped]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    set region [$inst getRegion]
    if {$region ne "NULL"} { $region addInst $scan_flop }
    if {[$inst isPlaced]} {
        $scan_flop setLocation {*}[$inst getLocation]
        $scan_flop setOrient [$inst getOrient]
        $scan_flop setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

set left [llength [get_cells -quiet -filter "is_sequential && ref_name =~ DFF*" *]]
if {$left} { fail "$left flops have no scan twin" }

save_stage scan
