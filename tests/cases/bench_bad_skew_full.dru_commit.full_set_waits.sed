s/^    end else if (full_set_meet && !full_set_counted && full_set_waits != 16'hFFFF) begin$/    end else if (cmp_valid \&\& cm_full \&\& full_set_waits != 16'hFFFF) begin/
