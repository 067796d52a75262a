VERSION 5.8 ;

# outline layer for blocks that are not rectangles; the kit's technology LEF
# has none
LAYER OVERLAP
  TYPE OVERLAP ;
END OVERLAP

END LIBRARY
