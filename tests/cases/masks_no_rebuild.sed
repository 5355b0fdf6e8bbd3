# no tree rebuild at a pass end that loads a mask
s/mask_change = (pass_end \&\& end_mask_valid) || /mask_change = /
