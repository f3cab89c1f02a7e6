# Spare word kept through reset
/^    if (rst) begin$/{N;s/^    if (rst) begin\n      spare_valid <= 1'b0;$/    if (1'b0) begin\n      spare_valid <= 1'b0;/}
