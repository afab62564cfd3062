# Every flop becomes its scan twin (sg13g2_dfrbp* to sg13g2_sdfrbp*), with the
# scan enable on SCE. SCD stays open until the chains are stitched after global
# placement. This runs before the power grid, as swapping later is not safe.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_dfrbp* [$master getName]]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops"
