# Pin-file bad input: tl_tx_data[5] moved east by 48 nm
s/^tl_tx_data\[5\] south M7 1.600 0.000 1.632 0.070$/tl_tx_data[5] south M7 1.648 0.000 1.680 0.070/
