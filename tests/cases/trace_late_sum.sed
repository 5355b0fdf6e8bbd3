# one more stage in the token delay line, so sum_valid, sum_token and sum_end leave a cycle late
s/^  localparam int STAGES = POP_TO_SUM - 1;$/  localparam int STAGES = POP_TO_SUM;/
