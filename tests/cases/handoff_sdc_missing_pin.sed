# expect: not found
$a\
set_false_path -hold -to [get_pins {u_reset.u_core_sync.no_such_stage/D}]
