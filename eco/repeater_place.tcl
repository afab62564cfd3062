# repeater of s8_pfx_row[287]
# The row register and its first repeater sit under u_pfx_bank4, the loads
# west of the SRAM column, and the second repeater, load_slew40090, in the
# channel above u_pfx_bank3. The ECO's route reached that channel only round
# the east end of the SRAMs (4,976 um, against 1,147 um in the frozen
# layout), and the repeater's input slewed 2.744 ns at the slow corner, over
# the 2.507 ns limit. The repeater goes beside its loads.
set repeater [[ord::get_db_block] findInst load_slew40090]
set loads {}
foreach iterm [[[$repeater findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [sta::db_to_sta_pin $iterm]
    }
}
settle $repeater {*}[centre $loads]
