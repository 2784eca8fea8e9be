# Every flop becomes its scan twin with the same name, nets and reset tie. The scan enable is connected here, and
# the scan data inputs are stitched after global placement.
set chip_block [ord::get_db_block]
set twin [[ord::get_db] findMaster $scan_twin]
set enable_net [[$chip_block findBTerm $scan_enable] getNet]

set swapped 0
foreach inst [$chip_block getInsts] {
    if {[[$inst getMaster] getName] ne $scan_flop} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D Q CLK RESET_B} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $chip_block $twin $name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $enable_net
    incr swapped
}

set remaining [llength [lsearch -all [lmap inst [$chip_block getInsts] {[$inst getMaster] getName}] $scan_flop]]
if {$remaining} {
    error "scan: $remaining flops of $scan_flop left unswapped"
}
puts "scan: $swapped flops swapped for $scan_twin"
