# renames reg_ack and moves the west edge of cap_in_data[0] one M4 pitch into the block
s/^  PIN reg_ack$/  PIN reg_ack_moved/
s/^  END reg_ack$/  END reg_ack_moved/
/^  PIN cap_in_data\[0\]$/,/^  END cap_in_data\[0\]$/s/RECT  0 /RECT  0.048 /
