# The frame is re-armed one cycle early, in cycle 279
s/wire        frame_start = (frame_cycle == 9'd0);/wire        frame_start = (frame_cycle == 9'd279);/
