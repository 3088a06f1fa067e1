# Clocks of the failing flat case

# Core clock far too fast for a flop to a lane, so setup fails
create_clock -name clk -period 20 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk

# Ports
set_input_delay 0 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
set_output_delay 0 -clock ring_clk [get_ports ring_q]
