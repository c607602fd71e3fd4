# The antenna check must reject this abstract: in_valid carries a diffusion
# area but no gate area, and out_data[1] has lost its diffusion area.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO gsd_partition
  FOREIGN gsd_partition 0 0 ;
  CLASS BLOCK ;
  SIZE 2361.12 BY 1183.14 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal5 ;
    PORT
      LAYER Metal5 ;
        RECT  1180.2 0 1180.6 0.8 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 6.417000 LAYER Metal3 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 600.08 0.72 600.28 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 7.181000 LAYER Metal3 ;
    ANTENNADIFFAREA 0.677200 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  2360.4 532.88 2361.12 533.08 ;
    END
  END out_data[0]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 6.223900 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  2360.4 532.04 2361.12 532.24 ;
    END
  END out_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  18.9 3.15 21.1 1179.99 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  56.7 3.15 58.9 1179.99 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2361.12 1183.14 ;
  END
END gsd_partition

END LIBRARY
