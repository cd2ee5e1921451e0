VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO test_sram
  CLASS BLOCK ;
  SIZE 28.8 BY 15.12 ;
END test_sram

MACRO test_tap
  CLASS CORE WELLTAP ;
  SIZE 0.96 BY 3.78 ;
END test_tap

MACRO sg13g2_antennanp
  CLASS CORE ANTENNACELL ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
END sg13g2_antennanp

MACRO sg13g2_decap_4
  CLASS CORE SPACER ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_decap_4

MACRO sg13g2_fill_2
  CLASS CORE SPACER ;
  SIZE 0.96 BY 3.78 ;
END sg13g2_fill_2

MACRO sg13g2_buf_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_buf_1

MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.44 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_inv_1

MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nand2_1

MACRO sg13g2_nor2_1
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END sg13g2_nor2_1

MACRO sg13g2_dfrbp_1
  CLASS CORE ;
  SIZE 13.92 BY 3.78 ;
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN RESET_B
    DIRECTION INPUT ;
  END RESET_B
  PIN Q
    DIRECTION OUTPUT ;
  END Q
  PIN Q_N
    DIRECTION OUTPUT ;
  END Q_N
END sg13g2_dfrbp_1

MACRO sg13g2_dlygate4sd3_1
  CLASS CORE ;
  SIZE 4.32 BY 3.78 ;
  PIN A
    DIRECTION INPUT ;
  END A
  PIN X
    DIRECTION OUTPUT ;
  END X
END sg13g2_dlygate4sd3_1

MACRO sg13g2_slgcp_1
  CLASS CORE ;
  SIZE 8.16 BY 3.78 ;
  PIN GATE
    DIRECTION INPUT ;
  END GATE
  PIN SCE
    DIRECTION INPUT ;
  END SCE
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN GCLK
    DIRECTION OUTPUT ;
  END GCLK
END sg13g2_slgcp_1

MACRO sg13g2_tiehi
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_HI
    DIRECTION OUTPUT ;
  END L_HI
END sg13g2_tiehi

MACRO sg13g2_tielo
  CLASS CORE ;
  SIZE 1.92 BY 3.78 ;
  PIN L_LO
    DIRECTION OUTPUT ;
  END L_LO
END sg13g2_tielo

END LIBRARY
