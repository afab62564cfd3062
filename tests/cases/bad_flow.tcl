# A final layout with known faults, for the flow check: a constraint on a port
# that does not exist, a new output port with no delay, u_src_way3 moved onto
# u_src_way2 and off the grid, one cell with its VDD pin open, one net with
# its wire removed, a router report with one short, and the core clock's
# setup uncertainty raised past the period.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# constraints
set file [open $::env(BAD_DIR)/rag_guard.sdc w]
puts $file "source $::env(CHECK_SDC)"
puts $file "set_output_delay -clock clk 1.0 \[get_ports vd_spare\]"
puts $file "set_clock_uncertainty -setup 7.0 \[get_clocks clk\]"
close $file

# an output port on an inner net, which no constraint names
set net [[[$block findInst {u_ingress.s0_valid$_DFF_PP0_}] findITerm Q] getNet]
set port [odb::dbBTerm_create $net probe_valid]
$port setIoType OUTPUT
set pin [odb::dbBPin_create $port]
set layer [[ord::get_db_tech] findLayer Metal3]
odb::dbBox_create $pin $layer 0 0 200 200
$pin setPlacementStatus PLACED

# one SRAM onto its neighbour, off the grid
set moved [$block findInst u_srctable.u_src_way3.u_macro]
lassign [[$block findInst u_srctable.u_src_way2.u_macro] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1}] [expr {$y + 20001}]
$moved setPlacementStatus FIRM

# a supply pin left open
foreach inst [$block getInsts] {
    if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "VDD open on [$inst getName]"
        break
    }
}

# a net without its wire
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 3 && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "wire removed from [$net getName]"
        break
    }
}
write_db $::env(BAD_DIR)/6_final.odb

# the router's report with one short
file copy -force $::env(CHECK_DRC) $::env(BAD_DIR)/5_route_drc.rpt
set file [open $::env(BAD_DIR)/5_route_drc.rpt a]
puts $file "violation type: Short"
puts $file "\tsrcs: net:probe_valid"
puts $file "\tbbox = ( 0.0, 0.0 ) - ( 0.2, 0.2 ) on Layer Metal3"
close $file
