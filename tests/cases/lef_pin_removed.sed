# LEF bad input: ring_out_data[3] left out of the abstract
/^  PIN ring_out_data\[3\]$/,/^  END ring_out_data\[3\]$/d
