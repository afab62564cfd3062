# Wire estimates for each corner as sign-off extracts them: the platform's
# values, with the capacitance scaled by CORNER_CAPACITANCE (up at the slow
# corner, down at the fast one). On the nominal values the flow had read up to
# 0.2 ns more setup slack than sign-off on paths with long wires.
source $::env(PLATFORM_DIR)/setRC.tcl
set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $file] \n]
close $file
foreach {corner factor} $::env(CORNER_CAPACITANCE) {
    foreach line $lines {
        if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head capacitance tail]} {
            {*}$head[expr {$capacitance * $factor}]$tail -corner $corner
        }
    }
}

# The routed extraction is nominal, so each corner reads a copy of it with
# the capacitance scaled in the same way.
proc read_corner_spef {spef} {
    foreach {corner factor} $::env(CORNER_CAPACITANCE) {
        set scaled [file rootname $spef]_$corner.spef
        exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $factor PF/" $spef > $scaled
        read_spef -corner $corner $scaled
    }
}
