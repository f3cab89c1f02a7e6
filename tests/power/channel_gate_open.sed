# Channel clock gate held open by its test enable
/u_gate_channel (/,/);/s/\.scan_en   (scan_en)/.scan_en   (1'b1)/
