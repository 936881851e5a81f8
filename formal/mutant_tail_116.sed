s/^module dru_commit$/module dru_commit_mutant/
s/^      is_tail <= (is_tail & ~tail_clear) | tail_set;$/      is_tail <= ((is_tail ^ (256'd1 << 116)) \& ~tail_clear) | tail_set;/
