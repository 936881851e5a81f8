s/^\(north 13 disp_credit\[4\] input M7\) [0-9.]*$/\1 7.728/
