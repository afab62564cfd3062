# The first global route's overflow from the router's log, before any
# repair: {} when its first routes reached capacity everywhere, else
# {edges tracks}. An error when the log holds no first routes.
proc first_route_overflow {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {GRT-9038\] Overflow of the first routes} $text]} {
        error "no first routes in $path"
    }
    if {[regexp {GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks} $text -> edges tracks]} {
        return [list $edges $tracks]
    }
    return {}
}
