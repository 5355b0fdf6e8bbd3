s/^  assign core_ready = core_up \&\& core_reset_pin_n \&\& port_reset_pin_n;$/  assign core_ready = core_up \&\& core_reset_pin_n;/
