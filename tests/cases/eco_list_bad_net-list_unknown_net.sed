# A listed net that the routed DEF does not hold
$a\
eco_no_such_net
