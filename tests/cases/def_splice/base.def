VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 3 ;
    - source ( PIN source ) + USE SIGNAL
      + ROUTED Metal4 ( 1000 1000 ) ( * 9000 )
      NEW Metal3 ( 1000 1000 ) ( 3000 * )
      NEW Metal3 ( 1000 1000 ) Via3_XY
      NEW Metal3 ( 1000 9000 ) Via3_XY ;
    - neighbour ( PIN neighbour ) + USE SIGNAL
      + ROUTED Metal2 ( 5000 1000 ) ( * 6000 ) ;
    - spare_out ( PIN spare_out ) + USE SIGNAL ;
END NETS
END DESIGN
