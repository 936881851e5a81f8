s/^    end else if (!read_phase && cmp_valid && cm_full && full_set_waits != 16'hFFFF) begin$/    end else if (cmp_valid \&\& cm_full \&\& full_set_waits != 16'hFFFF) begin/
