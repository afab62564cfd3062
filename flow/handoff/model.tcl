source $::env(FLOW_SCRIPTS)/handoff/corners.tcl
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set model $::env(HANDOFF_MODEL)

read_corner_libraries $corner
read_db $::env(HANDOFF_ODB)
quietly [list read_spef $::env(HANDOFF_SPEF)]

# The model's arcs would take in the delay of the driving cell on the clock
# port, so the constraints lose their set_driving_cell lines.
set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text { } text
set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
set file [open $work/rag_guard_${corner}_model.sdc w]
puts $file [join $kept \n]
close $file
quietly [list read_sdc $work/rag_guard_${corner}_model.sdc]

write_timing_model -library_name rag_guard_$corner -cell_name rag_guard $model

# database in the library's comment
set file [open $model]
set text [read $file]
close $file
set source [string map [list "[pwd]/" ""] "$::env(HANDOFF_VARIANT) database $::env(HANDOFF_ODB)"]
if {![regsub {\n  comment : "[^"\n]*";} $text "\n  comment : \"rag_guard at $corner, $source, by flow/handoff/model.tcl\";" text]} {
    error "$model has no library comment"
}
set file [open $model w]
puts -nonewline $file $text
close $file
