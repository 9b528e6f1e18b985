# ============================================================================
# shift.sdc : pme_top scan shift mode, ps and fF
# ============================================================================

set period 10000

# ============================================================================
# core_clk and apb_clk
# ============================================================================

create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name apb_clk -period $period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks apb_clk]
set_clock_uncertainty -hold  8  [get_clocks apb_clk]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM and register file have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Mode
# ============================================================================

# Shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ============================================================================
# Ports (core_clk, and apb_clk for the APB side and chain 39)
# ============================================================================

# The tester drives and strobes every port at 20% of the shift period.
set budget [expr {0.20 * $period}]

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[39]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[39]}]

set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_chains $chain
}
set core_inputs [get_ports [concat \
  {s_axis_pos_tdata[*] s_axis_pos_tvalid s_axis_pos_tlast m_axis_res_tready scan_en} \
  [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set core_outputs [get_ports [concat \
  {s_axis_pos_tready m_axis_res_tdata[*] m_axis_res_tvalid m_axis_res_tlast} \
  [lmap chain $core_chains {format {scan_out[%d]} $chain}]]]

set_input_delay  {*}$core_outside -max $budget $core_inputs
set_input_delay  {*}$core_outside -min 0       $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0       $core_outputs
set_input_delay  {*}$apb_outside  -max $budget $apb_inputs
set_input_delay  {*}$apb_outside  -min 0       $apb_inputs
set_output_delay {*}$apb_outside  -max $budget $apb_outputs
set_output_delay {*}$apb_outside  -min 0       $apb_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and presetn only enter their two-stage synchronizers. The zero
# input delay keeps every input clocked for check_setup, the bound of one
# period replaces its setup check, and hold does not apply to an
# asynchronous input. The delay counts from the clock's edge, not from the
# tree's mean arrival, because the bound ignores clock latency. At SS the
# core tree reaches the top's registers at 395.8 ps on average and the
# latest tile flop at 470.7 ps (run r12), a small part of the shift period.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk  0 [get_ports presetn]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# The functional crossings stay in the netlist during shift. Each chain
# stays in one domain, so they only need a bound of one period.
set_max_delay -ignore_clock_latency $period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
