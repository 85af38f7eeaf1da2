VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dmc
  CLASS BLOCK ;
  FOREIGN dmc 0 0 ;
  ORIGIN 0 0 ;
  SIZE 100 BY 100 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT 0 50 0.8 50.3 ;
    END
  END core_clk
  PIN host_rd_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT 20 99.2 20.3 100 ;
    END
  END host_rd_valid
  OBS
    LAYER met1 ;
      RECT 0 0 100 100 ;
  END
END dmc

END LIBRARY
