s/^  assign send = start \&\& core_register \&\& core_up;$/  assign send = start \&\& core_register;/
