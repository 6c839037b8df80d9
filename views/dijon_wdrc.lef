VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dijon_wdrc
  FOREIGN dijon_wdrc 0 0 ;
  CLASS BLOCK ;
  SIZE 2947.68 BY 1855.98 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1047.8 0.72 1048 ;
    END
  END clk
  PIN m_axis_tdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1030.16 2947.68 1030.36 ;
    END
  END m_axis_tdata[0]
  PIN m_axis_tdata[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1038.56 2947.68 1038.76 ;
    END
  END m_axis_tdata[10]
  PIN m_axis_tdata[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1039.4 2947.68 1039.6 ;
    END
  END m_axis_tdata[11]
  PIN m_axis_tdata[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1040.24 2947.68 1040.44 ;
    END
  END m_axis_tdata[12]
  PIN m_axis_tdata[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1041.08 2947.68 1041.28 ;
    END
  END m_axis_tdata[13]
  PIN m_axis_tdata[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1041.92 2947.68 1042.12 ;
    END
  END m_axis_tdata[14]
  PIN m_axis_tdata[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1042.76 2947.68 1042.96 ;
    END
  END m_axis_tdata[15]
  PIN m_axis_tdata[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1031 2947.68 1031.2 ;
    END
  END m_axis_tdata[1]
  PIN m_axis_tdata[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1031.84 2947.68 1032.04 ;
    END
  END m_axis_tdata[2]
  PIN m_axis_tdata[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1032.68 2947.68 1032.88 ;
    END
  END m_axis_tdata[3]
  PIN m_axis_tdata[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1033.52 2947.68 1033.72 ;
    END
  END m_axis_tdata[4]
  PIN m_axis_tdata[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1034.36 2947.68 1034.56 ;
    END
  END m_axis_tdata[5]
  PIN m_axis_tdata[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1035.2 2947.68 1035.4 ;
    END
  END m_axis_tdata[6]
  PIN m_axis_tdata[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1036.04 2947.68 1036.24 ;
    END
  END m_axis_tdata[7]
  PIN m_axis_tdata[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1036.88 2947.68 1037.08 ;
    END
  END m_axis_tdata[8]
  PIN m_axis_tdata[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1037.72 2947.68 1037.92 ;
    END
  END m_axis_tdata[9]
  PIN m_axis_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2946.96 1047.8 2947.68 1048 ;
    END
  END m_axis_tvalid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1614.14 1855.26 1614.34 1855.98 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1617.02 1855.26 1617.22 1855.98 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1617.98 1855.26 1618.18 1855.98 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1618.94 1855.26 1619.14 1855.98 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1619.9 1855.26 1620.1 1855.98 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1620.86 1855.26 1621.06 1855.98 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1621.82 1855.26 1622.02 1855.98 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1622.78 1855.26 1622.98 1855.98 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1623.74 1855.26 1623.94 1855.98 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1611.26 1855.26 1611.46 1855.98 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1401.98 1855.26 1402.18 1855.98 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1402.94 1855.26 1403.14 1855.98 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1403.9 1855.26 1404.1 1855.98 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1404.86 1855.26 1405.06 1855.98 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1405.82 1855.26 1406.02 1855.98 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1406.78 1855.26 1406.98 1855.98 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1407.74 1855.26 1407.94 1855.98 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1408.7 1855.26 1408.9 1855.98 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1615.1 1855.26 1615.3 1855.98 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1616.06 1855.26 1616.26 1855.98 ;
    END
  END ring_rst_n
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 809.24 0.72 809.44 ;
    END
  END rst_n
  PIN s_axis_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 813.44 0.72 813.64 ;
    END
  END s_axis_tdata[0]
  PIN s_axis_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 821.84 0.72 822.04 ;
    END
  END s_axis_tdata[10]
  PIN s_axis_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 822.68 0.72 822.88 ;
    END
  END s_axis_tdata[11]
  PIN s_axis_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 823.52 0.72 823.72 ;
    END
  END s_axis_tdata[12]
  PIN s_axis_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 824.36 0.72 824.56 ;
    END
  END s_axis_tdata[13]
  PIN s_axis_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 825.2 0.72 825.4 ;
    END
  END s_axis_tdata[14]
  PIN s_axis_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 826.04 0.72 826.24 ;
    END
  END s_axis_tdata[15]
  PIN s_axis_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 814.28 0.72 814.48 ;
    END
  END s_axis_tdata[1]
  PIN s_axis_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 815.12 0.72 815.32 ;
    END
  END s_axis_tdata[2]
  PIN s_axis_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 815.96 0.72 816.16 ;
    END
  END s_axis_tdata[3]
  PIN s_axis_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 816.8 0.72 817 ;
    END
  END s_axis_tdata[4]
  PIN s_axis_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 817.64 0.72 817.84 ;
    END
  END s_axis_tdata[5]
  PIN s_axis_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 818.48 0.72 818.68 ;
    END
  END s_axis_tdata[6]
  PIN s_axis_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 819.32 0.72 819.52 ;
    END
  END s_axis_tdata[7]
  PIN s_axis_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 820.16 0.72 820.36 ;
    END
  END s_axis_tdata[8]
  PIN s_axis_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 821 0.72 821.2 ;
    END
  END s_axis_tdata[9]
  PIN s_axis_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 808.4 0.72 808.6 ;
    END
  END s_axis_tvalid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1330.94 0 1331.14 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1329.98 0 1330.18 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1329.02 0 1329.22 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1325.18 0 1325.38 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1331.9 0 1332.1 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1613.18 0 1613.38 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1617.02 0 1617.22 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1622.78 0 1622.98 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1326.14 0 1326.34 0.72 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1328.06 0 1328.26 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1327.1 0 1327.3 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1324.22 0 1324.42 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1616.06 0 1616.26 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1621.82 0 1622.02 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1620.86 0 1621.06 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1619.9 0 1620.1 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1618.94 0 1619.14 0.72 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1617.98 0 1618.18 0.72 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2895.38 10.71 2897.58 1844.86 ;
        RECT  2844.98 10.71 2847.18 1844.86 ;
        RECT  2794.58 10.71 2796.78 1844.86 ;
        RECT  2744.18 10.71 2746.38 1844.86 ;
        RECT  2693.78 11.12 2695.98 1844.86 ;
        RECT  2643.38 11.12 2645.58 1844.86 ;
        RECT  2592.98 11.12 2595.18 1844.86 ;
        RECT  2542.58 11.12 2544.78 1844.86 ;
        RECT  2492.18 11.12 2494.38 1844.86 ;
        RECT  2441.78 11.12 2443.98 1844.86 ;
        RECT  2391.38 11.12 2393.58 1844.86 ;
        RECT  2340.98 11.12 2343.18 1844.86 ;
        RECT  2290.58 11.12 2292.78 1844.86 ;
        RECT  2240.18 10.71 2242.38 1844.86 ;
        RECT  2189.78 10.71 2191.98 1844.86 ;
        RECT  2139.38 10.71 2141.58 1844.86 ;
        RECT  2088.98 10.71 2091.18 1844.86 ;
        RECT  2038.58 10.71 2040.78 1844.86 ;
        RECT  1988.18 10.71 1990.38 1844.86 ;
        RECT  1937.78 10.71 1939.98 1844.86 ;
        RECT  1887.38 10.71 1889.58 1844.86 ;
        RECT  1836.98 10.71 1839.18 1844.86 ;
        RECT  1786.58 10.71 1788.78 1844.86 ;
        RECT  1736.18 10.71 1738.38 1844.86 ;
        RECT  1685.78 10.71 1687.98 1844.86 ;
        RECT  1635.38 10.71 1637.58 1844.86 ;
        RECT  1584.98 10.71 1587.18 1844.86 ;
        RECT  1534.58 10.71 1536.78 1844.86 ;
        RECT  1484.18 10.71 1486.38 1844.86 ;
        RECT  1433.78 10.71 1435.98 1844.86 ;
        RECT  1383.38 10.71 1385.58 1844.86 ;
        RECT  1332.98 10.71 1335.18 1844.86 ;
        RECT  1282.58 10.71 1284.78 1844.86 ;
        RECT  1232.18 10.71 1234.38 1844.86 ;
        RECT  1181.78 10.71 1183.98 1844.86 ;
        RECT  1131.38 10.71 1133.58 1844.86 ;
        RECT  1080.98 10.71 1083.18 1844.86 ;
        RECT  1030.58 10.71 1032.78 1844.86 ;
        RECT  980.18 10.71 982.38 1844.86 ;
        RECT  929.78 10.71 931.98 1844.86 ;
        RECT  879.38 10.71 881.58 1844.86 ;
        RECT  828.98 10.71 831.18 1844.86 ;
        RECT  778.58 10.71 780.78 1844.86 ;
        RECT  728.18 10.71 730.38 1844.86 ;
        RECT  677.78 10.71 679.98 1844.86 ;
        RECT  627.38 11.12 629.58 1844.86 ;
        RECT  576.98 11.12 579.18 1844.86 ;
        RECT  526.58 11.12 528.78 1844.86 ;
        RECT  476.18 11.12 478.38 1844.86 ;
        RECT  425.78 11.12 427.98 1844.86 ;
        RECT  375.38 11.12 377.58 1844.86 ;
        RECT  324.98 11.12 327.18 1844.86 ;
        RECT  274.58 11.12 276.78 1844.86 ;
        RECT  224.18 10.71 226.38 1844.86 ;
        RECT  173.78 10.71 175.98 1844.86 ;
        RECT  123.38 10.71 125.58 1844.86 ;
        RECT  72.98 10.71 75.18 1844.86 ;
        RECT  22.58 10.71 24.78 1844.86 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2920.58 11.12 2922.78 1845.27 ;
        RECT  2870.18 11.12 2872.38 1845.27 ;
        RECT  2819.78 11.12 2821.98 1845.27 ;
        RECT  2769.38 11.12 2771.58 1845.27 ;
        RECT  2718.98 11.12 2721.18 1845.27 ;
        RECT  2668.58 11.12 2670.78 1844.86 ;
        RECT  2618.18 11.12 2620.38 1844.86 ;
        RECT  2567.78 11.12 2569.98 1844.86 ;
        RECT  2517.38 11.12 2519.58 1844.86 ;
        RECT  2466.98 11.12 2469.18 1844.86 ;
        RECT  2416.58 11.12 2418.78 1844.86 ;
        RECT  2366.18 11.12 2368.38 1844.86 ;
        RECT  2315.78 11.12 2317.98 1844.86 ;
        RECT  2265.38 11.12 2267.58 1845.27 ;
        RECT  2214.98 11.12 2217.18 1845.27 ;
        RECT  2164.58 11.12 2166.78 1845.27 ;
        RECT  2114.18 11.12 2116.38 1845.27 ;
        RECT  2063.78 11.12 2065.98 1845.27 ;
        RECT  2013.38 11.12 2015.58 1845.27 ;
        RECT  1962.98 11.12 1965.18 1845.27 ;
        RECT  1912.58 11.12 1914.78 1845.27 ;
        RECT  1862.18 11.12 1864.38 1845.27 ;
        RECT  1811.78 11.12 1813.98 1845.27 ;
        RECT  1761.38 11.12 1763.58 1845.27 ;
        RECT  1710.98 11.12 1713.18 1845.27 ;
        RECT  1660.58 11.12 1662.78 1845.27 ;
        RECT  1610.18 11.12 1612.38 1845.27 ;
        RECT  1559.78 11.12 1561.98 1845.27 ;
        RECT  1509.38 11.12 1511.58 1845.27 ;
        RECT  1458.98 11.12 1461.18 1845.27 ;
        RECT  1408.58 11.12 1410.78 1845.27 ;
        RECT  1358.18 11.12 1360.38 1845.27 ;
        RECT  1307.78 11.12 1309.98 1845.27 ;
        RECT  1257.38 11.12 1259.58 1845.27 ;
        RECT  1206.98 11.12 1209.18 1845.27 ;
        RECT  1156.58 11.12 1158.78 1845.27 ;
        RECT  1106.18 11.12 1108.38 1845.27 ;
        RECT  1055.78 11.12 1057.98 1845.27 ;
        RECT  1005.38 11.12 1007.58 1845.27 ;
        RECT  954.98 11.12 957.18 1845.27 ;
        RECT  904.58 11.12 906.78 1845.27 ;
        RECT  854.18 11.12 856.38 1845.27 ;
        RECT  803.78 11.12 805.98 1845.27 ;
        RECT  753.38 11.12 755.58 1845.27 ;
        RECT  702.98 11.12 705.18 1845.27 ;
        RECT  652.58 11.12 654.78 1844.86 ;
        RECT  602.18 11.12 604.38 1844.86 ;
        RECT  551.78 11.12 553.98 1844.86 ;
        RECT  501.38 11.12 503.58 1844.86 ;
        RECT  450.98 11.12 453.18 1844.86 ;
        RECT  400.58 11.12 402.78 1844.86 ;
        RECT  350.18 11.12 352.38 1844.86 ;
        RECT  299.78 11.12 301.98 1844.86 ;
        RECT  249.38 11.12 251.58 1845.27 ;
        RECT  198.98 11.12 201.18 1845.27 ;
        RECT  148.58 11.12 150.78 1845.27 ;
        RECT  98.18 11.12 100.38 1845.27 ;
        RECT  47.78 11.12 49.98 1845.27 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2947.68 1855.98 ;
    LAYER Metal2 ;
     RECT  0 0 2947.68 1855.98 ;
    LAYER Metal3 ;
     RECT  0 0 2947.68 1855.98 ;
    LAYER Metal4 ;
     RECT  0 0 2947.68 1855.98 ;
    LAYER Metal5 ;
     RECT  0 0 2947.68 1855.98 ;
    LAYER TopMetal1 ;
     RECT  0 0 2947.68 1855.98 ;
  END
END dijon_wdrc
END LIBRARY
