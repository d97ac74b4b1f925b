VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO RM_IHPSG13_1P_1024x64_c2_bm_bist
  CLASS BLOCK ;
  FOREIGN RM_IHPSG13_1P_1024x64_c2_bm_bist 0 0 ;
  ORIGIN 0 0 ;
  SIZE 784.48 BY 336.46 ;
  PIN A_CLK
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT 390.0 0 390.26 0.5 ;
    END
  END A_CLK
END RM_IHPSG13_1P_1024x64_c2_bm_bist

END LIBRARY
