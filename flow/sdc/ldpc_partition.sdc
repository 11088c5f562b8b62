# ldpc_partition constraints (ps, fF)

# Mode
# Sign-off names the mode. The flow times the func period with scan_en free,
# so that shift paths get hold repair as well.
set sdc_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
}

# core_clk
set clock_period [expr {$sdc_mode eq "shift" ? 10000 : 1000}]
create_clock -name core_clk -period $clock_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable
# Hold scan_en at 0 for functional capture. The shift mode leaves it free, so
# that its tree to every scan and clock-gate test enable is timed from its
# port budget at the shift period, with the data and scan paths both live.
# The flow leaves it free too, for hold repair, but does not repair its setup
# at the func period, since it is constant in functional operation.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode ne "shift"} {
  set_false_path -setup -from [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so their arcs carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Port electrical
# The spine drives every input, the clock too, through a repeater and puts
# one near every output pin, so 5 fF is that repeater's input and a short stub.
# The hand-off views are written without the driver, because a timing model
# would count its delay into every arc and the top adds its own.
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Port budgets
# Inputs are launched by spine registers and outputs are captured there, at
# most about 250 um away. Clock to output (about 60 ps) and 250 um of wire
# with one repeater (about 150 ps at the slow corner) take 210 ps of each
# 350 ps budget, and the rest covers detours and the spine's repeater
# placement. The partition registers every port at its edge, so it keeps
# 620 ps for a pin-to-register path after uncertainty.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

proc port_budget {inputs outputs} {
  global outside
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max 350 [get_ports $inputs]
    set_input_delay {*}$outside -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max 350 [get_ports $outputs]
    set_output_delay {*}$outside -min 0 [get_ports $outputs]
  }
}

# Reset and identity
port_budget {core_rst part_id*} {}

# Load and unload
port_budget {ld_* ul_request ul_column*} {ul_valid ul_data*}

# Partial minimum, merge and syndrome
port_budget {mg_*} {pm_* sy_*}

# Sequencer and hazards
port_budget {seq_*} {hz_*}

# Schedule access and BIST
port_budget {cfg_valid cfg_write cfg_address* cfg_wdata* bist_start} {cfg_rvalid cfg_rdata* bist_done bist_fail*}

# Scan
port_budget {scan_en scan_in*} {scan_out*}

# The scan flops' SI pins carry setup and hold arcs without a condition on SE,
# so the func mode would time the scan inputs at the functional period. With
# scan_en at 0 no flop samples SI (make scan-func-proof), so the func mode drops
# these paths, and the shift mode times them.
if {$sdc_mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
}
