s/pin("out_valid")/pin("out_valid_spare")/
