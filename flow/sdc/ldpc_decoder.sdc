# ldpc_decoder constraints (ps, fF)

# Mode
# Sign-off names the mode. The flow times the func clocks with scan_en free, so that shift paths get hold
# repair as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift flow}} {
    error "unknown mode $mode"
}

# Clocks
if {$mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
} else {
    set core_period 1000
    set ring_period 20000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable
# Case analysis holds scan_en at 0 in functional operation. The shift mode leaves it free and times it as an
# input (below). The flow leaves it free for hold repair, and bounds its trees at 5 ns from the
# port (below), about 1 ns inside what the shift mode allows, so that repair builds them as trees.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are typical-only, so their cells carry 10% wherever a run loads them (flat timing).
set sram_cells [get_lib_cells -quiet */fakeram7_*]
if {[llength $sram_cells] > 0} {
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late 1.10 $sram_cells
}

# Port groups
set llr_inputs [get_ports {llr0_valid llr0_first llr0_tag* llr0_data* llr1_valid llr1_first llr1_tag* llr1_data*}]
set llr_outputs [get_ports {llr0_ready llr1_ready}]
set dec_inputs [get_ports dec_ready]
set dec_outputs [get_ports {dec_valid dec_first dec_last dec_data* dec_status*}]
set ring_inputs [get_ports {ring_si ring_capture ring_shift ring_update ring_select}]
set ring_outputs [get_ports ring_so]
set scan_core_inputs [get_ports {scan_en scan_in*}]
set scan_core_outputs [get_ports scan_out*]
set scan_ring_inputs [get_ports scan_ring_in]
set scan_ring_outputs [get_ports scan_ring_out]

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

if {$mode eq "shift"} {
    # Shift mode ports
    set core_inputs [concat $llr_inputs $dec_inputs [get_ports scan_in*] [get_ports core_rst_n]]
    set core_outputs [concat $llr_outputs $dec_outputs $scan_core_outputs]
    set_input_delay {*}$core_outside -max 4000 $core_inputs
    set_input_delay {*}$core_outside -min 0 $core_inputs
    set_output_delay {*}$core_outside -max 4000 $core_outputs
    set_output_delay {*}$core_outside -min 0 $core_outputs
    set ring_shift_inputs [concat $ring_inputs $scan_ring_inputs [get_ports ring_rst_n]]
    set_input_delay {*}$ring_outside -max 4000 $ring_shift_inputs
    set_input_delay {*}$ring_outside -min 0 $ring_shift_inputs
    set_output_delay {*}$ring_outside -max 4000 [concat $ring_outputs $scan_ring_outputs]
    set_output_delay {*}$ring_outside -min 0 [concat $ring_outputs $scan_ring_outputs]

    # scan_en enables the scan flops and clock gates of both clocks, which the shift mode times together (below).
    # The tester launches it with the shift data, so it has the shift budget against core_clk, whose registers'
    # mean arrival is the later of the two, and its trees settle within the rest of the period. A second budget
    # against ring_clk would count from the ring registers' earlier mean and ask the core registers for hold
    # that the tester's edge does not need (-210 ps at SS on run t17).
    set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
} else {
    # LLR input
    set_input_delay {*}$core_outside -max 450 $llr_inputs
    set_input_delay {*}$core_outside -min 0 $llr_inputs
    set_output_delay {*}$core_outside -max 450 $llr_outputs
    set_output_delay {*}$core_outside -min 0 $llr_outputs

    # Decision output
    set_input_delay {*}$core_outside -max 550 $dec_inputs
    set_input_delay {*}$core_outside -min 0 $dec_inputs
    set_output_delay {*}$core_outside -max 550 $dec_outputs
    set_output_delay {*}$core_outside -min 0 $dec_outputs

    # Register ring
    set_input_delay {*}$ring_outside -max 8000 $ring_inputs
    set_input_delay {*}$ring_outside -min 0 $ring_inputs
    set_output_delay {*}$ring_outside -max 8000 $ring_outputs
    set_output_delay {*}$ring_outside -min 0 $ring_outputs

    # Scan ports at the functional clock
    set_input_delay {*}$core_outside -max 100 $scan_core_inputs
    set_input_delay {*}$core_outside -min 0 $scan_core_inputs
    set_output_delay {*}$core_outside -max 100 $scan_core_outputs
    set_output_delay {*}$core_outside -min 0 $scan_core_outputs
    set_input_delay {*}$ring_outside -max 100 $scan_ring_inputs
    set_input_delay {*}$ring_outside -min 0 $scan_ring_inputs
    set_output_delay {*}$ring_outside -max 100 $scan_ring_outputs
    set_output_delay {*}$ring_outside -min 0 $scan_ring_outputs

    # Partition scan inputs
    # The partition views carry the flow mode's setup and hold arcs on scan_in, but with scan_en at 0 no
    # partition flop samples SI, so the func mode drops these paths. make scan-func-proof proves it on the
    # partition's netlist and the top's database.
    if {$mode eq "func"} {
        set_false_path -through [get_pins u_partition_*/scan_in*]
    }

    # Resets
    # core_rst_n and ring_rst_n are asynchronous and each enters a two-flop synchronizer, so each path is bounded
    # by one core period without clock latency and has no hold check.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
    set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

    # The flow's check_setup takes an endpoint as constrained only if a clocked path arrives there, and a
    # set_max_delay from a port without an input delay is no such path. The flow mode therefore gives each reset
    # a zero input delay on its own clock, and the set_max_delay above still sets its bound. The delay counts from
    # the clock edge, not from the registers' mean arrival, because -ignore_clock_latency does not take out a
    # reference pin's latency, and the reset would otherwise start at the registers' mean latency.
    if {$mode eq "flow"} {
        set_input_delay -clock core_clk 0 [get_ports core_rst_n]
        set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
    }

    # The flow's bound on the scan_en trees
    # The shift mode allows them 10 ns less its 4 ns input budget and the uncertainty. The flow times them at the
    # func clocks, so one bound from the port, 1 ns tighter than that, holds their setup to either clock.
    if {$mode eq "flow"} {
        set_max_delay 5000 -from [get_ports scan_en]
    }
}

# Ring and core crossings
# In functional operation the clocks have no phase relation. Each crossing is a synchronizer or a held word
# qualified by one, so it is bounded by one core period from launch to capture, without clock latency, and
# has no hold check. In the shift mode the tester drives both clocks from one edge (integration guide), so
# the crossings are timed as ordinary paths of the 10 ns period, hold included, and the flow repairs their
# hold at that common edge.
if {$mode ne "shift"} {
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
if {$mode eq "func"} {
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
}
