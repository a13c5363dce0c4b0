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
