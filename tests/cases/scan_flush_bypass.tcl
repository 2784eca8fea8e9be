# Chain 5 of the partition loses one flop: the scan input of its last flop is moved from the flop before it to that
# flop's own scan input, so the chain is one shift short.
proc driving_flop {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set last [driving_flop [[$chip findBTerm "scan_out\[5\]"] getNet]]
set previous [driving_flop [[$last findITerm SCD] getNet]]
set bypass [[$previous findITerm SCD] getNet]

set data_term [$last findITerm SCD]
$data_term disconnect
$data_term connect $bypass
puts "scan flush: [$last getName] now shifts from [$bypass getName], past [$previous getName]"
