# The used-spares list: tab-separated, '#' comment lines, one header line.
# Returns a dict by instance of {group x y cell function nets}, where x and
# y are the origin in um and nets is a dict of pin to net. Any line that
# does not parse is an error that names it.
proc read_used_spares {path} {
    set columns {instance group x_um y_um cell function nets}
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set file [open $path]
    set lines [split [read $file] \n]
    close $file

    set entries [dict create]
    set header 0
    set number 0
    foreach line $lines {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} {
            continue
        }
        set fields [split $line \t]
        if {[lindex $fields 0] eq "instance"} {
            if {$header || $fields ne $columns} {
                error "line $number: the header must be given once, as [join $columns {, }]"
            }
            set header 1
            continue
        }
        if {!$header} {
            error "line $number: an entry before the header"
        }
        if {[llength $fields] != [llength $columns]} {
            error "line $number: [llength $fields] fields, not [llength $columns]"
        }
        lassign $fields instance group x y cell function nets
        if {![string is double -strict $x] || ![string is double -strict $y]} {
            error "line $number: x_um and y_um must be numbers"
        }
        if {[string trim $function] eq ""} {
            error "line $number: $instance has no function"
        }
        if {[dict exists $entries $instance]} {
            error "line $number: $instance is listed twice"
        }
        set pins [dict create]
        foreach pair [split $nets ,] {
            if {![regexp {^([A-Za-z0-9_]+)=(\S+)$} $pair -> pin net]} {
                error "line $number: '$pair' is not PIN=NET"
            }
            dict set pins $pin $net
        }
        dict set entries $instance [dict create group $group x $x y $y cell $cell function $function nets $pins]
    }
    if {!$header} {
        error "no header line"
    }
    return $entries
}
