VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250000 40000 ) ;
COMPONENTS 23 ;
    - u_pipe.stage_reg[0] sg13g2_sdfrbpq_1 + PLACED ( 10000 15120 ) N ;
    - u_pipe.stage_reg[1] sg13g2_sdfrbpq_1 + PLACED ( 26800 15120 ) N ;
    - u_pipe.stage_reg[2] sg13g2_sdfrbpq_1 + PLACED ( 43600 15120 ) N ;
    - u_pipe.stage_reg[3] sg13g2_sdfrbpq_1 + PLACED ( 60400 15120 ) N ;
    - u_pipe.stage_reg[4] sg13g2_sdfrbpq_1 + PLACED ( 77200 15120 ) N ;
    - u_pipe.stage_reg[5] sg13g2_sdfrbpq_1 + PLACED ( 94000 15120 ) N ;
    - u_pipe.stage_reg[6] sg13g2_sdfrbpq_1 + PLACED ( 110800 15120 ) N ;
    - u_pipe.stage_reg[7] sg13g2_sdfrbpq_1 + PLACED ( 127600 15120 ) N ;
    - _100_ sg13g2_nand2_1 + PLACED ( 144400 15120 ) N ;
    - _101_ sg13g2_nand2_1 + PLACED ( 146320 15120 ) N ;
    - _102_ sg13g2_nand2_1 + PLACED ( 148240 15120 ) N ;
    - _103_ sg13g2_nand2_1 + PLACED ( 150160 15120 ) N ;
    - _104_ sg13g2_nand2_1 + PLACED ( 152080 15120 ) N ;
    - _105_ sg13g2_nand2_1 + PLACED ( 154000 15120 ) N ;
    - _106_ sg13g2_nand2_1 + PLACED ( 155920 15120 ) N ;
    - _107_ sg13g2_nand2_1 + PLACED ( 157840 15120 ) N ;
    - _108_ sg13g2_nand2_1 + PLACED ( 159760 15120 ) N ;
    - _109_ sg13g2_nand2_1 + PLACED ( 161680 15120 ) N ;
    - rebuffer7 sg13g2_buf_1 + PLACED ( 163600 15120 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 165520 15120 ) N ;
    - FILLER_0_0 sg13g2_fill_4 + PLACED ( 167440 15120 ) N ;
    - spare_group0_buf0 sg13g2_buf_2 + PLACED ( 169360 15120 ) N ;
    - spare_group0_buf1 sg13g2_buf_4 + PLACED ( 171760 15120 ) N ;
END COMPONENTS
END DESIGN
