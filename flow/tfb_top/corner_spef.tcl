# PARASITICS AT SIGN-OFF'S RC CORNERS
# Sign-off times the slow corner with the extracted capacitance scaled by 1.12 (maximum RC) and the fast corner with
# 0.88 (minimum RC): its SPEFs differ from this flow's only in their *C_UNIT line (run top_signoff_4). One path read
# -0.425 ns on the nominal SPEF and -1.080 ns on sign-off's, with the same database, libraries and SDC (run
# top_rc_1), so the ECO's sessions read each corner's SPEF with sign-off's unit. The copies take the name of the ECO
# round (ECO_NAME: 5_2_eco, then 5_4_eco).
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "5_2_eco"}]
proc corner_spef {spef corner scale} {
    set path $::build_dir/${::eco_name}_$corner.spef
    set in [open $spef r]
    set out [open $path w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            if {$line ne "*C_UNIT 1 PF"} {
                error "eco: unexpected capacitance unit in $spef: $line"
            }
            puts $out "*C_UNIT $scale PF"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        error "eco: no *C_UNIT line in $spef"
    }
    fcopy $in $out
    close $in
    close $out
    return $path
}

proc read_corner_spefs {spef} {
    foreach {corner scale} {slow 1.12 fast 0.88} {
        read_spef -corner $corner [corner_spef $spef $corner $scale]
    }
}
