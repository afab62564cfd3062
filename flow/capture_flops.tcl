# Read data is registered with no logic in front, so each capture flop stands
# in the pin strip right in front of its DOUT pin. Left to the placer, some
# stood 400 um away, behind a buffer on 0.2 pF of wire, and the read path lost
# its margin. Buffers that placement left between a pin and its flop are
# removed, and detailed placement legalizes the flops where they land.
set block [ord::get_db_block]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set moved 0
set selected 0
set pins 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
            continue
        }
        incr pins
        set driver $pin
        set buffers {}
        while {true} {
            set loads [lsearch -all -inline -not [[$driver getNet] getITerms] $driver]
            set load [lindex $loads 0]
            if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                break
            }
            lappend buffers [$load getInst]
            set driver [[$load getInst] findITerm X]
        }
        # The pending buffer's register takes a select in front of it, which
        # stands between the pin and the flop with any inverters that
        # placement put on the way. Flops behind inverters alone stay where
        # they are: moving them too took the first global route from 220 to
        # 992 tracks over the adjusted capacity.
        set gates {}
        set select 0
        while {[llength $loads] == 1 && [llength $gates] < 4 && ![llength $buffers]} {
            set gate [$load getInst]
            set outputs {}
            set inputs 0
            foreach term [$gate getITerms] {
                if {[$term isOutputSignal]} {
                    lappend outputs $term
                } elseif {[$term isInputSignal]} {
                    incr inputs
                }
            }
            if {[[$load getMTerm] getName] eq "D" || [[$gate getMaster] isSequential]
                || [llength $outputs] != 1 || [[lindex $outputs 0] getNet] eq "NULL"} {
                break
            }
            if {$inputs > 1} {
                set select 1
            }
            set output [lindex $outputs 0]
            lappend gates $gate
            set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
            set load [lindex $loads 0]
        }
        if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || ([llength $gates] && !$select)} {
            continue
        }
        set flop [$load getInst]
        if {[llength $buffers]} {
            $load disconnect
            foreach buffer $buffers {
                set output [[$buffer findITerm X] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
            }
            $load connect [$pin getNet]
        }
        set master [$flop getMaster]
        set pin_box [$pin getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
        if {[$inst getOrient] eq "R0"} {
            set y [expr {[$box yMin] - $halo - [$master getHeight]}]
        } else {
            set y [expr {[$box yMax] + $halo}]
        }
        $flop setLocation $x $y
        set step [[$flop getMaster] getHeight]
        if {[$inst getOrient] eq "R0"} {
            set step [expr {-$step}]
        }
        foreach gate [lreverse $gates] {
            set y [expr {$y + $step}]
            $gate setLocation $x $y
        }
        incr moved
        incr selected [llength $gates]
    }
}
puts "capture flops: $moved of $pins SRAM outputs in front of their pins, $selected select gates with them"
