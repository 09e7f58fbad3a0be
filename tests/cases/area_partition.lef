# ============================================================================
# area_partition.lef  Outline of the partition for the top's cases
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mhfe_host
  FOREIGN mhfe_host 0 0 ;
  CLASS BLOCK ;
  SIZE 126.36 BY 125.55 ;
END mhfe_host

END LIBRARY
