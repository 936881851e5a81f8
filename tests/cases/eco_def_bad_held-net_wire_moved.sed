# The first wire of the first net, which the ECO does not list, moved up to M5 (to M6 from M5)
/^NETS /,/^      + ROUTED /{
  s/^\(      + ROUTED \)M[1-46-9] /\1M5 /
  t
  s/^\(      + ROUTED \)M5 /\1M6 /
}
