s/active_stay = (now_mask_valid \&\& !pop_row) ? now_mask : active;/active_stay = now_mask_valid ? now_mask : active;/
