VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3200000 2000000 ) ;
ROW ROW_0 CoreSite 10000 10000 N DO 6625 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 1986220 FS DO 6625 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_partition_ne small_block + FIXED ( 2160000 950000 ) N ;
    - u_partition_nw small_block + FIXED ( 1100000 950000 ) N ;
    - u_partition_se small_block + FIXED ( 2160000 10000 ) N ;
    - u_partition_sw small_block + FIXED ( 1100000 10000 ) N ;
    - u_ring_0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10000 10000 ) N ;
    - u_ring_1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10000 170000 ) N ;
    - u_ring_2 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10000 330000 ) N ;
    - u_ring_3 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 10000 490000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
END DESIGN
