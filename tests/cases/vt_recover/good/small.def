VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN toy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - u_core.reg\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u_core.reg\[1\] SDFHx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - u_core._10_ NAND2x1_ASAP7_75t_L + PLACED ( 5000 1080 ) N ;
    - u_core._11_ INVx1_ASAP7_75t_SL + PLACED ( 6000 1080 ) N ;
    - u_core._12_ AO22x1_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - hold14 BUFx2_ASAP7_75t_SL + PLACED ( 8000 1080 ) N ;
    - clkbuf_0_clk BUFx12_ASAP7_75t_SL + PLACED ( 1000 2160 ) N ;
    - u_core.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - u_clock.u_root.u_or OR2x6_ASAP7_75t_SL + PLACED ( 7000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
