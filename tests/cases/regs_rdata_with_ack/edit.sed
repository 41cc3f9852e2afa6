# Register port that raises reg_ack one cycle after reg_rdata

s/                    if (read_count == 2'd1) begin/                    if (1'b1) begin/
