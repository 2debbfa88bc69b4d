VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2p_bank ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
NETS 1 ;
- net_on_m2_only
  + ROUTED M2 ( 4000 4032 ) ( 36000 * ) ;
END NETS
END DESIGN
