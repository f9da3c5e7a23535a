VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sqm_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1400000 700000 ) ;
ROW ROW_0 CoreSite 4800 3780 FS DO 2897 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 4800 691740 N DO 2897 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - history_0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 50400 577200 ) N ;
    - history_1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 500160 577200 ) FS ;
    - history_2 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 949920 577200 ) N ;
    - history_3 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 50400 3780 ) FS ;
    - history_4 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 500160 3780 ) FS ;
    - history_5 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 949920 3780 ) FS ;
    - capture_0 sg13g2_sdfrbpq_1 + PLACED ( 300000 340200 ) N ;
    - capture_1 sg13g2_sdfrbpq_1 + PLACED ( 400800 340200 ) N ;
    - capture_2 sg13g2_sdfrbpq_1 + PLACED ( 501600 340200 ) N ;
    - capture_3 sg13g2_sdfrbpq_1 + PLACED ( 602400 340200 ) N ;
    - capture_4 sg13g2_sdfrbpq_1 + PLACED ( 703200 340200 ) N ;
    - capture_5 sg13g2_sdfrbpq_1 + PLACED ( 804000 340200 ) N ;
    - capture_6 sg13g2_sdfrbpq_1 + PLACED ( 904800 340200 ) N ;
    - capture_7 sg13g2_sdfrbpq_1 + PLACED ( 1005600 340200 ) N ;
END COMPONENTS
PINS 21 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 ( -2000 -340000 ) ( 2000 340000 ) + FIXED ( 200000 350000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER TopMetal1 ( -2000 -340000 ) ( 2000 340000 ) + FIXED ( 250000 350000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 190260 ) N ;
    - nulled_in_valid + NET nulled_in_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 400260 ) N ;
    - nulled_out_valid + NET nulled_out_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 1399600 400260 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 200340 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 208320 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 217140 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 225120 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 233940 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 241920 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 250740 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 258720 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 267540 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 275520 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 284340 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 292320 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 301140 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 309120 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 317940 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 325920 ) N ;
END PINS
NETS 17 ;
    - scan_in[0] ( PIN scan_in[0] ) ( capture_0 SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( capture_0 Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( capture_1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( capture_1 Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( capture_2 SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( capture_2 Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( capture_3 SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( capture_3 Q ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( capture_4 SCD ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( capture_4 Q ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( capture_5 SCD ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( capture_5 Q ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( capture_6 SCD ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( capture_6 Q ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( capture_7 SCD ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( capture_7 Q ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( capture_0 SCE ) ( capture_1 SCE ) ( capture_2 SCE ) ( capture_3 SCE ) ( capture_4 SCE ) ( capture_5 SCE ) ( capture_6 SCE ) ( capture_7 SCE ) + USE SIGNAL ;
END NETS
END DESIGN
