# Functional constraints for the target check's bad case: clk_core's tree slew is limited

create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_dp -period 1000 [get_ports clk_dp]
set_max_transition -clock_path 60 [get_clocks clk_core]
