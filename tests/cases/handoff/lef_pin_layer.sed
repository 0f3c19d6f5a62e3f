/^  PIN fetch_rdata\[0\]$/,/^  END fetch_rdata\[0\]$/s/LAYER met2 ;/LAYER met4 ;/
