# PLL abstract, written by make_views.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO edec_pll
  CLASS BLOCK ;
  FOREIGN edec_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 30.000 BY 30.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 1.920 29.712 1.944 30.000 ;
    END
  END ref_clk
  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.880 29.712 2.904 30.000 ;
    END
  END enable
  PIN div_r[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.840 29.712 3.864 30.000 ;
    END
  END div_r[0]
  PIN div_r[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.800 29.712 4.824 30.000 ;
    END
  END div_r[1]
  PIN div_r[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.760 29.712 5.784 30.000 ;
    END
  END div_r[2]
  PIN div_r[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.720 29.712 6.744 30.000 ;
    END
  END div_r[3]
  PIN div_r[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.680 29.712 7.704 30.000 ;
    END
  END div_r[4]
  PIN div_r[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.640 29.712 8.664 30.000 ;
    END
  END div_r[5]
  PIN div_f[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.600 29.712 9.624 30.000 ;
    END
  END div_f[0]
  PIN div_f[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.560 29.712 10.584 30.000 ;
    END
  END div_f[1]
  PIN div_f[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.520 29.712 11.544 30.000 ;
    END
  END div_f[2]
  PIN div_f[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.480 29.712 12.504 30.000 ;
    END
  END div_f[3]
  PIN div_f[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.440 29.712 13.464 30.000 ;
    END
  END div_f[4]
  PIN div_f[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.400 29.712 14.424 30.000 ;
    END
  END div_f[5]
  PIN div_f[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.360 29.712 15.384 30.000 ;
    END
  END div_f[6]
  PIN div_f[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.320 29.712 16.344 30.000 ;
    END
  END div_f[7]
  PIN div_f[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.280 29.712 17.304 30.000 ;
    END
  END div_f[8]
  PIN div_f[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.240 29.712 18.264 30.000 ;
    END
  END div_f[9]
  PIN div_f[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 19.200 29.712 19.224 30.000 ;
    END
  END div_f[10]
  PIN div_f[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20.160 29.712 20.184 30.000 ;
    END
  END div_f[11]
  PIN div_q[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 21.120 29.712 21.144 30.000 ;
    END
  END div_q[0]
  PIN div_q[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22.080 29.712 22.104 30.000 ;
    END
  END div_q[1]
  PIN div_q[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 23.040 29.712 23.064 30.000 ;
    END
  END div_q[2]
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 29.712 28.992 30.000 29.016 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.712 26.976 30.000 27.000 ;
    END
  END lock
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.000 4.200 30.000 5.800 ;
    END
    PORT
      LAYER M9 ;
        RECT 4.200 0.000 5.800 30.000 ;
    END
    PORT
      LAYER M8 ;
        RECT 0.000 14.200 30.000 15.800 ;
    END
    PORT
      LAYER M9 ;
        RECT 14.200 0.000 15.800 30.000 ;
    END
    PORT
      LAYER M8 ;
        RECT 0.000 24.200 30.000 25.800 ;
    END
    PORT
      LAYER M9 ;
        RECT 24.200 0.000 25.800 30.000 ;
    END
  END VDDPLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.000 9.200 30.000 10.800 ;
    END
    PORT
      LAYER M9 ;
        RECT 9.200 0.000 10.800 30.000 ;
    END
    PORT
      LAYER M8 ;
        RECT 0.000 19.200 30.000 20.800 ;
    END
    PORT
      LAYER M9 ;
        RECT 19.200 0.000 20.800 30.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 30.000 30.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 30.000 30.000 ;
  END
END edec_pll

END LIBRARY
