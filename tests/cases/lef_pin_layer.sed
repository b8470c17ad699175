# LEF bad input: tl_tx_data[0] on M3 instead of M5
/^  PIN tl_tx_data\[0\]$/,/^  END tl_tx_data\[0\]$/s/LAYER M5 ;/LAYER M3 ;/
