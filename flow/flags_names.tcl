# Cells that the last repairs add to the release 1.1 ECO take its prefix, so
# that every cell that the kit-update ECO database lacks carries it.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(NAMES_ODB)
set block [ord::get_db_block]
set prefix $::env(FLAGS_PREFIX)

set handle [open $::env(FLAGS_BASE_NAMES)]
set base [dict create]
foreach name [split [read $handle] "\n"] {
    dict set base $name 1
}
close $handle

set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $base $name] || [string match $prefix* $name] || [[$inst getMaster] isFiller]} continue
    $inst rename $prefix[string map {$ _ . _ [ _ ] ""} $name]
    incr renamed
}
puts "cells renamed with the prefix $prefix: $renamed"
write_db $::env(NAMES_OUT_ODB)
