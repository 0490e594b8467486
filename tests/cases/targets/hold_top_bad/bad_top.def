VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6048 3240 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 74 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 74 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 74 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 74 BY 1 STEP 54 0 ;
COMPONENTS 43 ;
    - _00000_ INVx1_ASAP7_75t_R + PLACED ( 1134 1080 ) N ;
    - _00001_ INVx1_ASAP7_75t_R + PLACED ( 1134 1350 ) FS ;
    - _00002_ INVx1_ASAP7_75t_R + PLACED ( 1134 1620 ) N ;
    - _00003_ INVx1_ASAP7_75t_R + PLACED ( 1134 1890 ) FS ;
    - _00004_ INVx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - _00005_ INVx1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - _00006_ INVx1_ASAP7_75t_R + PLACED ( 1296 1620 ) N ;
    - _00007_ INVx1_ASAP7_75t_R + PLACED ( 1296 1890 ) FS ;
    - _00008_ INVx1_ASAP7_75t_R + PLACED ( 1458 1080 ) N ;
    - _00009_ INVx1_ASAP7_75t_R + PLACED ( 1458 1350 ) FS ;
    - _00010_ INVx1_ASAP7_75t_R + PLACED ( 1458 1620 ) N ;
    - _00011_ INVx1_ASAP7_75t_R + PLACED ( 1458 1890 ) FS ;
    - _00012_ INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - _00013_ INVx1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
    - _00014_ INVx1_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
    - _00015_ INVx1_ASAP7_75t_R + PLACED ( 1620 1890 ) FS ;
    - _00016_ INVx1_ASAP7_75t_R + PLACED ( 1782 1080 ) N ;
    - _00017_ INVx1_ASAP7_75t_R + PLACED ( 1782 1350 ) FS ;
    - _00018_ INVx1_ASAP7_75t_R + PLACED ( 1782 1620 ) N ;
    - _00019_ INVx1_ASAP7_75t_R + PLACED ( 1782 1890 ) FS ;
    - _00020_ INVx1_ASAP7_75t_R + PLACED ( 1944 1080 ) N ;
    - _00021_ INVx1_ASAP7_75t_R + PLACED ( 1944 1350 ) FS ;
    - _00022_ INVx1_ASAP7_75t_R + PLACED ( 1944 1620 ) N ;
    - _00023_ INVx1_ASAP7_75t_R + PLACED ( 1944 1890 ) FS ;
    - _00024_ INVx1_ASAP7_75t_R + PLACED ( 2106 1080 ) N ;
    - _00025_ INVx1_ASAP7_75t_R + PLACED ( 2106 1350 ) FS ;
    - _00026_ INVx1_ASAP7_75t_R + PLACED ( 2106 1620 ) N ;
    - _00027_ INVx1_ASAP7_75t_R + PLACED ( 2106 1890 ) FS ;
    - _00028_ INVx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - _00029_ INVx1_ASAP7_75t_R + PLACED ( 2268 1350 ) FS ;
    - _00030_ INVx1_ASAP7_75t_R + PLACED ( 2268 1620 ) N ;
    - _00031_ INVx1_ASAP7_75t_R + PLACED ( 2268 1890 ) FS ;
    - _00032_ INVx1_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - _00033_ INVx1_ASAP7_75t_R + PLACED ( 2430 1350 ) FS ;
    - _00034_ INVx1_ASAP7_75t_R + PLACED ( 2430 1620 ) N ;
    - _00035_ INVx1_ASAP7_75t_R + PLACED ( 2430 1890 ) FS ;
    - _00036_ INVx1_ASAP7_75t_R + PLACED ( 2592 1080 ) N ;
    - _00037_ INVx1_ASAP7_75t_R + PLACED ( 2592 1350 ) FS ;
    - _00038_ INVx1_ASAP7_75t_R + PLACED ( 2592 1620 ) N ;
    - _00039_ INVx1_ASAP7_75t_R + PLACED ( 2592 1890 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - spare_ring_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 3024 1350 ) FS ;
    - spare_ring_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 3024 1620 ) N ;
END COMPONENTS
END DESIGN
