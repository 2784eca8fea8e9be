read_db $::env(SCAN_LAYOUT)
set chip [ord::get_db_block]

# BAD INPUT
if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
    source $::env(SCAN_EDIT)
}

# FLOPS ON CHAINS
# Every flop of this level must be a scan flop, and the chain list must hold them all. Flops inside a hardened
# partition are counted by the partition's own run.
set scan_flops 0
set plain_flops {}
foreach inst [$chip getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain_flops [$inst getName]
    }
}

set chained 0
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 2]]} {
        close $file
        error "scan flush: unreadable line in $::env(SCAN_CHAINS): $line"
    }
    incr chained [lindex $line 2]
}
close $file

if {[llength $plain_flops]} {
    error "scan flush: [llength $plain_flops] flops without scan, first [lindex $plain_flops 0]"
}
if {$chained != $scan_flops} {
    error "scan flush: the chain list holds $chained flops, the database $scan_flops scan flops"
}
puts "scan flush: $scan_flops scan flops, all on the listed chains"

# NETLIST
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
    $::env(SCAN_NETLIST)
