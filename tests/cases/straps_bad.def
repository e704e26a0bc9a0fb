VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN straps_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10240 10240 ) ;
TRACKS X 16 DO 160 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 160 STEP 64 LAYER M7 ;
TRACKS X 60 DO 213 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 160 STEP 64 LAYER M6 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 1024 ) ( 10240 1024 )
      NEW M6 288 + SHAPE STRIPE ( 0 3072 ) ( 10240 3072 )
      NEW M6 288 + SHAPE STRIPE ( 0 5120 ) ( 10240 5120 )
      NEW M6 288 + SHAPE STRIPE ( 0 7168 ) ( 10240 7168 )
      NEW M6 288 + SHAPE STRIPE ( 0 9216 ) ( 10240 9216 )
      NEW M7 1152 + SHAPE STRIPE ( 1024 0 ) ( 1024 10240 )
      NEW M7 1152 + SHAPE STRIPE ( 5120 0 ) ( 5120 10240 )
      NEW M7 0 + SHAPE STRIPE ( 1024 1024 ) via6_7_288_288_4_1_340_80 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 2048 ) ( 10240 2048 )
      NEW M6 288 + SHAPE STRIPE ( 0 4096 ) ( 10240 4096 )
      NEW M6 288 + SHAPE STRIPE ( 0 6144 ) ( 10240 6144 )
      NEW M6 288 + SHAPE STRIPE ( 0 8192 ) ( 10240 8192 )
      NEW M7 1152 + SHAPE STRIPE ( 3072 0 ) ( 3072 10240 )
      NEW M7 1152 + SHAPE STRIPE ( 7168 0 ) ( 7168 10240 ) ;
END SPECIALNETS
END DESIGN
