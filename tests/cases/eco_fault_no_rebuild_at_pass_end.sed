s/rebuild_next = mask_change || empty_write || pass_end;/rebuild_next = mask_change || empty_write;/
