/^  PIN disp_credit\[4\]$/,/^  END disp_credit\[4\]$/s/RECT .*;$/RECT  7.712 299.63 7.744 299.7 ;/
