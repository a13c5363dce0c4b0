# each caller sets check_name, which begins its verdict lines
proc fail {message} {
    puts "$::check_name FAIL: $message"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}

proc read_or_fail {what args} {
    if {[catch {uplevel #0 $args} message]} { fail "$what: $message" }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Revision 2 of the top (esu_top_eco) and a speed grade's levels (esu_lane_1200) build a base level's
# design in a folder of their own. A grade's top reads the partitions of its own grade.
proc design_of {level} {
    regsub {_(eco|\d+)$} $level {}
}

proc partition_build {views level partition} {
    if {[regexp {_(\d+)$} $level -> grade]} { return $views/${partition}_$grade }
    return $views/$partition
}
