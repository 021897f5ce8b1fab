# Blanding-ATR scan shift mode, in ps and fF

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rxa_clk -period 10000 [get_ports rxa_clk]
create_clock -name rxb_clk -period 10000 [get_ports rxb_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk rxa_clk rxb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk rxa_clk rxb_clk}]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# test_mode stays at 1 for the whole test and never switches with the shift clocks, so it is held here. Its value
# bypasses the reset synchronizers and enables the scan outputs.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk rxa_clk rxb_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so their delays carry twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46 */fakeregfile_64x64}]

# core_clk: trigger port
set outside [at_mean_arrival core_clk]
set_output_delay {*}$outside -max 5000 [get_ports trig_*]
set_output_delay {*}$outside -min 0 [get_ports trig_*]

# rxa_clk: tap A
set outside [at_mean_arrival rxa_clk]
set_input_delay {*}$outside -max 5000 [get_ports tapa_*]
set_input_delay {*}$outside -min 0 [get_ports tapa_*]

# rxb_clk: tap B
set outside [at_mean_arrival rxb_clk]
set_input_delay {*}$outside -max 5000 [get_ports tapb_*]
set_input_delay {*}$outside -min 0 [get_ports tapb_*]

# ring_clk: ring
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 5000 [get_ports ring_in*]
set_input_delay {*}$outside -min 0 [get_ports ring_in*]
set_output_delay {*}$outside -max 5000 [get_ports ring_out*]
set_output_delay {*}$outside -min 0 [get_ports ring_out*]

# Scan ports, each against the clock of its chain
source [file join [file dirname [info script]] scan_ports.tcl]
scan_port_delays 5000

# scan_en is left free, so that its arrival at every scan flop's scan enable and every clock gate's test enable is
# timed against the shift budget. It reaches flops of all four clocks, and we count it from core_clk's mean arrival,
# as the flow does. Functional paths are timed at the shift period too, which costs nothing at 10 ns.
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 5000 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Crossings keep their functional bounds, well inside the shift period

# rxa_clk to core_clk: FIFO A
set write_pointer_sync [get_cells u_fifo_a*u_sync_write_pointer*sync_first*]
set sideband_capture [get_cells {u_fifo_a?beat_dw_valid* u_fifo_a?beat_start* u_fifo_a?beat_end*}]
# The Gray write pointer moves one bit a beat, so with 1000 ps a sample sees at most one bit in flight
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rxa_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks rxa_clk] -to $write_pointer_sync ;# no hold relation between asynchronous clocks
# A slot's sideband is written with the pointer move and read three core edges after the pointer's first sample
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rxa_clk] -to $sideband_capture
set_false_path -hold -from [get_clocks rxa_clk] -to $sideband_capture ;# stable whenever the core samples it
# The write side's reset flag is high for at least two rx cycles. Bounded like the pointers, so that its fall
# is sampled no later than the pointer move that follows it
set write_reset_sync [get_cells u_fifo_a*u_sync_write_reset*sync_first*]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rxa_clk] -to $write_reset_sync
set_false_path -hold -from [get_clocks rxa_clk] -to $write_reset_sync ;# no hold relation between asynchronous clocks

# core_clk to rxa_clk: FIFO A
# The core_clk crossings start at their registers, not at the clock, because scan_en is timed from core_clk here and
# reaches the synchronizers' scan enables, where it must keep its shift budget and its hold check.
set read_pointer_sync [get_cells u_fifo_a*u_sync_read_pointer*sync_first*]
set read_pointer [get_cells u_fifo_a?read_*]
# The Gray read pointer moves one bit a beat, so with 1000 ps a sample sees at most one bit in flight
set_max_delay -ignore_clock_latency 1000 -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync ;# no hold relation between asynchronous clocks

# rxb_clk to core_clk: FIFO B
set write_pointer_sync [get_cells u_fifo_b*u_sync_write_pointer*sync_first*]
set sideband_capture [get_cells {u_fifo_b?beat_dw_valid* u_fifo_b?beat_start* u_fifo_b?beat_end*}]
# The Gray write pointer moves one bit a beat, so with 1000 ps a sample sees at most one bit in flight
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rxb_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks rxb_clk] -to $write_pointer_sync ;# no hold relation between asynchronous clocks
# A slot's sideband is written with the pointer move and read three core edges after the pointer's first sample
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rxb_clk] -to $sideband_capture
set_false_path -hold -from [get_clocks rxb_clk] -to $sideband_capture ;# stable whenever the core samples it
# The write side's reset flag is high for at least two rx cycles. Bounded like the pointers, so that its fall
# is sampled no later than the pointer move that follows it
set write_reset_sync [get_cells u_fifo_b*u_sync_write_reset*sync_first*]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks rxb_clk] -to $write_reset_sync
set_false_path -hold -from [get_clocks rxb_clk] -to $write_reset_sync ;# no hold relation between asynchronous clocks

# core_clk to rxb_clk: FIFO B
set read_pointer_sync [get_cells u_fifo_b*u_sync_read_pointer*sync_first*]
set read_pointer [get_cells u_fifo_b?read_*]
# The Gray read pointer moves one bit a beat, so with 1000 ps a sample sees at most one bit in flight
set_max_delay -ignore_clock_latency 1000 -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync ;# no hold relation between asynchronous clocks

# ring_clk to core_clk: register ring request
set request_sync [get_cells u_bridge*u_sync_request*sync_first*]
set request_capture [get_cells {u_bridge?address* u_bridge?write*}]
# The request is a four-phase handshake level into a synchronizer, bounded like the fields it qualifies
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync ;# no hold relation between asynchronous clocks
# Address, write flag and write data settle a ring cycle before the request rises and hold while it is high
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to $request_capture
set_false_path -hold -from [get_clocks ring_clk] -to $request_capture ;# stable whenever the bridge samples it

# core_clk to ring_clk: register ring acknowledge
set acknowledge_sync [get_cells u_ring*u_sync_acknowledge*sync_first*]
set acknowledge [get_cells u_bridge?acknowledge*]
set response [get_cells u_bridge?response_*]
# The acknowledge is a four-phase handshake level into a synchronizer, bounded like the fields it qualifies
set_max_delay -ignore_clock_latency 1000 -from $acknowledge -to $acknowledge_sync
set_false_path -hold -from $acknowledge -to $acknowledge_sync ;# no hold relation between asynchronous clocks
# Read data and status hold while the acknowledge is high, and the ring node takes them two ring edges after the
# acknowledge's first sample
set_max_delay -ignore_clock_latency 1000 -from $response -to [get_clocks ring_clk]
set_false_path -hold -from $response -to [get_clocks ring_clk] ;# stable whenever the ring node samples it

# Reset pins
# The resets stay inactive while scan shifts. With the synchronizers bypassed, each pin reaches the reset logic of
# every domain it acts on, and one shift period bounds it there.
set_max_delay -ignore_clock_latency 10000 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n] ;# static while scan shifts
# rxa_rst_n reaches the reset logic of rxa_clk and core_clk
set_max_delay -ignore_clock_latency 10000 -from [get_ports rxa_rst_n]
set_false_path -hold -from [get_ports rxa_rst_n] ;# static while scan shifts
# rxb_rst_n reaches the reset logic of rxb_clk and core_clk
set_max_delay -ignore_clock_latency 10000 -from [get_ports rxb_rst_n]
set_false_path -hold -from [get_ports rxb_rst_n] ;# static while scan shifts
# ring_rst_n reaches the reset logic of ring_clk only
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n] ;# static while scan shifts
