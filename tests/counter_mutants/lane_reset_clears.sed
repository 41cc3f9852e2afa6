# A lane whose read side is in reset, or dead, loses its count
s/if (error_clear\[i\]) begin/if (error_clear[i] | lane_in_reset[i]) begin/
