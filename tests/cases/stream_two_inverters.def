VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
COMPONENTS 2 ;
    - inverter_a INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - inverter_b INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
NETS 1 ;
    - link ( inverter_a Y ) ( inverter_b A )
      + ROUTED M2 ( 1242 810 ) ( 2214 * )
      NEW M2 ( 1242 810 ) VIA12
      NEW M2 ( 2214 810 ) VIA12
      NEW M2 ( 1728 810 ) VIA23
      NEW M3 ( 1728 810 ) ( * 1350 ) ;
END NETS
END DESIGN
