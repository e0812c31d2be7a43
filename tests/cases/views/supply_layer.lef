# Written by tests/cases/views/make_cases.py: VDD on TopMetal1 instead of TopMetal2
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mte
  FOREIGN mte 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 140 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 70 2 70.4 ;
    END
  END clk_core
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 60 0.72 60.2 ;
    END
  END rst_core_n
  PIN rf_iq[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 100 0.72 100.2 ;
    END
  END rf_iq[0]
  PIN rf_iq[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 101 0.72 101.2 ;
    END
  END rf_iq[1]
  PIN dsp_report_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 20 100 20.2 ;
    END
  END dsp_report_ready
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 22 100 22.2 ;
    END
  END ring_out_valid
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 24 100 24.2 ;
    END
  END clk_ring
  PIN shm_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40 139.28 40.2 140 ;
    END
  END shm_in_valid
  PIN shm_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40 0 40.2 0.72 ;
    END
  END shm_out_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  60 0 60.2 0.72 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  0 30 100 32.2 ;
        RECT  0 105.6 100 107.8 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 50 100 52.2 ;
        RECT  0 125.6 100 127.8 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
        RECT  0 0 100 140 ;
    LAYER Metal2 ;
        RECT  0 0 100 140 ;
    LAYER Metal3 ;
        RECT  0 0 100 140 ;
    LAYER Metal4 ;
        RECT  0 0 100 140 ;
    LAYER Metal5 ;
        RECT  0 0 100 140 ;
    LAYER TopMetal1 ;
        RECT  0 0 100 140 ;
    LAYER TopMetal2 ;
        RECT  0 0 100 140 ;
  END
END mte
END LIBRARY
