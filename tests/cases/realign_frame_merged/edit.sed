# Error counter whose frames end only after cycle 279

# Re-arm in the cycle after a cycle 279, so the frame that a realignment cuts short runs on into
# frame 0 of the new alignment and the two count once
/wire        frame_start = (frame_cycle == 9'd0);/c\
    reg         frame_start;\
\
    always @(posedge clk) begin\
        frame_start <= ~rst_n | (frame_cycle == 9'd279);\
    end
