/capstan_dru\.gds$/s/^099f4540b188/099f4540b189/
