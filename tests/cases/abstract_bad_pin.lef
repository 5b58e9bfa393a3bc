VERSION 5.8 ;
MACRO alkalurops_cal
  CLASS BLOCK ;
  SIZE 185.058 BY 123.66 ;
  PIN adc_valid
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 73.728 0.084 73.752 ;
    END
  END adc_valid
  PIN chz_valid
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT  184.974 61.384 185.058 61.408 ;
    END
  END chz_valid
  OBS
    LAYER M1 ;
      RECT 0.54 0.54 184.518 123.12 ;
  END
END alkalurops_cal
