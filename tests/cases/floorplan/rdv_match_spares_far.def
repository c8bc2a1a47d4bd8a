VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdv_match ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 91260 88290 ) ;
COMPONENTS 21 ;
    - u_bank0.u_data.u_macro fakeram_256x64 + FIXED ( 1080 1104 ) N ;
    - u_bank0.u_tag.u_macro fakeram7_256x34 + FIXED ( 1080 45168 ) FN ;
    - u_bank1.u_data.u_macro fakeram_256x64 + FIXED ( 73460 1104 ) N ;
    - u_bank1.u_tag.u_macro fakeram7_256x34 + FIXED ( 81250 45168 ) N ;
    - near_q SDFHx1_ASAP7_75t_R + PLACED ( 30024 40500 ) N ;
    - far_q SDFHx1_ASAP7_75t_R + PLACED ( 60024 80460 ) N ;
    - spare_g000_tielo TIELOx1_ASAP7_75t_R + PLACED ( 31968 40770 ) FS ;
    - spare_g000_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 32184 40770 ) FS ;
    - spare_g000_inv_1 INVx1_ASAP7_75t_R + PLACED ( 31968 40500 ) N ;
    - spare_g000_inv_2 INVx1_ASAP7_75t_R + PLACED ( 33588 40500 ) N ;
    - spare_g000_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 35208 40500 ) N ;
    - spare_g000_nand2_2 NAND2x1_ASAP7_75t_R + PLACED ( 36828 40500 ) N ;
    - spare_g000_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 38448 40500 ) N ;
    - spare_g000_nor2_2 NOR2x1_ASAP7_75t_R + PLACED ( 40068 40500 ) N ;
    - spare_g000_nand4_1 NAND4xp75_ASAP7_75t_R + PLACED ( 41688 40500 ) N ;
    - spare_g000_nor4_1 NOR4xp75_ASAP7_75t_R + PLACED ( 43308 40500 ) N ;
    - spare_g000_nor4_2 NOR4xp75_ASAP7_75t_R + PLACED ( 44928 40500 ) N ;
    - spare_g000_aoi22_1 AOI22x1_ASAP7_75t_R + PLACED ( 46548 40500 ) N ;
    - spare_g000_oai22_1 OAI22x1_ASAP7_75t_R + PLACED ( 48168 40500 ) N ;
    - spare_g000_ao22_1 AO22x1_ASAP7_75t_R + PLACED ( 49788 40500 ) N ;
    - spare_g000_flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 51408 40500 ) N ;
END COMPONENTS
PINS 1 ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 39612 42 ) N ;
END PINS
NETS 1 ;
    - hdr_valid ( PIN hdr_valid ) + USE SIGNAL
      + ROUTED M7 ( 39612 42 ) ( 39612 20000 ) ;
END NETS
END DESIGN
