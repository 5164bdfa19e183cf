VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO batam_pcs
  FOREIGN batam_pcs 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 16 ;
  PIN axi_clk_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12 15.904 12.024 16 ;
    END
  END axi_clk_out
  PIN axi_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9 0 9.024 0.096 ;
    END
  END axi_rst_n
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10 0 10.024 0.096 ;
    END
  END clk
  PIN cw_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.904 4 20 4.024 ;
    END
  END cw_valid
  PIN dec_rpt_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.904 8 20 8.024 ;
    END
  END dec_rpt_valid
  PIN gb_data0[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4 0.096 4.024 ;
    END
  END gb_data0[0]
  PIN gb_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  3 6 3.096 6.024 ;
    END
  END gb_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8 0 8.024 0.096 ;
    END
  END rst_n
  PIN s_axi_awvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4 15.904 4.024 16 ;
    END
  END s_axi_awvalid
  PIN s_axi_bresp[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5 15.904 5.024 16 ;
    END
  END s_axi_bresp[0]
  PIN s_axi_bresp[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 15.904 6.024 16 ;
    END
  END s_axi_bresp[1]
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4 0 4.024 0.096 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5 0 5.024 0.096 ;
    END
  END scan_in[0]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.024 0.096 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7 0 7.024 0.096 ;
    END
  END scan_out[0]
  PIN trn_req_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16 15.904 16.024 16 ;
    END
  END trn_req_ready
  PIN trn_req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17 15.904 17.024 16 ;
    END
  END trn_req_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  3.888 2.151 4.432 13.849 ;
        RECT  13.888 2.151 14.432 13.849 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  4.976 2.151 5.52 13.849 ;
        RECT  14.976 2.151 15.52 13.849 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 16 ;
  END
END batam_pcs

END LIBRARY
