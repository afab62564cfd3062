# Wire estimates as sign-off extracts the routed wires on the updated kit: a
# fit by flow/wire_rc_fit.py of sign-off's extraction of the release 1.1
# database (run 12a in the run record). On the updated kit sign-off extracts
# once with the kit's rules and writes the same file for every corner, so the
# flow's corner factors are 1 (CORNER_CAPACITANCE). The platform's values gave
# each via 2 ohm where the kit has 20 a cut, so clock wires that climb the
# stack read at a fifth to a third of their resistance.
# Metal1 carries only pin stubs (0.1% of the routed length), too little to
# fit, so it takes the extraction rules' resistance and Metal2's capacitance.
set layers {
    Metal1 6.875E-04 2.196E-04
    Metal2 4.40E-04 2.196E-04
    Metal3 4.40E-04 1.924E-04
    Metal4 4.40E-04 2.134E-04
    Metal5 4.40E-04 1.679E-04
}
set cuts {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# The placement estimates take one value per length for a whole net, vias
# included, and a short net has more vias per length than a long one. The
# signal value is the plain fit of each net's resistance against its length.
# A clock net's resistance sits mostly in the via stacks at its sinks, where
# it delays little, so the clock value is the fit weighted by each net's
# capacitance squared. On the installed kit the plain fit put the tree's mean
# arrival 0.26 ns late on placement estimates.
foreach {corner factor} $::env(CORNER_CAPACITANCE) {
    foreach {layer resistance capacitance} $layers {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * $factor}]
    }
    foreach {cut ohms} $cuts {
        set_layer_rc -corner $corner -via $cut -resistance [expr {$ohms / 1000.0}]
    }
    set_wire_rc -corner $corner -signal -resistance 1.354E-03 -capacitance [expr {1.971E-04 * $factor}]
    set_wire_rc -corner $corner -clock -resistance 1.006E-03 -capacitance [expr {1.464E-04 * $factor}]
}

# The routed extraction reads each cut's resistance from the database, in
# ohms. set_layer_rc writes it there only without -corner, and the detailed
# placement step sources the platform's values, which write 2 ohm.
foreach {cut ohms} $cuts {
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}

# The routed extraction is nominal, so each corner reads a copy of it with
# the capacitance scaled as sign-off scales it.
proc read_corner_spef {spef} {
    foreach {corner factor} $::env(CORNER_CAPACITANCE) {
        set scaled [file rootname $spef]_$corner.spef
        exec sed "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $factor PF/" $spef > $scaled
        read_spef -corner $corner $scaled
    }
}
