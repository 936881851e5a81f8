s/^      full_set_counted <= (full_set_counted | full_set_meet) & ~commit_fire;$/      full_set_counted <= 1'b0;/
