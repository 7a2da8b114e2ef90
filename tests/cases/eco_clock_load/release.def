VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
- u_buf BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- u_ff DFFHQNx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
- u_nand NAND2xp33_ASAP7_75t_R + PLACED ( 3000 2160 ) N ;
END COMPONENTS
NETS 3 ;
- clk_root ( u_buf A ) + USE CLOCK ;
- clk_leaf ( u_buf Y ) ( u_ff CLK ) + USE CLOCK ;
- n_data ( u_nand Y ) ( u_ff D ) + USE SIGNAL ;
END NETS
END DESIGN
