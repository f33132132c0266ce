# ============================================================================
# uop_merge.shift.sdc -- top level, scan shift mode
# ============================================================================

# Times in ps, loads in fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives clk and ring_clk from one shift clock, so both have the
# same period and rising edge, and paths between them are synchronous.
set shift_period 10000.0
set shift_edges  [list 0.0 [expr {$shift_period / 2}]]

create_clock -name clk      -period $shift_period -waveform $shift_edges [get_ports clk]
create_clock -name ring_clk -period $shift_period -waveform $shift_edges [get_ports ring_clk]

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
# Shift mode holds scan enable high, so every scan flop takes its scan input
# and every clock gate stays open.
set_case_analysis 1 [get_ports scan_en]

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

set_input_delay  {*}$core_outside -max 2000 $decode_inputs
set_input_delay  {*}$core_outside -min    0 $decode_inputs
set_output_delay {*}$core_outside -max 2000 $decode_credits
set_output_delay {*}$core_outside -min    0 $decode_credits

# ----------------------------------------------------------------------------
# clk: rename port
# ----------------------------------------------------------------------------
set rename_outputs [get_ports {ren_valid* ren_uop* ren_tag*}]
set rename_credits [get_ports ren_credit*]

set_output_delay {*}$core_outside -max 2000 $rename_outputs
set_output_delay {*}$core_outside -min    0 $rename_outputs
set_input_delay  {*}$core_outside -max 2000 $rename_credits
set_input_delay  {*}$core_outside -min    0 $rename_credits

# ----------------------------------------------------------------------------
# clk: flush port
# ----------------------------------------------------------------------------
set flush_inputs [get_ports flush_*]

set_input_delay {*}$core_outside -max 2000 $flush_inputs
set_input_delay {*}$core_outside -min    0 $flush_inputs

# ----------------------------------------------------------------------------
# clk: reset and scan ports
# ----------------------------------------------------------------------------
set core_inputs  [get_ports {rst_n scan_en scan_in*}]
set core_outputs [get_ports scan_out*]

set_input_delay  {*}$core_outside -max 2000 $core_inputs
set_input_delay  {*}$core_outside -min    0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min    0 $core_outputs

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
# Chain 8 passes from clk to ring_clk through its lockup latch, and that link
# is timed like any other shift path. Only the functional crossings below are
# asynchronous in function. Each keeps a bound of one shift period and loses
# its hold check, because its synchronizer or qualifier absorbs any arrival.
set request          [get_cells {crossing.request$*}]
set request_sync     [get_pins {crossing.request_sync.first_stage*/D}]
set acknowledge      [get_cells {crossing.acknowledge$*}]
set acknowledge_sync [get_pins {crossing.acknowledge_sync.first_stage*/D}]
set core_reset       [get_cells {resets.core_rst_n$*}]
set core_reset_sync  [get_pins {crossing.ready_sync.first_stage*/D}]
set command          [get_cells {crossing.update_enable* crossing.capture$*}]
set wanted           [get_pins {enables.wanted*/D}]
set frame_gates      [get_pins {enables.frame_gate.gate*/ENA}]
set frame            [get_cells {enables.frame[*}]
set ring_shifter     [get_pins {control_ring.ring[*/D}]

# Request into the core's synchronizer
set_max_delay -ignore_clock_latency $shift_period -from $request -to $request_sync
set_false_path -hold -from $request -to $request_sync

# Acknowledge into the ring's synchronizer
set_max_delay -ignore_clock_latency $shift_period -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync

# Core reset into the ring's synchronizer
set_max_delay -ignore_clock_latency $shift_period -from $core_reset -to $core_reset_sync
set_false_path -hold -from $core_reset -to $core_reset_sync

# Command word into the enables and the status frame's clock gate, held
# stable while the request is up
set_max_delay -ignore_clock_latency $shift_period -from $command -to [concat $wanted $frame_gates]
set_false_path -hold -from $command -to [concat $wanted $frame_gates]

# Status frame into the ring, held stable until the next request
set_max_delay -ignore_clock_latency $shift_period -from $frame -to $ring_shifter
set_false_path -hold -from $frame -to $ring_shifter
