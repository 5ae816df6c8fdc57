VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_over ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 13 ;
    - u1 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u2 NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u3 NOR2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u4 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u5 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u6 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u7 INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u8 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_flop.q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u10 TIELOx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_ram fakeram7_256x32 + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
