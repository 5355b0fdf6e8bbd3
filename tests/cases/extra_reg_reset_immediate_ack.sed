s/^      end else if (start && !core_register) begin$/      end else if (start) begin/
