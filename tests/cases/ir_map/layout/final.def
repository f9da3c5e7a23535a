VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 400000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 1250 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_sram RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 100000 260000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
