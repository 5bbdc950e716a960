# ==============================================================================
# vias.tcl : the technology LEF's via resistances for the top's timing
# ==============================================================================
# The platform's setRC.tcl gives each via layer a tenth of the resistance that
# the technology LEF states (Via1 to Via4: 2 ohm a cut against 20; TopVia1
# 0.4 against 4; TopVia2 0.22 against 2.2), and the database keeps those
# values. Sign-off extracts with the LEF's. On the last build the routed top
# read setup -0.016 ns in the flow's extraction and -0.477 ns at sign-off, at
# the same registers. From the clock tree on, the top's stages estimate and
# extract with the LEF's values.

# Cut layers and their resistance (ohm a cut) from the technology LEF
proc lef_via_resistances {} {
    set handle [open $::env(TECH_LEF)]
    set text [read $handle]
    close $handle
    # Line by line: LAYER name ... END name, a cut layer when TYPE CUT
    set values {}
    set layer ""
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {[^\s;]+} $line]
        set key [lindex $words 0]
        if {$layer eq "" && $key eq "LAYER" && [llength $words] == 2} {
            set layer [lindex $words 1]
            set cut 0
            set ohms ""
        } elseif {$layer ne "" && $key eq "END" && [lindex $words 1] eq $layer} {
            if {$cut} {
                if {$ohms eq ""} {
                    error "vias: cut layer $layer has no RESISTANCE in $::env(TECH_LEF)"
                }
                dict set values $layer $ohms
            }
            set layer ""
        } elseif {$layer ne "" && $key eq "TYPE"} {
            set cut [expr {[lindex $words 1] eq "CUT"}]
        } elseif {$layer ne "" && $key eq "RESISTANCE" && [llength $words] == 2} {
            set ohms [lindex $words 1]
        }
    }
    foreach layer {Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
        if {![dict exists $values $layer]} {
            error "vias: no cut layer $layer in $::env(TECH_LEF)"
        }
    }
    return $values
}

# Applies them to the database (extraction) and to the estimates
proc use_lef_via_resistances {} {
    set tech [ord::get_db_tech]
    set applied {}
    dict for {layer ohms} [lef_via_resistances] {
        [$tech findLayer $layer] setResistance $ohms
        if {$layer ne "Cont"} {
            # set_layer_rc takes the Liberty unit, kohm
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
        }
        lappend applied "$layer [format %g [[$tech findLayer $layer] getResistance]]"
    }
    puts "vias: resistances from the technology LEF (ohm a cut): [join $applied {, }]"
}
