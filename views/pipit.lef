# generated-by: laypnr 0.25.0 source=a6fef608b6be
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pipit_chip
  FOREIGN pipit_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 2667 BY 2667 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  357 70 427 140 ;
    END
  END clk_core
  PIN event_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 1341 2597 1411 ;
    END
  END event_clk
  PIN event_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 327 2597 397 ;
    END
  END event_data[0]
  PIN event_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 1763 2597 1833 ;
    END
  END event_data[10]
  PIN event_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 1847 2597 1917 ;
    END
  END event_data[11]
  PIN event_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 2016 2597 2086 ;
    END
  END event_data[12]
  PIN event_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 2101 2597 2171 ;
    END
  END event_data[13]
  PIN event_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 2185 2597 2255 ;
    END
  END event_data[14]
  PIN event_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 2270 2597 2340 ;
    END
  END event_data[15]
  PIN event_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 412 2597 482 ;
    END
  END event_data[1]
  PIN event_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 496 2597 566 ;
    END
  END event_data[2]
  PIN event_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 581 2597 651 ;
    END
  END event_data[3]
  PIN event_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 665 2597 735 ;
    END
  END event_data[4]
  PIN event_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 834 2597 904 ;
    END
  END event_data[5]
  PIN event_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 918 2597 988 ;
    END
  END event_data[6]
  PIN event_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 1003 2597 1073 ;
    END
  END event_data[7]
  PIN event_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 1594 2597 1664 ;
    END
  END event_data[8]
  PIN event_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 1679 2597 1749 ;
    END
  END event_data[9]
  PIN event_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 1256 2597 1326 ;
    END
  END event_first
  PIN event_hold
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 1425 2597 1495 ;
    END
  END event_hold
  PIN event_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  2527 1172 2597 1242 ;
    END
  END event_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  937 70 1007 140 ;
    END
  END rst_n
  PIN sensor_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1387 140 1457 ;
    END
  END sensor_clk
  PIN sensor_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 329 140 399 ;
    END
  END sensor_data[0]
  PIN sensor_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1739 140 1809 ;
    END
  END sensor_data[10]
  PIN sensor_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1827 140 1897 ;
    END
  END sensor_data[11]
  PIN sensor_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1915 140 1985 ;
    END
  END sensor_data[12]
  PIN sensor_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 2092 140 2162 ;
    END
  END sensor_data[13]
  PIN sensor_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 2180 140 2250 ;
    END
  END sensor_data[14]
  PIN sensor_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 2268 140 2338 ;
    END
  END sensor_data[15]
  PIN sensor_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  357 2527 427 2597 ;
    END
  END sensor_data[16]
  PIN sensor_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  502 2527 572 2597 ;
    END
  END sensor_data[17]
  PIN sensor_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  647 2527 717 2597 ;
    END
  END sensor_data[18]
  PIN sensor_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  792 2527 862 2597 ;
    END
  END sensor_data[19]
  PIN sensor_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 417 140 487 ;
    END
  END sensor_data[1]
  PIN sensor_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  937 2527 1007 2597 ;
    END
  END sensor_data[20]
  PIN sensor_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1081 2527 1151 2597 ;
    END
  END sensor_data[21]
  PIN sensor_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1226 2527 1296 2597 ;
    END
  END sensor_data[22]
  PIN sensor_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1371 2527 1441 2597 ;
    END
  END sensor_data[23]
  PIN sensor_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 505 140 575 ;
    END
  END sensor_data[2]
  PIN sensor_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 593 140 663 ;
    END
  END sensor_data[3]
  PIN sensor_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 682 140 752 ;
    END
  END sensor_data[4]
  PIN sensor_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 858 140 928 ;
    END
  END sensor_data[5]
  PIN sensor_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 946 140 1016 ;
    END
  END sensor_data[6]
  PIN sensor_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1034 140 1104 ;
    END
  END sensor_data[7]
  PIN sensor_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1122 140 1192 ;
    END
  END sensor_data[8]
  PIN sensor_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1651 140 1721 ;
    END
  END sensor_data[9]
  PIN sensor_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1475 140 1545 ;
    END
  END sensor_frame
  PIN sensor_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  70 1299 140 1369 ;
    END
  END sensor_valid
  PIN spi_cs_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1660 70 1730 140 ;
    END
  END spi_cs_n
  PIN spi_miso
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1950 70 2020 140 ;
    END
  END spi_miso
  PIN spi_mosi
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1805 70 1875 140 ;
    END
  END spi_mosi
  PIN spi_sclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  502 70 572 140 ;
    END
  END spi_sclk
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1081 70 1151 140 ;
    END
  END test_mode
  PIN test_scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 210.000000 LAYER Metal5 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALAREA 5110.000000 LAYER TopMetal2 ;
    ANTENNAPARTIALMETALSIDEAREA 65.700000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.000000 LAYER TopMetal1 ;
    ANTENNAPARTIALMETALSIDEAREA 858.000000 LAYER TopMetal2 ;
    PORT
      LAYER Metal5 ;
        RECT  1516 70 1586 140 ;
    END
  END test_scan_en
  PIN IOVDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER Metal5 ;
        RECT  1226 70 1296 140 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  2527 750 2597 820 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  1805 2527 1875 2597 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  70 770 140 840 ;
    END
  END IOVDD
  PIN IOVSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER Metal5 ;
        RECT  1371 70 1441 140 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  2527 1932 2597 2002 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  1950 2527 2020 2597 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  70 2004 140 2074 ;
    END
  END IOVSS
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  330 2229.1 2336.88 2239.1 ;
        RECT  330 2129.1 2336.88 2139.1 ;
        RECT  330 2029.1 2336.88 2039.1 ;
        RECT  330 1929.1 2336.88 1939.1 ;
        RECT  330 1829.1 2336.88 1839.1 ;
        RECT  330 1729.1 2336.88 1739.1 ;
        RECT  330 1629.1 2336.88 1639.1 ;
        RECT  330 1529.1 2336.88 1539.1 ;
        RECT  330 1429.1 2336.88 1439.1 ;
        RECT  330 1329.1 2336.88 1339.1 ;
        RECT  330 1229.1 2336.88 1239.1 ;
        RECT  330 1129.1 2336.88 1139.1 ;
        RECT  330 1029.1 2336.88 1039.1 ;
        RECT  330 929.1 2336.88 939.1 ;
        RECT  330 829.1 2336.88 839.1 ;
        RECT  330 729.1 2336.88 739.1 ;
        RECT  330 629.1 2336.88 639.1 ;
        RECT  330 529.1 2336.88 539.1 ;
        RECT  330 429.1 2336.88 439.1 ;
      LAYER TopMetal1 ;
        RECT  2232 329.1 2238 2335.8 ;
        RECT  2132 329.1 2138 2335.8 ;
        RECT  2032 329.1 2038 2335.8 ;
        RECT  1932 329.1 1938 2335.8 ;
        RECT  1832 329.1 1838 2335.8 ;
        RECT  1732 329.1 1738 2335.8 ;
        RECT  1632 329.1 1638 2335.8 ;
        RECT  1532 329.1 1538 2335.8 ;
        RECT  1432 329.1 1438 2335.8 ;
        RECT  1332 329.1 1338 2335.8 ;
        RECT  1232 329.1 1238 2335.8 ;
        RECT  1132 329.1 1138 2335.8 ;
        RECT  1032 329.1 1038 2335.8 ;
        RECT  932 329.1 938 2335.8 ;
        RECT  832 329.1 838 2335.8 ;
        RECT  732 329.1 738 2335.8 ;
        RECT  632 329.1 638 2335.8 ;
        RECT  532 329.1 538 2335.8 ;
        RECT  432 329.1 438 2335.8 ;
      LAYER TopMetal2 ;
        RECT  330 2325.8 2336.88 2335.8 ;
        RECT  330 329.1 2336.88 339.1 ;
      LAYER TopMetal1 ;
        RECT  2326.88 329.1 2336.88 2335.8 ;
        RECT  330 329.1 340 2335.8 ;
      LAYER Metal5 ;
        RECT  2095 70 2165 140 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  647 70 717 140 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  2527 1087 2597 1157 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  2095 2527 2165 2597 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  1516 2527 1586 2597 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  70 1210 140 1280 ;
    END
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  330 2279.1 2336.88 2289.1 ;
        RECT  330 2179.1 2336.88 2189.1 ;
        RECT  330 2079.1 2336.88 2089.1 ;
        RECT  330 1979.1 2336.88 1989.1 ;
        RECT  330 1879.1 2336.88 1889.1 ;
        RECT  330 1779.1 2336.88 1789.1 ;
        RECT  330 1679.1 2336.88 1689.1 ;
        RECT  330 1579.1 2336.88 1589.1 ;
        RECT  330 1479.1 2336.88 1489.1 ;
        RECT  330 1379.1 2336.88 1389.1 ;
        RECT  330 1279.1 2336.88 1289.1 ;
        RECT  330 1179.1 2336.88 1189.1 ;
        RECT  330 1079.1 2336.88 1089.1 ;
        RECT  330 979.1 2336.88 989.1 ;
        RECT  330 879.1 2336.88 889.1 ;
        RECT  330 779.1 2336.88 789.1 ;
        RECT  330 679.1 2336.88 689.1 ;
        RECT  330 579.1 2336.88 589.1 ;
        RECT  330 479.1 2336.88 489.1 ;
        RECT  330 379.1 2336.88 389.1 ;
      LAYER TopMetal1 ;
        RECT  2282 329.1 2288 2335.8 ;
        RECT  2182 329.1 2188 2335.8 ;
        RECT  2082 329.1 2088 2335.8 ;
        RECT  1982 329.1 1988 2335.8 ;
        RECT  1882 329.1 1888 2335.8 ;
        RECT  1782 329.1 1788 2335.8 ;
        RECT  1682 329.1 1688 2335.8 ;
        RECT  1582 329.1 1588 2335.8 ;
        RECT  1482 329.1 1488 2335.8 ;
        RECT  1382 329.1 1388 2335.8 ;
        RECT  1282 329.1 1288 2335.8 ;
        RECT  1182 329.1 1188 2335.8 ;
        RECT  1082 329.1 1088 2335.8 ;
        RECT  982 329.1 988 2335.8 ;
        RECT  882 329.1 888 2335.8 ;
        RECT  782 329.1 788 2335.8 ;
        RECT  682 329.1 688 2335.8 ;
        RECT  582 329.1 588 2335.8 ;
        RECT  482 329.1 488 2335.8 ;
        RECT  382 329.1 388 2335.8 ;
      LAYER TopMetal2 ;
        RECT  346 2309.8 2320.88 2319.8 ;
        RECT  346 345.1 2320.88 355.1 ;
      LAYER TopMetal1 ;
        RECT  2310.88 345.1 2320.88 2319.8 ;
        RECT  346 345.1 356 2319.8 ;
      LAYER Metal5 ;
        RECT  2240 70 2310 140 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  792 70 862 140 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  2527 1510 2597 1580 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  2240 2527 2310 2597 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  1660 2527 1730 2597 ;
    END
    PORT
      LAYER Metal5 ;
        RECT  70 1563 140 1633 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 2667 2667 ;
    LAYER Metal2 ;
     RECT  0 0 2667 2667 ;
    LAYER Metal3 ;
     RECT  0 0 2667 2667 ;
    LAYER Metal4 ;
     RECT  0 0 2667 2667 ;
    LAYER Metal5 ;
     RECT  70 70 2597 2597 ;
    LAYER TopMetal1 ;
     RECT  0 0 2667 2667 ;
    LAYER TopMetal2 ;
     RECT  0 0 2667 2667 ;
  END
END pipit_chip
END LIBRARY
