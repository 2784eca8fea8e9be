# Prints the [power] sources of signoff/tfb_top.toml from a database of the top: one point at each end of every
# TopMetal2 strap of VDD and VSS, where the chip's supply meets the block at its west and east edges.
#   POWER_ODB=build/tfb_top/2_floorplan.odb openroad -exit -no_init scripts/power_sources.tcl
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "power_sources: no net $name"
    }
    set points {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set width [expr {[$wire getDX] / double($micron)}]
            set height [expr {[$wire getDY] / double($micron)}]
            if {$width < 10 * $height} {
                continue
            }
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $micron}]
            set west [expr {[$wire xMin] / double($micron) + 5.0}]
            set east [expr {[$wire xMax] / double($micron) - 5.0}]
            lappend points [list $west $y] [list $east $y]
        }
    }
    if {![llength $points]} {
        error "power_sources: $name has no horizontal TopMetal2 wire"
    }
    set unique {}
    foreach point $points {
        dict set unique [format {%.1f %.1f} {*}$point] 1
    }
    set points [lsort -real -index 0 [lsort -real -index 1 [dict keys $unique]]]
    set items [lmap point $points {format {["TopMetal2", %.1f, %.1f]} {*}$point}]
    puts "sources.$name = \[[join $items {, }]\]"
}
