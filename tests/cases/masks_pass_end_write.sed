# a write in the pass-end cycle judged against the ending pass
s/end_mask_valid = pending_for_next || write_for_next;/end_mask_valid = pending_for_next;/
s/(pass_end ? write_for_next : still_between/(pass_end ? 1'b0 : still_between/
