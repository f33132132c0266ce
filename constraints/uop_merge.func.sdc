# ============================================================================
# uop_merge.func.sdc -- top level, functional mode
# ============================================================================

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set core_period 1071.4
set ring_period 10000.0

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup  30 [get_clocks clk]
set_clock_uncertainty -hold   10 [get_clocks clk]
set_clock_uncertainty -setup 250 [get_clocks ring_clk]
set_clock_uncertainty -hold   10 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Sign-off holds scan enable low, so scan muxes pass functional data and the
# clock gates follow their enables. The flow leaves it free, so that repair
# also buffers the enable's fan-out and fixes the hold of the shift paths.
# Its setup is not repaired there: it is constant in this mode and has the
# 10 ns shift period otherwise, and at 933 MHz its tree across the die would
# take every setup repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# ----------------------------------------------------------------------------
# clk: decode ports
# ----------------------------------------------------------------------------
set decode_inputs  [get_ports {dec*_valid* dec*_uop* dec*_tag*}]
set decode_credits [get_ports dec*_credit*]

set_input_delay  {*}$core_outside -max 480 $decode_inputs
set_input_delay  {*}$core_outside -min   0 $decode_inputs
set_output_delay {*}$core_outside -max 480 $decode_credits
set_output_delay {*}$core_outside -min   0 $decode_credits

# ----------------------------------------------------------------------------
# clk: rename port
# ----------------------------------------------------------------------------
set rename_outputs [get_ports {ren_valid* ren_uop* ren_tag*}]
set rename_credits [get_ports ren_credit*]

set_output_delay {*}$core_outside -max 430 $rename_outputs
set_output_delay {*}$core_outside -min   0 $rename_outputs
set_input_delay  {*}$core_outside -max 480 $rename_credits
set_input_delay  {*}$core_outside -min   0 $rename_credits

# ----------------------------------------------------------------------------
# clk: flush port
# ----------------------------------------------------------------------------
set flush_inputs [get_ports flush_*]

set_input_delay {*}$core_outside -max 590 $flush_inputs
set_input_delay {*}$core_outside -min   0 $flush_inputs

# ----------------------------------------------------------------------------
# clk: reset and scan ports
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {rst_n scan_en scan_in*}]
set core_outputs [get_ports scan_out*]

set_input_delay  {*}$core_outside -max 480 $core_inputs
set_input_delay  {*}$core_outside -min   0 $core_inputs
set_output_delay {*}$core_outside -max 480 $core_outputs
set_output_delay {*}$core_outside -min   0 $core_outputs

# ----------------------------------------------------------------------------
# ring_clk: control ring ports
# ----------------------------------------------------------------------------
set ring_inputs  [get_ports {ring_rst_n ring_si ring_shift ring_capture ring_update}]
set ring_outputs [get_ports ring_so]

set_input_delay  {*}$ring_outside -max 5000 $ring_inputs
set_input_delay  {*}$ring_outside -min    0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min    0 $ring_outputs

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
# Enable updates and status captures cross by request and acknowledge through
# two-stage synchronizers, and the word stays stable while the request is up.
# Each crossing is bounded to one core clock period, which keeps the word
# settled before its synchronized request or acknowledge can sample it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]

# Hold has no meaning between asynchronous clocks, because the synchronizers
# absorb any arrival time, so it is cut on both crossings.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
