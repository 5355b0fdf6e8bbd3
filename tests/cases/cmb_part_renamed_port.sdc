# A port renamed in the RTL leaves this query empty: reading the constraints must stop the flow.
create_clock -name clk -period 1176 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk -max 600 [get_ports row_beat*]
