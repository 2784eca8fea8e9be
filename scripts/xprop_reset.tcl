yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Kit cells in the RTL (clock gates, clock muxes, SRAMs) stay black boxes here and take the kit's models in Icarus.
read_liberty -lib -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -lib -ignore_miss_func $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# READ
read_slang --top $::env(XPROP_BLOCK) {*}[regexp -all -inline {\S+} $::env(XPROP_RTL)]
hierarchy -check -top $::env(XPROP_BLOCK)
chformal -remove
delete {t:$print}

# WORD-LEVEL NETLIST
# Every if and case becomes a multiplexer, whose unknown select gives an unknown result wherever its inputs differ,
# so the simulation is neither optimistic like an if on X nor as pessimistic as mapped gates. No optimization runs.
yosys proc
flatten
pmuxtree
bwmuxmap
opt_clean
write_verilog -noattr $::env(XPROP_NETLIST)
