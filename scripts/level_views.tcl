set view_dir $::env(VIEW_DIR)
set name $::env(LEVEL)

read_db $::env(LEVEL_ODB)

# Fill and decap cells have no timing view, so they stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

file mkdir $view_dir
write_verilog -remove_cells $physical $view_dir/$name.v.tmp
file rename -force $view_dir/$name.v.tmp $view_dir/$name.v
