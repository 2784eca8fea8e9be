yosys -import
package require json

set block $::env(BLOCK)
set liberty $::env(LIB_SLOW)
set out_dir $::env(UNIT_DIR)

# SAME READ AS SYNTHESIS
read_liberty -lib -ignore_miss_func $liberty
foreach macro_lib [regexp -all -inline {\S+} $::env(MACRO_LIBS)] {
    read_liberty -lib -ignore_miss_func $macro_lib
}
read_slang --top $block --keep-hierarchy {*}[regexp -all -inline {\S+} $::env(RTL)]
hierarchy -check -top $block
chformal -remove
delete {t:$print}

# SAME MAPPING, HIERARCHY KEPT
# Only -flatten is left out of flow/synth.tcl, so each module is counted as it stands and nothing is optimized across
# its ports.
synth -top $block -noabc
opt_clean -purge
dfflibmap -liberty $liberty \
    -dont_use sg13g2_dfrbp_* -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf* \
    -dont_use sg13g2_dl*
opt_clean

set dont_use {}
foreach cell [regexp -all -inline {\S+} $::env(DONT_USE)] {
    lappend dont_use -dont_use $cell
}
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD)"
close $file
abc -liberty $liberty {*}$dont_use -constr $constraints -D $::env(PERIOD_PS) \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
opt_clean -purge

setundef -zero
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

tee -q -o $out_dir/unit_stat.json stat -json -liberty $liberty

# CELL AREAS
set areas [dict create]
set file [open $liberty]
set cell ""
while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        set cell $name
    } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> area]} {
        dict set areas $cell $area
        set cell ""
    }
}
close $file

# CLASSES
proc cell_class {type} {
    switch -glob -- $type {
        sg13g2_dfrbp* { return flops }
        sg13g2_slgcp* { return gates }
        sg13g2_tie* { return ties }
        sg13g2_buf_* { return buffers }
        sg13g2_* { return logic }
        RM_IHPSG13_* { return macros }
        default { return "" }
    }
}

# LOCAL COUNTS
set stat [json::json2dict [read [set file [open $out_dir/unit_stat.json]]]]
close $file
set modules [dict get $stat modules]
set local [dict create]
set children [dict create]
dict for {module record} $modules {
    set name [string trimleft $module \\]
    foreach class {flops gates logic ties buffers macros area} {
        dict set local $name $class 0
    }
    dict set children $name {}
    dict for {type count} [dict get $record num_cells_by_type] {
        set type [string trimleft $type \\]
        set class [cell_class $type]
        if {$class eq ""} {
            dict lappend children $name $type $count
            continue
        }
        dict set local $name $class [expr {[dict get $local $name $class] + $count}]
        if {[dict exists $areas $type]} {
            dict set local $name area [expr {[dict get $local $name area] + $count * [dict get $areas $type]}]
        }
    }
}

# INSTANCE COUNTS
# A module's instances are the sum over its parents of the parent's instances times its count there.
set instances [dict create $block 1]
set order [list $block]
for {set index 0} {$index < [llength $order]} {incr index} {
    set parent [lindex $order $index]
    foreach {child count} [dict get $children $parent] {
        if {![dict exists $local $child]} {
            continue
        }
        if {![dict exists $instances $child]} {
            dict set instances $child 0
            lappend order $child
        }
        dict set instances $child [expr {[dict get $instances $child] + $count * [dict get $instances $parent]}]
    }
}

# TABLE
# Uniquified modules are summed under their source module, whose name comes before the "$".
set units [dict create]
foreach module $order {
    set unit [lindex [split $module \$] 0]
    set count [dict get $instances $module]
    if {![dict exists $units $unit]} {
        dict set units $unit [dict create instances 0 flops 0 gates 0 logic 0 ties 0 buffers 0 macros 0 area 0]
    }
    dict set units $unit instances [expr {[dict get $units $unit instances] + $count}]
    foreach class {flops gates logic ties buffers macros area} {
        dict set units $unit $class [expr {[dict get $units $unit $class] + $count * [dict get $local $module $class]}]
    }
}

set columns {instances flops gates logic ties buffers macros area}
set file [open $out_dir/unit_cells.txt w]
set format "%-22s %9s %7s %7s %7s %7s %7s %7s %11s"
puts $file [format $format module {*}[lreplace $columns end end "area um2"]]
foreach column $columns {
    set total($column) 0
}
foreach unit [lsort [dict keys $units]] {
    set row [list $unit]
    foreach column $columns {
        set value [dict get $units $unit $column]
        set total($column) [expr {$total($column) + $value}]
        lappend row [expr {$column eq "area" ? [format %.0f $value] : $value}]
    }
    puts $file [format $format {*}$row]
}
set row [list total]
foreach column $columns {
    lappend row [expr {$column eq "area" ? [format %.0f $total(area)] : $total($column)}]
}
puts $file [format $format {*}$row]
close $file
