/^  OBS$/a\
    LAYER M8 ;\
     RECT  0 0 299.52 299.7 ;\
    LAYER M9 ;\
     RECT  0 0 299.52 299.7 ;
