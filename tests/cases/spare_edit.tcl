proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the layout"
    }
    $inst setDoNotTouch 0
    return $inst
}

proc group_cells {group} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ${group}_* [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

# the loads of a flop's Q move to the net on its SCD
proc remove_group {group} {
    set block [ord::get_db_block]
    foreach inst [group_cells $group] {
        $inst setDoNotTouch 0
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            set chain_in [[$inst findITerm SCD] getNet]
            set chain_out [[$inst findITerm Q] getNet]
            $chain_out setDoNotTouch 0
            foreach iterm [$chain_out getITerms] {
                if {[$iterm getInst] ne $inst} {
                    $iterm disconnect
                    $iterm connect $chain_in
                }
            }
            foreach bterm [$chain_out getBTerms] {
                $bterm disconnect
                $bterm connect $chain_in
            }
        }
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $outputs {
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
            }
        }
    }
    puts "$group removed"
}
