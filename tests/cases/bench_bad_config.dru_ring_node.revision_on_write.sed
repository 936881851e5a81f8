s/^  assign revision_word = (data_word && !target_write && target_addr == REVISION_ADDR) ? REVISION : '0;$/  assign revision_word = (data_word \&\& target_addr == REVISION_ADDR) ? REVISION : '0;/
