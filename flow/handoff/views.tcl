source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/handoff/corners.tcl
read_corner_libraries typ_1p20V_25C
read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_OUT)

# abstract
# The writer blocks every layer in use, TopMetal1 too, where the supply
# straps are the pins that the chip's grid lands on. TopMetal1 keeps its
# pins and loses the blockage.
write_abstract_lef -bloat_occupied_layers $out/rag_guard.lef.full
set file [open $out/rag_guard.lef.full]
set lines [split [read $file] \n]
close $file
set kept {}
set state outside
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set state obstructions
    } elseif {$state ne "outside" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        set state [expr {$layer eq "TopMetal1" ? "dropped" : "obstructions"}]
    } elseif {$state ne "outside" && [regexp {^\s*END\s*$} $line]} {
        set state outside
    }
    if {$state ne "dropped"} {
        lappend kept $line
    }
}
set file [open $out/rag_guard.lef w]
puts -nonewline $file [join $kept \n]
close $file
file delete $out/rag_guard.lef.full

# netlists
# The netlist with supplies keeps the antenna diodes, for LVS at the chip,
# and leaves out only the fill cells, which hold no devices.
set physical [find_physical_only_masters]
write_verilog -remove_cells $physical $out/rag_guard.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $out/rag_guard_pg.v
