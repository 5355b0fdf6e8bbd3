# the read port's clock gate enabled by the write enable, so a read with no write in its cycle never reaches the macro
/u_read_gate/,/);/s/\.enable      (rd_en)/.enable      (wr_en)/
