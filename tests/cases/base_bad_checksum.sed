# The first digit of the top GDS's checksum changed
/capstan_dru\.gds$/{
  s/^0/1/
  t
  s/^./0/
}
