set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set tree $::env(FLAT_TREE)
set links {0 1 2 3}

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc require_file {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
}

# LIBRARIES
set liberty [dict get {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C}
} $corner]
require_file $kit/sg13g2_stdcell/lib/[lindex $liberty 0].lib
require_file $kit/sg13g2_sram/lib/[lindex $liberty 1].lib
read_liberty $kit/sg13g2_stdcell/lib/[lindex $liberty 0].lib
read_liberty $kit/sg13g2_sram/lib/[lindex $liberty 1].lib

# NETLISTS
# The partition netlist defines tfb_link, which the top netlist instantiates as u_link0 to u_link3.
require_file $::env(LINK_NETLIST)
require_file $::env(TOP_NETLIST)
read_verilog $::env(LINK_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes tfb_top]} {
    fail "tfb_top does not link with the partition netlist"
}
foreach link $links {
    set inst [get_cells -quiet u_link$link]
    if {![llength $inst] || [get_property $inst ref_name] ne "tfb_link"} {
        fail "u_link$link is not an instance of tfb_link"
    }
}

# PARASITICS
# Each level has its own file, and either may still be missing. The partition's is read once for each copy, below
# its instance.
set parasitics {}
if {$::env(TOP_SPEF) ne ""} {
    require_file $::env(TOP_SPEF)
    read_spef $::env(TOP_SPEF)
    lappend parasitics "top $::env(TOP_SPEF)"
} else {
    lappend parasitics "top none"
}
if {$::env(LINK_SPEF) ne ""} {
    require_file $::env(LINK_SPEF)
    foreach link $links {
        read_spef -path u_link$link $::env(LINK_SPEF)
    }
    lappend parasitics "partitions $::env(LINK_SPEF)"
} else {
    lappend parasitics "partitions none"
}
set parasitics [join $parasitics ", "]

# CONSTRAINTS
# The top's SDC propagates every clock once both levels have a tree. With a tree in the partition alone, only the rx
# clocks are propagated, because their trees lie wholly inside it. That is done before the mode's file is read, so
# that port delays on rx clocks count from their mean arrival as they will with both trees.
set ::clock_tree_built [expr {$tree eq "both"}]
set ::env(SIGNOFF_MODE) $mode

# The top's bounds on u_link<i>/rx_rst_n name the block's pin, which is no endpoint once the partition is read, so
# those warnings are expected. The partition's own bound from the port is added below. Each mode's SDC also stops
# the other mode's clocks at the partitions' clock pins, for the timing views, which carry arcs for both modes. Read
# flat, those pins are hierarchical and set_sense leaves them out (warning 418); the partitions' clock muxes are
# then read with the netlist, and the mode's case analysis on scan_mode selects their clock. Any other warning
# fails.
sta::redirect_string_begin
read_sdc sdc/tfb_top_clocks.sdc
if {$tree eq "link"} {
    set_propagated_clock [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
}
read_sdc sdc/tfb_top_$mode.sdc
set messages [sta::redirect_string_end]
set expected {^Warning (1551: sdc/tfb_top_\w+\.sdc line \d+, 'u_link\d/rx_rst_n' is not a valid endpoint|418: (sdc/)?tfb_top_\w+\.sdc line \d+, hierarchical pin 'u_link\d/(scan_clk|core_clk|rx_clk)' not supported)\.$}
foreach line [split $messages \n] {
    if {[regexp -nocase {warning|error} $line] && ![regexp $expected $line]} {
        fail "reading the top's SDC: $line"
    }
}

# PARTITION CROSSINGS
# The top's SDC times a partition by its Liberty, so the bounds inside each copy are added here. They are found by
# the same query as in the partition's own SDC: first stages are the stage1 flops of the synchronizers, indexed for a
# bus, and the FIFO reads are the other core_clk inputs that rx_clk flops reach.
proc names_of {objects} {
    set names {}
    foreach object $objects {
        dict set names [get_full_name $object] 1
    }
    return $names
}

proc keep_named {objects names} {
    return [lmap object $objects {expr {[dict exists $names [get_full_name $object]] ? $object : [continue]}}]
}

proc drop_named {objects names} {
    return [lmap object $objects {expr {[dict exists $names [get_full_name $object]] ? [continue] : $object}}]
}

proc stage_inputs {stages registers kind} {
    set names [names_of $registers]
    set found {}
    foreach cell $stages {
        set indexed [string match {*stage1\[*} [get_full_name $cell]]
        if {[dict exists $names [get_full_name $cell]] && $indexed == ($kind eq "pointer")} {
            lappend found $cell
        }
    }
    return [get_pins -of_objects $found -filter "lib_pin_name == D"]
}

proc launching {pins registers} {
    return [keep_named [get_fanin -to $pins -startpoints_only -only_cells -flat] [names_of $registers]]
}

set crossings {}
if {$mode eq "func"} {
    set all_core [all_registers -clock core_clk]
    foreach link $links {
        set inst u_link$link
        set rx_registers [all_registers -clock rx_clk$link]
        set core_registers [lmap cell $all_core {expr {[string match $inst/* [get_full_name $cell]] ? $cell : [continue]}}]
        set stages [get_cells $inst/*stage1*]
        set rx_pointer_inputs [stage_inputs $stages $rx_registers pointer]
        set rx_status_inputs [stage_inputs $stages $rx_registers status]
        set core_pointer_inputs [stage_inputs $stages $core_registers pointer]
        set core_status_inputs [stage_inputs $stages $core_registers status]
        if {![llength $rx_pointer_inputs] || ![llength $core_pointer_inputs] || ![llength $rx_status_inputs]} {
            fail "$inst: no synchronizer first stages found"
        }

        # Reset inputs reach the rx reset synchronizer within one core_clk period.
        set_max_delay 8.68 -ignore_clock_latency -from [get_ports rx_rst_n$link] -to $rx_status_inputs
        set_false_path -hold -from [get_ports rx_rst_n$link] -to $rx_status_inputs

        # Gray pointers and the reset handshake bits, 4.0 ns to the first stage.
        set core_from [launching $core_pointer_inputs $rx_registers]
        set rx_from [launching $rx_pointer_inputs $core_registers]
        set_max_delay 4.0 -ignore_clock_latency -from $core_from -to $core_pointer_inputs
        set_false_path -hold -from $core_from -to $core_pointer_inputs
        set_max_delay 4.0 -ignore_clock_latency -from $rx_from -to $rx_pointer_inputs
        set_false_path -hold -from $rx_from -to $rx_pointer_inputs

        # Lock status holds for several cycles of core_clk.
        if {[llength $core_status_inputs]} {
            set lock_from [launching $core_status_inputs $rx_registers]
            set_max_delay 8.68 -ignore_clock_latency -from $lock_from -to $core_status_inputs
            set_false_path -hold -from $lock_from -to $core_status_inputs
        }

        # FIFO entries are read a core_clk period after the synchronized write pointer shows them written.
        set core_inputs [get_pins -of_objects [drop_named $core_registers [names_of $stages]] -filter "direction == input"]
        set rx_outputs [get_pins -of_objects $rx_registers -filter "direction == output"]
        set fifo_reads [keep_named [get_fanout -from $rx_outputs -endpoints_only -flat] [names_of $core_inputs]]
        set fifo_entries [launching $fifo_reads $rx_registers]
        set_max_delay 8.68 -ignore_clock_latency -from $fifo_entries -to $fifo_reads
        set_false_path -hold -from $fifo_entries -to $fifo_reads

        # Kept for the Gray-bus report
        dict set crossings $inst [dict create rx_registers $rx_registers core_registers $core_registers \
            stages $stages fifo_reads $fifo_reads fifo_entries $fifo_entries]
    }
}

puts "flat: tfb_top with u_link0 to u_link3, mode $mode, corner $corner, clock trees $tree, parasitics $parasitics"
