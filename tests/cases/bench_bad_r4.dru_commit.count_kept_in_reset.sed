s/^      full_set_waits <= '0;$/      full_set_waits <= full_set_waits;/
