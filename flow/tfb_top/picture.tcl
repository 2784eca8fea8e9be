read_db $::env(PICTURE_ODB)
set chip [ord::get_db_block]
set output [open $::env(PICTURE_BOXES) w]

proc put_box {output kind box} {
    puts $output "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

put_box $output die [$chip getDieArea]
foreach blockage [$chip getBlockages] {
    put_box $output [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
}
foreach inst [$chip getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        put_box $output [expr {[$master getName] eq "tfb_link" ? "partition" : "macro"}] [$inst getBBox]
    } elseif {[$master isCore]} {
        put_box $output cell [$inst getBBox]
    }
}
foreach bterm [$chip getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        put_box $output pin [$bpin getBBox]
    }
}
close $output
