s/^        cmp_bypass <= {cm_way\[1\] & same_row, ~cm_way\[1\] & same_row};$/        cmp_bypass <= {cm_row == rd_row_b, cm_row == rd_row_a};/
s/^        cmp_bypass\[0\] <= bypass_valid & ~bypass_hi & (bypass_row == rd_row_a);$/        cmp_bypass[0] <= bypass_valid \& (bypass_row == rd_row_a);/
s/^        cmp_bypass\[1\] <= bypass_valid & bypass_hi & (bypass_row == rd_row_b);$/        cmp_bypass[1] <= bypass_valid \& (bypass_row == rd_row_b);/
