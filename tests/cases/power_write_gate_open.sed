# the write clock gate held open by its test enable, so the register file's write clock runs free as before the
# gating, which no port of the partition shows
/u_write_gate (/,/);/s/\.test_enable (scan_en)/.test_enable (1'b1)/
