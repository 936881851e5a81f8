/  dru_bank\/views\/dru_bank_slow\.lib$/s/^[0-9a-f]\{64\}/e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855/
