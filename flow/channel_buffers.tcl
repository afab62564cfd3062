# A pin channel opens only at its west end. A net that reaches SRAM pins in
# several channels gets one buffer at the mouth of each channel, which drives
# that channel's pins alone, so that no wire runs from one channel into
# another (the source ways' bit masks and write data reach four SRAMs in three
# channels, and a repair buffer left in one channel drove the next one
# through both mouths: 1.3 mm of wire for 0.3 mm, 4 ns of setup).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(CHANNEL_BUFFER)]

# the channel in front of each SRAM: its west end and its vertical span
source $::env(FLOW_SCRIPTS)/sram_channels.tcl
set channel_of [dict create]
foreach entry [sram_channels [sram_macros]] {
    lassign $entry inst west low high
    dict set channel_of $inst [list $west $low $high]
}

set count 0
set split_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    set groups [dict create]
    set driver_is_tie 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
            set driver_is_tie 1
        }
        if {[$iterm isInputSignal] && [dict exists $channel_of $inst]} {
            dict lappend groups [dict get $channel_of $inst] $iterm
        }
    }
    if {$driver_is_tie || [dict size $groups] < 2} {
        continue
    }
    incr split_nets
    dict for {channel pins} $groups {
        lassign $channel west low high
        set buffer [odb::dbInst_create $block $buffer_master channel_buffer_$count]
        set output [odb::dbNet_create $block channel_buffer_net_$count]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        foreach pin $pins {
            $pin disconnect
            $pin connect $output
        }
        $buffer setLocation [expr {$west - round($::env(CHANNEL_BUFFER_SETBACK) * $dbu) - [$buffer_master getWidth]}] \
            [expr {($low + $high) / 2}]
        $buffer setPlacementStatus PLACED
        # timing repair would take the buffer out again, and the net back
        # through another mouth
        $buffer setDoNotTouch 1
        incr count
    }
}
puts "channel buffers: $count on $split_nets nets that reach SRAMs in more than one channel"
