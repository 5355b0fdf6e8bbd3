# the hand-off SDC sources the clock arrival procedures again instead of carrying their result
s|^set_propagated_clock .*|source /opt/signoff/sdc.tcl\
set outside [at_mean_arrival clk]|
s|-clock clk -reference_pin \[get_pins {[^}]*}\]|{*}$outside|
