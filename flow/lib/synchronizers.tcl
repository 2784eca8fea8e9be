# SYNCHRONIZER STAGES
# A synchronizer's first stage has stage1 in its name. Its second stage keeps stage2 in its name unless synthesis
# names it after the port it drives, so a flop also counts as a second stage when a first stage reaches its data
# input through at most three gates (the synchronous reset logic).
proc sync_driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

proc sync_is_flop {inst} {
    return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc synchronizer_stage {flop} {
    if {[string match *stage* [$flop getName]]} {
        return 1
    }
    set data [$flop findITerm D]
    if {$data eq "NULL"} {
        return 0
    }
    set front [list [sync_driver [$data getNet]]]
    for {set level 0} {$level <= 3} {incr level} {
        set next {}
        foreach inst $front {
            if {$inst eq ""} {
                continue
            }
            if {[sync_is_flop $inst]} {
                if {[string match *stage1* [$inst getName]]} {
                    return 1
                }
                continue
            }
            foreach term [$inst getITerms] {
                if {[$term isInputSignal]} {
                    lappend next [sync_driver [$term getNet]]
                }
            }
        }
        set front $next
    }
    return 0
}
