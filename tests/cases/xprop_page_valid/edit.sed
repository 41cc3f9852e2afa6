# Mapping pages without the page-valid clear

# Drop page_valid_q from the reset branch, so the flag starts unknown
/if (!rst_n) begin/,/end else begin/ {
    /page_valid_q <= 1'b0;/d
}
