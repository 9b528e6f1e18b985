# ============================================================================
# func.sdc : pme_top functional mode, ps and fF
# ============================================================================

set core_period 909
set apb_period  5000

# ============================================================================
# core_clk
# ============================================================================

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ============================================================================
# apb_clk
# ============================================================================

create_clock -name apb_clk -period $apb_period [get_ports pclk]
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

# Functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port environment
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]

# ============================================================================
# Position stream (core_clk)
# ============================================================================

set position_inputs [get_ports {s_axis_pos_tdata[*] s_axis_pos_tvalid s_axis_pos_tlast}]
set position_ready  [get_ports s_axis_pos_tready]

set_input_delay  {*}$core_outside -max 590 $position_inputs
set_input_delay  {*}$core_outside -min 0   $position_inputs
set_output_delay {*}$core_outside -max 590 $position_ready
set_output_delay {*}$core_outside -min 0   $position_ready

# ============================================================================
# Result stream (core_clk)
# ============================================================================

set result_outputs [get_ports {m_axis_res_tdata[*] m_axis_res_tvalid m_axis_res_tlast}]
set result_ready   [get_ports m_axis_res_tready]

set_output_delay {*}$core_outside -max 410 $result_outputs
set_output_delay {*}$core_outside -min 0   $result_outputs
set_input_delay  {*}$core_outside -max 410 $result_ready
set_input_delay  {*}$core_outside -min 0   $result_ready

# ============================================================================
# APB (apb_clk)
# ============================================================================

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set_input_delay  {*}$apb_outside -max 2000 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 2000 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ============================================================================
# Scan (core_clk for chains 0 to 38, apb_clk for chain 39)
# ============================================================================

set core_chains {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set apb_scan_in   [get_ports {scan_in[39]}]
set apb_scan_out  [get_ports {scan_out[39]}]

set_input_delay  {*}$core_outside -max [expr {0.20 * $core_period}] $core_scan_in
set_input_delay  {*}$core_outside -min 0                            $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.20 * $core_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0                            $core_scan_out
set_input_delay  {*}$apb_outside  -max [expr {0.20 * $apb_period}]  $apb_scan_in
set_input_delay  {*}$apb_outside  -min 0                            $apb_scan_in
set_output_delay {*}$apb_outside  -max [expr {0.20 * $apb_period}]  $apb_scan_out
set_output_delay {*}$apb_outside  -min 0                            $apb_scan_out

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and presetn only enter their two-stage synchronizers. The zero
# input delay keeps every input clocked for check_setup, the bound of one
# period replaces its setup check, and hold does not apply to an
# asynchronous input. The delay counts from the clock's edge, not from the
# tree's mean arrival, because the bound ignores clock latency. At SS the
# core tree reaches the top's registers at 395.8 ps on average and the
# latest tile flop at 470.7 ps (run r12), which would otherwise take about
# half the period.
set_input_delay -clock core_clk 0 [get_ports rst_n]
set_input_delay -clock apb_clk  0 [get_ports presetn]
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# Every crossing is a synchronized level or request, or data held behind a
# request and acknowledge. The bound of one core period keeps the held
# bits within one sampling cycle of their request, and hold does not apply
# between asynchronous clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
