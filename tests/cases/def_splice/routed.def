VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 3 ;
    - source ( PIN source ) + USE SIGNAL
      + ROUTED Metal3 ( 1000 9000 ) ( 4000 * )
      NEW Metal2 ( 4000 9000 ) ( * 12000 )
      NEW Metal2 ( 4000 9000 ) Via2_YX ;
    - neighbour ( PIN neighbour ) + USE SIGNAL
      + ROUTED Metal2 ( 5480 1000 ) ( * 6000 ) ;
    - spare_out ( PIN spare_out ) + USE SIGNAL
      + ROUTED Metal2 ( 7000 2000 ) ( * 4000 ) ;
END NETS
END DESIGN
