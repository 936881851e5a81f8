s/^        cmp_bypass <= {cm_way\[1\] & same_row, ~cm_way\[1\] & same_row};$/        cmp_bypass <= {2{cm_row == rd_row_a || cm_row == rd_row_b}} \& {cm_way[1], ~cm_way[1]};/
s/^        cmp_bypass\[0\] <= bypass_valid & ~bypass_hi & (bypass_row == rd_row_a);$/        cmp_bypass[0] <= bypass_valid \& ~bypass_hi \& (bypass_row == rd_row_a || bypass_row == rd_row_b);/
s/^        cmp_bypass\[1\] <= bypass_valid & bypass_hi & (bypass_row == rd_row_b);$/        cmp_bypass[1] <= bypass_valid \& bypass_hi \& (bypass_row == rd_row_a || bypass_row == rd_row_b);/
