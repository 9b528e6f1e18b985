# ============================================================================
# func.sdc : pme_tile functional mode, ps and fF
# ============================================================================

# ============================================================================
# core_clk
# ============================================================================

set period 909

create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ============================================================================
# Position broadcast, grid writes, reset and loss (core_clk)
# ============================================================================

# Every one of these ports meets a top register placed beside the tile's
# south edge (the column stage, the scatter-add lane), so 30% of the period
# outside is a short hop and the tile keeps the rest. Grid writes must come
# from the column stage too, because their decode inside the tile needs
# more than 40% of the period.
set near_inputs  [get_ports {pos_valid pos_last pos_data[*] rst_n grid_wr_en grid_wr_addr[*] grid_wr_data[*]}]
set near_outputs [get_ports {loss_valid loss_last loss_point loss_account[*] loss_value[*]}]
set near_budget  [expr {0.30 * $period}]

set_input_delay  {*}$outside -max $near_budget $near_inputs
set_input_delay  {*}$outside -min 0            $near_inputs
set_output_delay {*}$outside -max $near_budget $near_outputs
set_output_delay {*}$outside -min 0            $near_outputs

# ============================================================================
# Stall (core_clk)
# ============================================================================

# stall leaves its tile column's copy of the stall register, which the top
# keeps under the column beside the stall pins of the column's two tiles.
# It gets 45% of the period outside. Inside it reaches every clock gate
# enable, and the gates are clocked ahead of the registers that they drive.
set stall_budget [expr {0.45 * $period}]

set_input_delay {*}$outside -max $stall_budget [get_ports stall]
set_input_delay {*}$outside -min 0             [get_ports stall]

# ============================================================================
# Scan (core_clk)
# ============================================================================

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$outside -max $near_budget $scan_inputs
set_input_delay  {*}$outside -min 0            $scan_inputs
set_output_delay {*}$outside -max $near_budget $scan_outputs
set_output_delay {*}$outside -min 0            $scan_outputs
