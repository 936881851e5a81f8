# A spare AND gate of group spare_0_0 flipped about its vertical axis
/^    - spare_0_0_and0 /{
  s/ N ;$/ FN ;/
  t
  s/ FS ;$/ S ;/
}
