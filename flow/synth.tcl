# Synthesis of one level
yosys -import

source flow/lib/kit.tcl
set level $::env(FLOW_LEVEL)
source flow/$level/setup.tcl
set out $::env(FLOW_BUILD)/$level

# Read the cells and SRAMs as black boxes
set cell_libs [kit_cell_libs SS L]
foreach lib [concat $cell_libs [kit_sram_libs]] {
    read_liberty -lib -overwrite $lib
}

# Read the RTL
set slang_args [list --top $design --keep-hierarchy --ignore-assertions -D SYNTHESIS]
foreach module $synth_blackboxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL)
hierarchy -check -top $design

# Elaborate and optimize with the hierarchy kept. Carry chains become
# Kogge-Stone trees, and no adder map turns them into full-adder cells.
synth -top $design -run :fine {*}$synth_args
synth -top $design -run fine: {*}$synth_args -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove

# Keep register names for the equivalence proof
splitnets
yosys rename -wire t:*DFF*

# Gate wide enables
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $synth_clock_gate_min

# Map registers
set dont_use_args {}
foreach pattern $kit_dont_use {
    lappend dont_use_args -dont_use $pattern
}
set seq_args {}
foreach lib [lsearch -all -inline $cell_libs *_SEQ_*] {
    lappend seq_args -liberty $lib
}
dfflibmap {*}$seq_args {*}$dont_use_args
opt

# Map logic, each output loaded as four buffer inputs
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $kit_port_driver"
puts $channel "set_load 3.9"
close $channel
set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_$synth_abc_script.script {*}$lib_args {*}$dont_use_args \
    -constr $constraints -D $synth_period
splitnets
opt_clean -purge

# Drop the parameters that the RTL reader attaches to black-box instances,
# which the timing tools cannot read on a cell
foreach module $synth_blackboxes {
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [tee -q -s result.string dump t:$module]] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name t:$module
    }
}

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$kit_tie_high -locell {*}$kit_tie_low
insbuf -buf $kit_buffer A Y

# Report and write
tee -o $out/1_synth.check.txt check -assert -mapped
foreach lib [kit_sram_libs] {
    lappend lib_args -liberty $lib
}
tee -o $out/1_synth.stat.txt stat -top $design {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
