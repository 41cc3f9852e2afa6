# tx frame counter that takes the phase of the latest strobe

# Restart the claim count at every strobe edge, so the copy at the arm fall takes the phase of a
# strobe that follows the claimed one before the fall
s/claim_count_next = (claim || claim_frame_end)/claim_count_next = (strobe_edge || claim_frame_end)/
s/claim_x_next = claim ? 8'd0/claim_x_next = strobe_edge ? 8'd0/
