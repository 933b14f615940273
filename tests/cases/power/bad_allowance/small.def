# ------------------------------------------------------------------
# small.def  Clock root, one gate, three registers and a macro
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 11 ;
    - u_clock.u_gate_rf.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - u_clock.u_root ORZ2x1_ASAP7_75t_SL + PLACED ( 2000 1000 ) N ;
    - clkbuf_0_root BUFx4_ASAP7_75t_SL + PLACED ( 3000 1000 ) N ;
    - u_unit.u_gate.u_icg ICGx2_ASAP7_75t_SL + PLACED ( 4000 1000 ) N ;
    - u_unit.held\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - u_unit.held\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6000 1000 ) N ;
    - u_unit.free$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 7000 1000 ) N ;
    - u_unit._10_ NAND2xp5_ASAP7_75t_L + PLACED ( 8000 1000 ) N ;
    - hold1 BUFx2_ASAP7_75t_L + PLACED ( 9000 1000 ) N ;
    - u_mem.u_macro fakeram_999x1 + FIXED ( 10000 5000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_L + PLACED ( 1000 3000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_rf + NET clk_rf + DIRECTION INPUT + USE SIGNAL ;
    - clk_bb + NET clk_bb + DIRECTION INPUT + USE SIGNAL ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk_rf ( PIN clk_rf ) ( u_clock.u_gate_rf.u_gate.u_icg CLK ) + USE SIGNAL ;
    - clk_bb ( PIN clk_bb ) ( u_clock.u_root A ) + USE SIGNAL ;
    - scan_clk ( PIN scan_clk ) + USE SIGNAL ;
    - gated_rf ( u_clock.u_gate_rf.u_gate.u_icg GCLK ) ( u_clock.u_root B ) + USE SIGNAL ;
    - core ( u_clock.u_root Y ) ( clkbuf_0_root A ) + USE CLOCK ;
    - root ( clkbuf_0_root Y ) ( u_unit.u_gate.u_icg CLK ) ( u_unit.free$_DFF_P_ CLK ) ( u_mem.u_macro clk ) + USE CLOCK ;
    - unit_clock ( u_unit.u_gate.u_icg GCLK ) ( u_unit.held\[0\]$_DFF_P_ CLK ) ( u_unit.held\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - data_in ( PIN data_in ) ( hold1 A ) ( u_unit._10_ A ) + USE SIGNAL ;
    - late ( hold1 Y ) ( u_unit.held\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - mixed ( u_unit._10_ Y ) ( u_unit.held\[1\]$_DFF_P_ D ) ( u_unit.free$_DFF_P_ D ) ( u_mem.u_macro ce_in ) + USE SIGNAL ;
    - enable ( PIN enable ) ( u_unit.u_gate.u_icg ENA ) ( u_unit._10_ B ) + USE SIGNAL ;
END NETS
END DESIGN
