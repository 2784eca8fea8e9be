# Chains are stitched by location inside each clock domain. A domain's flops are cut into vertical strips, one a
# chain, and each chain runs down the west half of its strip and back up the east half, so that it starts and ends
# near the north edge where the scan ports are.
set chip_block [ord::get_db_block]

# Clock source of a pin: back through clock gates, buffers and the functional input of each clock mux.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set net ""
        foreach input {A0 CLK A} {
            set term [$inst findITerm $input]
            if {$term ne "NULL"} {
                set net [$term getNet]
                break
            }
        }
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

# DOMAINS
set domain_flops {}
set twin_family [regsub {_[0-9]+$} $scan_twin {_*}]
foreach inst [$chip_block getInsts] {
    if {![string match $twin_family [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $scan_chains $source]} {
        error "scan: [$inst getName] is clocked from '$source', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domain_flops $source [list $x $y $inst]
}

# ORDER
proc chain_order {flops} {
    set flops [lsort -integer -index 0 $flops]
    set half [expr {[llength $flops] / 2}]
    set west [lsort -integer -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
    set east [lsort -integer -index 1 [lrange $flops $half end]]
    set order [lmap flop [concat $west $east] {lindex $flop 2}]

    # A chain never ends on a synchronizer's first stage, whose output must feed only its second stage.
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match *stage1* [[lindex $order $last] getName]]} {
        incr last -1
    }
    set final [lindex $order $last]
    return [concat [lreplace $order $last $last] [list $final]]
}

# STITCH
set chain_report {}
if {![info exists scan_port_buffer]} {
    set scan_port_buffer sg13g2_buf_4
}
set port_buffer [[ord::get_db] findMaster $scan_port_buffer]
dict for {source chains} $scan_chains {
    set flops [lsort -integer -index 0 [dict get $domain_flops $source]]
    set count [llength $flops]
    set chain_count [llength $chains]
    for {set index 0} {$index < $chain_count} {incr index} {
        set first [expr {$index * $count / $chain_count}]
        set last [expr {($index + 1) * $count / $chain_count - 1}]
        set order [chain_order [lrange $flops $first $last]]
        set chain [lindex $chains $index]
        if {[llength $order] > $scan_chain_limit} {
            error "scan: chain $chain holds [llength $order] flops, more than $scan_chain_limit"
        }

        set data_net [[$chip_block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            set data_term [$inst findITerm SCD]
            $data_term disconnect
            $data_term connect $data_net
            set data_net [[$inst findITerm Q] getNet]
        }

        # The scan output was tied low in the netlist: drop the tie and drive the port from the chain's last flop,
        # through a buffer of its own so that the port is not on the flop's functional net.
        set port [$chip_block findBTerm "scan_out\[$chain\]"]
        set tie_net [$port getNet]
        if {$tie_net ne "NULL"} {
            foreach term [$tie_net getITerms] {
                odb::dbInst_destroy [$term getInst]
            }
            $port disconnect
            odb::dbNet_destroy $tie_net
        }
        set buffer [odb::dbInst_create $chip_block $port_buffer "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $data_net
        set port_net [odb::dbNet_create $chip_block "scan_out_$chain"]
        [$buffer findITerm X] connect $port_net
        $port connect $port_net
        $buffer setLocation {*}[[lindex $order end] getLocation]
        $buffer setPlacementStatus PLACED
        lappend chain_report [list $chain $source [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}

set file [open $build_dir/scan_chains.txt w]
foreach line $chain_report {
    puts $file [join $line "\t"]
}
close $file
puts "scan: [llength $chain_report] chains stitched"
