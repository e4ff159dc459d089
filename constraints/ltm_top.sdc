# Top level constraints (ps, fF)

# mode
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "ltm_top.sdc: unknown mode $mode"
}

# core_clk
set core_period [dict get {func 1000 shift 10000} $mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# aux_clk
create_clock -name aux_clk -period 10000 [get_ports aux_clk]

# axi_clk, divided from core_clk in functional mode
# Walk back from the forwarded clock port to the divider flop. The cell on the
# way that also takes core_clk alone is the scan clock mux, and the clock is
# defined on the cell just ahead of it, the divider's output buffer.
set registers [lmap cell [all_registers -cells] { get_full_name $cell }]
set clock_pin [get_pins -of_objects [get_nets axi_clk_out] -filter "direction == output"]
set clock_path {}
set mux_pin ""
set divider ""
while {$divider eq ""} {
    lappend clock_path $clock_pin
    set toward_divider ""
    set core_only 0
    foreach input [get_pins -of_objects [get_cells -of_objects $clock_pin] -filter "direction == input"] {
        set from_core 0
        set from_divider 0
        foreach start [get_fanin -to $input -flat -startpoints_only] {
            if {[get_full_name $start] eq "core_clk"} {
                set from_core 1
            }
        }
        foreach cell [get_fanin -to $input -flat -only_cells] {
            if {[get_full_name $cell] in $registers} {
                set from_divider 1
                set toward_divider $input
            }
        }
        if {$from_core && !$from_divider} {
            set core_only 1
        }
    }
    if {$toward_divider eq ""} {
        error "ltm_top.sdc: no divider flop behind axi_clk_out"
    }
    if {$core_only && $mux_pin eq ""} {
        set mux_pin $clock_pin
    }
    set clock_pin [get_pins -of_objects [get_nets -of_objects $toward_divider] -filter "direction == output"]
    if {[get_full_name [get_cells -of_objects $clock_pin]] in $registers} {
        set divider [get_cells -of_objects $clock_pin]
    }
}
if {$mux_pin eq ""} {
    error "ltm_top.sdc: no clock mux behind axi_clk_out"
}
set divided_pin [lindex $clock_path [expr {[lsearch -exact $clock_path $mux_pin] + 1}]]
if {$divided_pin eq "" || [get_full_name [get_cells -of_objects $divided_pin]] in $registers} {
    error "ltm_top.sdc: no buffer between the divider and the clock mux"
}
if {$mode eq "func"} {
    create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 $divided_pin
}

# AXI registers' clock behind the scan clock mux
# A combinational clock on the mux output is the registers' master. Without it
# the timer traces core_clk on through the divider into the registers and
# finds two clocks on each of them.
if {$mode eq "func"} {
    create_generated_clock -name axi_clk_mux -combinational -source $divided_pin -master_clock axi_clk $mux_pin
}

# forwarded AXI clock
set forwarded_master [dict get {func axi_clk_mux shift core_clk} $mode]
set forwarded_source [dict get [list func $mux_pin shift [get_ports core_clk]] $mode]
create_generated_clock -name axi_clk_out -source $forwarded_source -master_clock $forwarded_master \
    -divide_by 1 [get_ports axi_clk_out]

# uncertainty, 3% of each period for setup
set periods [dict create core_clk $core_period aux_clk 10000 axi_clk 2000 axi_clk_mux 2000 \
    axi_clk_out [dict get {func 2000 shift 10000} $mode]]
foreach clock [all_clocks] {
    set_clock_uncertainty -setup [expr {0.03 * [dict get $periods [get_full_name $clock]]}] $clock
    set_clock_uncertainty -hold 8 $clock
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The trigger queue's SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# test mode
# scan_mode selects core_clk for the AXI flops and scan_en shifts every chain.
# Both are held low in functional operation and high for the whole shift mode.
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_mode]
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk_out]
set aux_outside [at_mean_arrival aux_clk]

if {$mode eq "func"} {
    # PHY words and slip requests
    # The PHY is clocked in phase with the core_clk pin, so these count from
    # the pin's edge and not from the registers' mean arrival.
    set phy_in [get_ports {phy_*_data[*] phy_*_valid}]
    set_input_delay -clock core_clk -max 650 $phy_in
    set_input_delay -clock core_clk -min 0 $phy_in
    set_output_delay -clock core_clk -max 650 [get_ports phy_*_slip]
    set_output_delay -clock core_clk -min 0 [get_ports phy_*_slip]

    # merged record stream and triggers
    set_input_delay {*}$core_outside -max 400 [get_ports rec_ready]
    set_input_delay {*}$core_outside -min 0 [get_ports rec_ready]
    set stream_out [get_ports {rec_data[*] rec_valid trig_out[*]}]
    set_output_delay {*}$core_outside -max 400 $stream_out
    set_output_delay {*}$core_outside -min 0 $stream_out

    # AXI4-Lite against the forwarded clock
    set axi_in [get_ports -filter "direction == input" s_axi_*]
    set axi_out [get_ports -filter "direction == output" s_axi_*]
    set_input_delay {*}$axi_outside -max 1000 $axi_in
    set_input_delay {*}$axi_outside -min 0 $axi_in
    set_output_delay {*}$axi_outside -max 1000 $axi_out
    set_output_delay {*}$axi_outside -min 0 $axi_out

    # AXI handshake outputs, forced low by the output enable in the clock block
    set axi_handshake [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid}]
    set axi_registers [lmap cell [all_registers -clock axi_clk_mux -cells] { get_full_name $cell }]
    set output_enable {}
    foreach cell [get_fanin -to $axi_handshake -flat -only_cells] {
        if {[get_full_name $cell] in $registers && [get_full_name $cell] ni $axi_registers} {
            lappend output_enable $cell
        }
    }
    if {[llength $output_enable] != 1} {
        error "ltm_top.sdc: [llength $output_enable] core_clk registers behind the AXI handshake outputs, expected one"
    }
    # The enable changes only on a core_clk edge at which axi_clk rises or at
    # which a joint reset stops it for two cycles or more, which the RTL
    # asserts, so the path has two core_clk cycles. -start counts them in the
    # launching clock's periods.
    set_multicycle_path -setup -start 2 -from $output_enable -to $axi_handshake
    set_multicycle_path -hold -start 1 -from $output_enable -to $axi_handshake

    # register hub, from an access's sampled fields to what the access loads
    # The hub samples the address, write flag and data of an access only in
    # IDLE, and loads its answer, the top registers and the partition
    # broadcast only in LANE_ISSUE, LANE_WAIT or TOP_ACCESS, which come at
    # least two states later, so these paths have two core_clk cycles. The
    # proof is formal/reg_hub_access.sby.
    set hub_access {}
    set hub_loads {}
    foreach cell [get_cells {u_hub/address_seen* u_hub/write_seen* u_hub/wdata_seen*}] {
        if {[get_full_name $cell] in $registers} {
            lappend hub_access $cell
        }
    }
    foreach cell [get_cells {u_hub/rdata* u_hub/ts_high* u_hub/trig_enable* u_hub/trig_freeze* u_hub/trig_mask*
            u_hub/aux_invert* u_hub/aux_timeout* u_hub/corr_write_cmd* u_hub/corr_read_cmd* u_hub/corr_lock_bit*
            u_hub/corr_tps_addr* u_hub/corr_status_addr* u_hub/corr_class_map* u_hub/corr_window*
            u_hub/reg_we* u_hub/reg_addr* u_hub/reg_wdata*}] {
        if {[get_full_name $cell] in $registers} {
            lappend hub_loads $cell
        }
    }
    if {[llength $hub_access] != 51 || [llength $hub_loads] != 389} {
        error "ltm_top.sdc: [llength $hub_access] hub access registers and [llength $hub_loads] loads"
    }
    set_multicycle_path -setup 2 -from $hub_access -to $hub_loads
    set_multicycle_path -hold 1 -from $hub_access -to $hub_loads

    # scan ports, which carry no functional data
    # A scan input is read only while scan_en is high, which never happens in
    # functional operation: the testbench asserts scan_en low in every
    # functional run, outside the one test-mode window at the end of the
    # lock run, where it checks that the slips stay low. The inputs keep a
    # budget so that their flops are constrained, and their paths are false
    # here once the flow has made the scan flops. Chain 9 runs on aux_clk, so
    # its ports count from aux_clk as in shift mode; on core_clk, the false
    # path left its crossing into the AUX synchronizer without a bound
    # (top-route-4).
    set core_scan_in {}
    foreach port [get_ports {scan_in[*]}] {
        if {[get_full_name $port] ni {scan_in[9]}} {
            lappend core_scan_in $port
        }
    }
    set core_scan_out {}
    foreach port [get_ports {scan_out[*]}] {
        if {[get_full_name $port] ni {scan_out[9]}} {
            lappend core_scan_out $port
        }
    }
    set_input_delay {*}$core_outside -max 400 $core_scan_in
    set_input_delay {*}$core_outside -min 0 $core_scan_in
    set_input_delay {*}$aux_outside -max 400 [get_ports {scan_in[9]}]
    set_input_delay {*}$aux_outside -min 0 [get_ports {scan_in[9]}]
    if {[llength [get_cells -quiet -filter "ref_name =~ SDFH*" *]]} {
        set_false_path -from [get_ports {scan_in[*]}]
    }
    set_output_delay {*}$core_outside -max 400 $core_scan_out
    set_output_delay {*}$core_outside -min 0 $core_scan_out
    set_output_delay {*}$aux_outside -max 400 [get_ports {scan_out[9]}]
    set_output_delay {*}$aux_outside -min 0 [get_ports {scan_out[9]}]
} else {
    # every port in scan shift; chain 9 and the AUX side on aux_clk
    set aux_side [get_ports {aux_*_rx aux_rst_n scan_in[9]}]
    set core_side {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {scan_en scan_mode aux_a_rx aux_b_rx aux_rst_n scan_in[9]}} {
            lappend core_side $port
        }
    }
    set_input_delay {*}$core_outside -max 2000 $core_side
    set_input_delay {*}$core_outside -min 0 $core_side
    set_input_delay {*}$aux_outside -max 2000 $aux_side
    set_input_delay {*}$aux_outside -min 0 $aux_side
    set core_side {}
    foreach port [all_outputs] {
        if {[get_full_name $port] ni {axi_clk_out scan_out[9]}} {
            lappend core_side $port
        }
    }
    set_output_delay {*}$core_outside -max 2000 $core_side
    set_output_delay {*}$core_outside -min 0 $core_side
    set_output_delay {*}$aux_outside -max 2000 [get_ports {scan_out[9]}]
    set_output_delay {*}$aux_outside -min 0 [get_ports {scan_out[9]}]
}

# forwarded clock at its port
# Here the forwarded clock is itself the data. Its edges must leave within
# 300 ps of the AXI registers' mean clock arrival, each edge held against the
# same edge one period later for setup and against itself for hold.
set forwarded_period [get_property [get_clocks $forwarded_master] period]
set forwarded_outside [at_mean_arrival $forwarded_master]
set_output_delay {*}$forwarded_outside -rise -max [expr {$forwarded_period - 300}] [get_ports axi_clk_out]
set_output_delay {*}$forwarded_outside -rise -min 300 [get_ports axi_clk_out]
set_output_delay {*}$forwarded_outside -clock_fall -fall -max [expr {$forwarded_period - 300}] -add_delay \
    [get_ports axi_clk_out]
set_output_delay {*}$forwarded_outside -clock_fall -fall -min 300 -add_delay [get_ports axi_clk_out]

# AUX lines
if {$mode eq "func"} {
    set_input_delay {*}$aux_outside -max 4500 [get_ports aux_*_rx]
    set_input_delay {*}$aux_outside -min 0 [get_ports aux_*_rx]
}

# The AUX lines are asynchronous and enter a two-flop synchronizer. Bound the
# wire to the first flop and drop the meaningless hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports aux_*_rx]
set_false_path -hold -from [get_ports aux_*_rx]

# resets
if {$mode eq "func"} {
    set_input_delay {*}$core_outside 0 [get_ports {core_rst_n axi_rst_n}]
    set_input_delay {*}$aux_outside 0 [get_ports aux_rst_n]
}

# The reset pins are asserted asynchronously and enter a synchronizer in every
# domain that they reset. Bound the wire to each first flop and drop the hold check.
# In shift the bound is the shift period, since every input there carries the
# 2 ns port delay, which the bound counts.
set reset_bound [dict get {func 1000 shift 10000} $mode]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n aux_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n aux_rst_n}]

# clock crossings
# aux_clk is asynchronous to core_clk. Crossings pass Gray pointers and
# synchronizers, whose bits must arrive within one core_clk period of each
# other, so the delay is bounded to that period and the hold check dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks aux_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks aux_clk] -to [get_clocks core_clk]

# The same bound holds the core side's pointers and resets into aux_clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks aux_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks aux_clk]
