# A spare AND gate of group spare_0_0 moved one site to the east
s/^\(    - spare_0_0_and0 AND2x2_ASAP7_75t_R + FIXED ( \)7560\( 119610 ) N ;\)$/\17614\2/
