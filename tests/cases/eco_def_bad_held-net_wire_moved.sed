# The first M4 segment of _00001_, which the ECO does not list, made 36 nm longer
s/^\(      + ROUTED M4 ( 81009 181644 ) ( \)82053 \* )$/\182089 * )/
