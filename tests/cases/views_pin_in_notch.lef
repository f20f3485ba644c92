# The L abstract with desc_data[0] drawn on the wrong side of the notch edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bte
  FOREIGN bte 0 0 ;
  CLASS BLOCK ;
  SIZE 273.24 BY 136.62 ;
  PIN desc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  163.944 68.4 164.444 68.424 ;
    END
  END desc_data[0]
  PIN cmpl_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.064 67.81 164.088 68.31 ;
    END
  END cmpl_data[0]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.44 136.12 55.464 136.62 ;
    END
  END core_clk
  PIN tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  272.74 0.096 273.24 0.12 ;
    END
  END tx_valid
  OBS
    LAYER OVERLAP ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
    LAYER LVTN ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
    LAYER LVTP ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
    LAYER SLVTN ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
    LAYER SLVTP ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
    LAYER M1 ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
    LAYER M2 ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
    LAYER M3 ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
    LAYER M4 ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
    LAYER M5 ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
    LAYER M6 ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
    LAYER M7 ;
     RECT  0 0 273.24 68.31 ;
     RECT  0 68.31 163.944 136.62 ;
  END
END bte
END LIBRARY
