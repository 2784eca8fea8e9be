read_db $::env(EM_ODB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set output [open $::env(EM_SHAPES).tmp w]

proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.4f [expr {$value / $::units}]}]
}

# SUPPLY WIRES AND VIAS
# A via is written with the number of its cuts, because the kit's cut limits are per cut.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                puts $output [join [list wire $name [[$box getTechLayer] getName] {*}[microns $box]] \t]
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            lassign [$box getViaXY] x y
            set cuts {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
                    dict lappend cuts [$layer getName] [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                } elseif {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                    # The via's metal on each routing layer is a wire too: in a stack of vias the solver runs
                    # resistors along it, such as on Metal2 between the Via1 and Via2 arrays at the die's edge.
                    set bounds [lmap value [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]] {format %.4f [expr {$value / $units}]}]
                    puts $output [join [list wire $name [$layer getName] {*}$bounds] \t]
                }
            }
            dict for {layer shapes} $cuts {
                set x0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 0}]]
                set y0 [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
                set x1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 2}]]
                set y1 [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
                set bounds [lmap value [list $x0 $y0 $x1 $y1] {format %.4f [expr {$value / $units}]}]
                puts $output [join [list via $name $layer [llength $shapes] {*}$bounds] \t]
            }
        }
    }
}

# BLOCK PINS
# Supply pins are wires that the solver feeds from.
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $output [join [list wire [$net getName] [[$box getTechLayer] getName] {*}[microns $box]] \t]
            }
        }
    }
}

# CELL AND MACRO SUPPLY PINS
# The solver adds nodes of its own inside these pins.
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach shape [$term getGeometries] {
            lassign $shape layer rect
            puts $output [join [list pin [$net getName] [$layer getName] {*}[microns $rect]] \t]
        }
    }
}
close $output
file rename -force $::env(EM_SHAPES).tmp $::env(EM_SHAPES)
