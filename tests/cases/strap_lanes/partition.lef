# The SIZE of release 1.4's tpg_partition abstract, for the strap lane case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO tpg_partition
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1514.88 BY 514.08 ;
END tpg_partition

END LIBRARY
