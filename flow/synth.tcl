yosys -import

set block $::env(BLOCK)
set liberty $::env(LIB_SLOW)
set out_dir [file dirname $::env(SYNTH_OUT)]

# Kit cells instantiated in RTL (clock gates, clock muxes, SRAMs) stay black boxes.
read_liberty -lib -ignore_miss_func $liberty
foreach macro_lib [regexp -all -inline {\S+} $::env(MACRO_LIBS)] {
    read_liberty -lib -ignore_miss_func $macro_lib
}

# READ
set parameters {}
foreach assignment [regexp -all -inline {\S+} $::env(RTL_PARAMS)] {
    lappend parameters -G $assignment
}
read_slang --top $block {*}$parameters {*}[regexp -all -inline {\S+} $::env(RTL)]
hierarchy -check -top $block

# Assertions and prints are for simulation only.
chformal -remove
delete {t:$print}

# GENERIC SYNTHESIS
synth -flatten -top $block -noabc
opt_clean -purge

# Flops keep the names of the registers they hold, which the SDC and the equivalence check rely on.
splitnets
yosys rename -wire t:*DFF*

# Every flop is the kit's sg13g2_dfrbpq_1 with its reset pin tied high, because all resets are synchronous.
dfflibmap -liberty $liberty \
    -dont_use sg13g2_dfrbp_* -dont_use sg13g2_dfrbpq_2 -dont_use sg13g2_sdf* \
    -dont_use sg13g2_dl*
opt_clean

# LOGIC MAPPING
set dont_use {}
foreach cell [regexp -all -inline {\S+} $::env(DONT_USE)] {
    lappend dont_use -dont_use $cell
}
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER)"
puts $file "set_load $::env(ABC_LOAD)"
close $file

# ABC's area script with a delay target gave faster logic on this kit than its default one.
abc -liberty $liberty {*}$dont_use -constr $constraints -D $::env(PERIOD_PS) \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
opt_clean -purge

# TIES AND CLEAN-UP
# One tie cell for every constant pin, so each flop has its own reset tie.
setundef -zero
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

tee -o $out_dir/1_synth_cells.txt stat -liberty $liberty
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_OUT).tmp
file rename -force $::env(SYNTH_OUT).tmp $::env(SYNTH_OUT)
