s/^  assign send = start \&\& core_register \&\& core_ready;$/  assign send = start \&\& core_register;/
