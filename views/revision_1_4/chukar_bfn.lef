# chukar_bfn.lef : abstract of chukar_bfn, written by flow/views.tcl from 6_4_eco
# Antenna areas of each signal pin are the sums over the cells on its net.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO chukar_bfn
  FOREIGN chukar_bfn 0 0 ;
  CLASS BLOCK ;
  SIZE 3191.04 BY 631.26 ;
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 319.94 0.72 320.14 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 313.22 0.72 313.42 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 311.54 0.72 311.74 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 314.9 0.72 315.1 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 316.58 0.72 316.78 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 314.06 0.72 314.26 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 318.26 0.72 318.46 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 312.38 0.72 312.58 ;
    END
  END scan_out[7]
  PIN beam_out_beam[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1576.7 0 1576.9 0.72 ;
    END
  END beam_out_beam[0]
  PIN beam_out_beam[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1611.26 0 1611.46 0.72 ;
    END
  END beam_out_beam[1]
  PIN beam_out_beam[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1605.5 0 1605.7 0.72 ;
    END
  END beam_out_beam[2]
  PIN beam_out_beam[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1593.98 0 1594.18 0.72 ;
    END
  END beam_out_beam[3]
  PIN beam_out_beam[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1593.02 0 1593.22 0.72 ;
    END
  END beam_out_beam[4]
  PIN beam_out_beam[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1606.46 0 1606.66 0.72 ;
    END
  END beam_out_beam[5]
  PIN beam_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1596.86 0 1597.06 0.72 ;
    END
  END beam_out_data[0]
  PIN beam_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1591.1 0 1591.3 0.72 ;
    END
  END beam_out_data[10]
  PIN beam_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1590.14 0 1590.34 0.72 ;
    END
  END beam_out_data[11]
  PIN beam_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1589.18 0 1589.38 0.72 ;
    END
  END beam_out_data[12]
  PIN beam_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1607.42 0 1607.62 0.72 ;
    END
  END beam_out_data[13]
  PIN beam_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1588.22 0 1588.42 0.72 ;
    END
  END beam_out_data[14]
  PIN beam_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1614.14 0 1614.34 0.72 ;
    END
  END beam_out_data[15]
  PIN beam_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1612.22 0 1612.42 0.72 ;
    END
  END beam_out_data[16]
  PIN beam_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1598.78 0 1598.98 0.72 ;
    END
  END beam_out_data[17]
  PIN beam_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1608.38 0 1608.58 0.72 ;
    END
  END beam_out_data[18]
  PIN beam_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1586.3 0 1586.5 0.72 ;
    END
  END beam_out_data[19]
  PIN beam_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1583.42 0 1583.62 0.72 ;
    END
  END beam_out_data[1]
  PIN beam_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1599.74 0 1599.94 0.72 ;
    END
  END beam_out_data[20]
  PIN beam_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1615.1 0 1615.3 0.72 ;
    END
  END beam_out_data[21]
  PIN beam_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1581.5 0 1581.7 0.72 ;
    END
  END beam_out_data[22]
  PIN beam_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1580.54 0 1580.74 0.72 ;
    END
  END beam_out_data[23]
  PIN beam_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1609.34 0 1609.54 0.72 ;
    END
  END beam_out_data[24]
  PIN beam_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1595.9 0 1596.1 0.72 ;
    END
  END beam_out_data[25]
  PIN beam_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1613.18 0 1613.38 0.72 ;
    END
  END beam_out_data[26]
  PIN beam_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1578.62 0 1578.82 0.72 ;
    END
  END beam_out_data[27]
  PIN beam_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1601.66 0 1601.86 0.72 ;
    END
  END beam_out_data[28]
  PIN beam_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1592.06 0 1592.26 0.72 ;
    END
  END beam_out_data[29]
  PIN beam_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1577.66 0 1577.86 0.72 ;
    END
  END beam_out_data[2]
  PIN beam_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1594.94 0 1595.14 0.72 ;
    END
  END beam_out_data[30]
  PIN beam_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1602.62 0 1602.82 0.72 ;
    END
  END beam_out_data[31]
  PIN beam_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1582.46 0 1582.66 0.72 ;
    END
  END beam_out_data[3]
  PIN beam_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1610.3 0 1610.5 0.72 ;
    END
  END beam_out_data[4]
  PIN beam_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1579.58 0 1579.78 0.72 ;
    END
  END beam_out_data[5]
  PIN beam_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1603.58 0 1603.78 0.72 ;
    END
  END beam_out_data[6]
  PIN beam_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1575.74 0 1575.94 0.72 ;
    END
  END beam_out_data[7]
  PIN beam_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1587.26 0 1587.46 0.72 ;
    END
  END beam_out_data[8]
  PIN beam_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1600.7 0 1600.9 0.72 ;
    END
  END beam_out_data[9]
  PIN beam_out_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1604.54 0 1604.74 0.72 ;
    END
  END beam_out_last
  PIN beam_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1585.34 0 1585.54 0.72 ;
    END
  END beam_out_ready
  PIN beam_out_type
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1597.82 0 1598.02 0.72 ;
    END
  END beam_out_type
  PIN beam_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1584.38 0 1584.58 0.72 ;
    END
  END beam_out_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1.4508 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 504.32 0.72 504.52 ;
    END
  END clk
  PIN feed_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1612.22 630.54 1612.42 631.26 ;
    END
  END feed_in_data[0]
  PIN feed_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1594.94 630.54 1595.14 631.26 ;
    END
  END feed_in_data[10]
  PIN feed_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1579.58 630.54 1579.78 631.26 ;
    END
  END feed_in_data[11]
  PIN feed_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1581.5 630.54 1581.7 631.26 ;
    END
  END feed_in_data[12]
  PIN feed_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1597.82 630.54 1598.02 631.26 ;
    END
  END feed_in_data[13]
  PIN feed_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1598.78 630.54 1598.98 631.26 ;
    END
  END feed_in_data[14]
  PIN feed_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1593.98 630.54 1594.18 631.26 ;
    END
  END feed_in_data[15]
  PIN feed_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1585.34 630.54 1585.54 631.26 ;
    END
  END feed_in_data[16]
  PIN feed_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1600.7 630.54 1600.9 631.26 ;
    END
  END feed_in_data[17]
  PIN feed_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1591.1 630.54 1591.3 631.26 ;
    END
  END feed_in_data[18]
  PIN feed_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1593.02 630.54 1593.22 631.26 ;
    END
  END feed_in_data[19]
  PIN feed_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1578.62 630.54 1578.82 631.26 ;
    END
  END feed_in_data[1]
  PIN feed_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1584.38 630.54 1584.58 631.26 ;
    END
  END feed_in_data[20]
  PIN feed_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1604.54 630.54 1604.74 631.26 ;
    END
  END feed_in_data[21]
  PIN feed_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1592.06 630.54 1592.26 631.26 ;
    END
  END feed_in_data[22]
  PIN feed_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1605.5 630.54 1605.7 631.26 ;
    END
  END feed_in_data[23]
  PIN feed_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1606.46 630.54 1606.66 631.26 ;
    END
  END feed_in_data[24]
  PIN feed_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1580.54 630.54 1580.74 631.26 ;
    END
  END feed_in_data[25]
  PIN feed_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1583.42 630.54 1583.62 631.26 ;
    END
  END feed_in_data[26]
  PIN feed_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1596.86 630.54 1597.06 631.26 ;
    END
  END feed_in_data[27]
  PIN feed_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1603.58 630.54 1603.78 631.26 ;
    END
  END feed_in_data[28]
  PIN feed_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1609.34 630.54 1609.54 631.26 ;
    END
  END feed_in_data[29]
  PIN feed_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1590.14 630.54 1590.34 631.26 ;
    END
  END feed_in_data[2]
  PIN feed_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1599.74 630.54 1599.94 631.26 ;
    END
  END feed_in_data[30]
  PIN feed_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1608.38 630.54 1608.58 631.26 ;
    END
  END feed_in_data[31]
  PIN feed_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1595.9 630.54 1596.1 631.26 ;
    END
  END feed_in_data[3]
  PIN feed_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1589.18 630.54 1589.38 631.26 ;
    END
  END feed_in_data[4]
  PIN feed_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1610.3 630.54 1610.5 631.26 ;
    END
  END feed_in_data[5]
  PIN feed_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1588.22 630.54 1588.42 631.26 ;
    END
  END feed_in_data[6]
  PIN feed_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1601.66 630.54 1601.86 631.26 ;
    END
  END feed_in_data[7]
  PIN feed_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1586.3 630.54 1586.5 631.26 ;
    END
  END feed_in_data[8]
  PIN feed_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1582.46 630.54 1582.66 631.26 ;
    END
  END feed_in_data[9]
  PIN feed_in_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1611.26 630.54 1611.46 631.26 ;
    END
  END feed_in_last
  PIN feed_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1607.42 630.54 1607.62 631.26 ;
    END
  END feed_in_ready
  PIN feed_in_type
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 4.0308 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1587.26 630.54 1587.46 631.26 ;
    END
  END feed_in_type
  PIN feed_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1602.62 630.54 1602.82 631.26 ;
    END
  END feed_in_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 315.74 0.72 315.94 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1.4508 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 319.1 0.72 319.3 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 503.48 0.72 503.68 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 502.64 0.72 502.84 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 501.8 0.72 502 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 500.96 0.72 501.16 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 500.12 0.72 500.32 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 499.28 0.72 499.48 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 498.44 0.72 498.64 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 497.6 0.72 497.8 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 317.42 0.72 317.62 ;
    END
  END scan_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3140.6 629.62 3143.8 631.26 ;
        RECT  3140.6 0 3143.8 1.64 ;
        RECT  3140.6 0 3143.8 631.26 ;
        RECT  3090.2 629.62 3093.4 631.26 ;
        RECT  3090.2 0 3093.4 1.64 ;
        RECT  3090.2 0 3093.4 631.26 ;
        RECT  3039.8 629.62 3043 631.26 ;
        RECT  3039.8 0 3043 1.64 ;
        RECT  3039.8 0 3043 631.26 ;
        RECT  2989.4 629.62 2992.6 631.26 ;
        RECT  2989.4 0 2992.6 1.64 ;
        RECT  2989.4 0 2992.6 631.26 ;
        RECT  2939 629.62 2942.2 631.26 ;
        RECT  2939 0 2942.2 1.64 ;
        RECT  2939 0 2942.2 631.26 ;
        RECT  2888.6 629.62 2891.8 631.26 ;
        RECT  2888.6 0 2891.8 1.64 ;
        RECT  2888.6 0 2891.8 631.26 ;
        RECT  2838.2 629.62 2841.4 631.26 ;
        RECT  2838.2 0 2841.4 1.64 ;
        RECT  2838.2 0 2841.4 631.26 ;
        RECT  2787.8 629.62 2791 631.26 ;
        RECT  2787.8 0 2791 1.64 ;
        RECT  2787.8 0 2791 631.26 ;
        RECT  2737.4 629.62 2740.6 631.26 ;
        RECT  2737.4 0 2740.6 1.64 ;
        RECT  2737.4 0 2740.6 631.26 ;
        RECT  2687 629.62 2690.2 631.26 ;
        RECT  2687 0 2690.2 1.64 ;
        RECT  2687 0 2690.2 631.26 ;
        RECT  2636.6 629.62 2639.8 631.26 ;
        RECT  2636.6 0 2639.8 1.64 ;
        RECT  2636.6 0 2639.8 631.26 ;
        RECT  2586.2 629.62 2589.4 631.26 ;
        RECT  2586.2 0 2589.4 1.64 ;
        RECT  2586.2 0 2589.4 631.26 ;
        RECT  2535.8 629.62 2539 631.26 ;
        RECT  2535.8 0 2539 1.64 ;
        RECT  2535.8 0 2539 631.26 ;
        RECT  2485.4 629.62 2488.6 631.26 ;
        RECT  2485.4 0 2488.6 1.64 ;
        RECT  2485.4 0 2488.6 631.26 ;
        RECT  2435 629.62 2438.2 631.26 ;
        RECT  2435 0 2438.2 1.64 ;
        RECT  2435 0 2438.2 631.26 ;
        RECT  2384.6 629.62 2387.8 631.26 ;
        RECT  2384.6 0 2387.8 1.64 ;
        RECT  2384.6 0 2387.8 631.26 ;
        RECT  2334.2 629.62 2337.4 631.26 ;
        RECT  2334.2 0 2337.4 1.64 ;
        RECT  2334.2 0 2337.4 631.26 ;
        RECT  2283.8 629.62 2287 631.26 ;
        RECT  2283.8 0 2287 1.64 ;
        RECT  2283.8 0 2287 631.26 ;
        RECT  2233.4 629.62 2236.6 631.26 ;
        RECT  2233.4 0 2236.6 1.64 ;
        RECT  2233.4 0 2236.6 631.26 ;
        RECT  2183 629.62 2186.2 631.26 ;
        RECT  2183 0 2186.2 1.64 ;
        RECT  2183 0 2186.2 631.26 ;
        RECT  2132.6 629.62 2135.8 631.26 ;
        RECT  2132.6 0 2135.8 1.64 ;
        RECT  2132.6 0 2135.8 631.26 ;
        RECT  2082.2 629.62 2085.4 631.26 ;
        RECT  2082.2 0 2085.4 1.64 ;
        RECT  2082.2 0 2085.4 631.26 ;
        RECT  2031.8 629.62 2035 631.26 ;
        RECT  2031.8 0 2035 1.64 ;
        RECT  2031.8 0 2035 631.26 ;
        RECT  1981.4 629.62 1984.6 631.26 ;
        RECT  1981.4 0 1984.6 1.64 ;
        RECT  1981.4 0 1984.6 631.26 ;
        RECT  1931 629.62 1934.2 631.26 ;
        RECT  1931 0 1934.2 1.64 ;
        RECT  1931 0 1934.2 631.26 ;
        RECT  1880.6 629.62 1883.8 631.26 ;
        RECT  1880.6 0 1883.8 1.64 ;
        RECT  1880.6 0 1883.8 631.26 ;
        RECT  1830.2 629.62 1833.4 631.26 ;
        RECT  1830.2 0 1833.4 1.64 ;
        RECT  1830.2 0 1833.4 631.26 ;
        RECT  1779.8 629.62 1783 631.26 ;
        RECT  1779.8 0 1783 1.64 ;
        RECT  1779.8 0 1783 631.26 ;
        RECT  1729.4 629.62 1732.6 631.26 ;
        RECT  1729.4 0 1732.6 1.64 ;
        RECT  1729.4 0 1732.6 631.26 ;
        RECT  1679 629.62 1682.2 631.26 ;
        RECT  1679 0 1682.2 1.64 ;
        RECT  1679 0 1682.2 631.26 ;
        RECT  1628.6 629.62 1631.8 631.26 ;
        RECT  1628.6 0 1631.8 1.64 ;
        RECT  1628.6 0 1631.8 631.26 ;
        RECT  1578.2 629.62 1581.4 631.26 ;
        RECT  1578.2 0 1581.4 1.64 ;
        RECT  1578.2 0 1581.4 631.26 ;
        RECT  1527.8 629.62 1531 631.26 ;
        RECT  1527.8 0 1531 1.64 ;
        RECT  1527.8 0 1531 631.26 ;
        RECT  1477.4 629.62 1480.6 631.26 ;
        RECT  1477.4 0 1480.6 1.64 ;
        RECT  1477.4 0 1480.6 631.26 ;
        RECT  1427 629.62 1430.2 631.26 ;
        RECT  1427 0 1430.2 1.64 ;
        RECT  1427 0 1430.2 631.26 ;
        RECT  1376.6 629.62 1379.8 631.26 ;
        RECT  1376.6 0 1379.8 1.64 ;
        RECT  1376.6 0 1379.8 631.26 ;
        RECT  1326.2 629.62 1329.4 631.26 ;
        RECT  1326.2 0 1329.4 1.64 ;
        RECT  1326.2 0 1329.4 631.26 ;
        RECT  1275.8 629.62 1279 631.26 ;
        RECT  1275.8 0 1279 1.64 ;
        RECT  1275.8 0 1279 631.26 ;
        RECT  1225.4 629.62 1228.6 631.26 ;
        RECT  1225.4 0 1228.6 1.64 ;
        RECT  1225.4 0 1228.6 631.26 ;
        RECT  1175 629.62 1178.2 631.26 ;
        RECT  1175 0 1178.2 1.64 ;
        RECT  1175 0 1178.2 631.26 ;
        RECT  1124.6 629.62 1127.8 631.26 ;
        RECT  1124.6 0 1127.8 1.64 ;
        RECT  1124.6 0 1127.8 631.26 ;
        RECT  1074.2 629.62 1077.4 631.26 ;
        RECT  1074.2 0 1077.4 1.64 ;
        RECT  1074.2 0 1077.4 631.26 ;
        RECT  1023.8 629.62 1027 631.26 ;
        RECT  1023.8 0 1027 1.64 ;
        RECT  1023.8 0 1027 631.26 ;
        RECT  973.4 629.62 976.6 631.26 ;
        RECT  973.4 0 976.6 1.64 ;
        RECT  973.4 0 976.6 631.26 ;
        RECT  923 629.62 926.2 631.26 ;
        RECT  923 0 926.2 1.64 ;
        RECT  923 0 926.2 631.26 ;
        RECT  872.6 629.62 875.8 631.26 ;
        RECT  872.6 0 875.8 1.64 ;
        RECT  872.6 0 875.8 631.26 ;
        RECT  822.2 629.62 825.4 631.26 ;
        RECT  822.2 0 825.4 1.64 ;
        RECT  822.2 0 825.4 631.26 ;
        RECT  771.8 629.62 775 631.26 ;
        RECT  771.8 0 775 1.64 ;
        RECT  771.8 0 775 631.26 ;
        RECT  721.4 629.62 724.6 631.26 ;
        RECT  721.4 0 724.6 1.64 ;
        RECT  721.4 0 724.6 631.26 ;
        RECT  671 629.62 674.2 631.26 ;
        RECT  671 0 674.2 1.64 ;
        RECT  671 0 674.2 631.26 ;
        RECT  620.6 629.62 623.8 631.26 ;
        RECT  620.6 0 623.8 1.64 ;
        RECT  620.6 0 623.8 631.26 ;
        RECT  570.2 629.62 573.4 631.26 ;
        RECT  570.2 0 573.4 1.64 ;
        RECT  570.2 0 573.4 631.26 ;
        RECT  519.8 629.62 523 631.26 ;
        RECT  519.8 0 523 1.64 ;
        RECT  519.8 0 523 631.26 ;
        RECT  469.4 629.62 472.6 631.26 ;
        RECT  469.4 0 472.6 1.64 ;
        RECT  469.4 0 472.6 631.26 ;
        RECT  419 629.62 422.2 631.26 ;
        RECT  419 0 422.2 1.64 ;
        RECT  419 0 422.2 631.26 ;
        RECT  368.6 629.62 371.8 631.26 ;
        RECT  368.6 0 371.8 1.64 ;
        RECT  368.6 0 371.8 631.26 ;
        RECT  318.2 629.62 321.4 631.26 ;
        RECT  318.2 0 321.4 1.64 ;
        RECT  318.2 0 321.4 631.26 ;
        RECT  267.8 629.62 271 631.26 ;
        RECT  267.8 0 271 1.64 ;
        RECT  267.8 0 271 631.26 ;
        RECT  217.4 629.62 220.6 631.26 ;
        RECT  217.4 0 220.6 1.64 ;
        RECT  217.4 0 220.6 631.26 ;
        RECT  167 629.62 170.2 631.26 ;
        RECT  167 0 170.2 1.64 ;
        RECT  167 0 170.2 631.26 ;
        RECT  116.6 629.62 119.8 631.26 ;
        RECT  116.6 0 119.8 1.64 ;
        RECT  116.6 0 119.8 631.26 ;
        RECT  66.2 629.62 69.4 631.26 ;
        RECT  66.2 0 69.4 1.64 ;
        RECT  66.2 0 69.4 631.26 ;
        RECT  15.8 629.62 19 631.26 ;
        RECT  15.8 0 19 1.64 ;
        RECT  15.8 0 19 631.26 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3165.8 629.62 3169 631.26 ;
        RECT  3165.8 0 3169 1.64 ;
        RECT  3165.8 0 3169 631.26 ;
        RECT  3115.4 629.62 3118.6 631.26 ;
        RECT  3115.4 0 3118.6 1.64 ;
        RECT  3115.4 0 3118.6 631.26 ;
        RECT  3065 629.62 3068.2 631.26 ;
        RECT  3065 0 3068.2 1.64 ;
        RECT  3065 0 3068.2 631.26 ;
        RECT  3014.6 629.62 3017.8 631.26 ;
        RECT  3014.6 0 3017.8 1.64 ;
        RECT  3014.6 0 3017.8 631.26 ;
        RECT  2964.2 629.62 2967.4 631.26 ;
        RECT  2964.2 0 2967.4 1.64 ;
        RECT  2964.2 0 2967.4 631.26 ;
        RECT  2913.8 629.62 2917 631.26 ;
        RECT  2913.8 0 2917 1.64 ;
        RECT  2913.8 0 2917 631.26 ;
        RECT  2863.4 629.62 2866.6 631.26 ;
        RECT  2863.4 0 2866.6 1.64 ;
        RECT  2863.4 0 2866.6 631.26 ;
        RECT  2813 629.62 2816.2 631.26 ;
        RECT  2813 0 2816.2 1.64 ;
        RECT  2813 0 2816.2 631.26 ;
        RECT  2762.6 629.62 2765.8 631.26 ;
        RECT  2762.6 0 2765.8 1.64 ;
        RECT  2762.6 0 2765.8 631.26 ;
        RECT  2712.2 629.62 2715.4 631.26 ;
        RECT  2712.2 0 2715.4 1.64 ;
        RECT  2712.2 0 2715.4 631.26 ;
        RECT  2661.8 629.62 2665 631.26 ;
        RECT  2661.8 0 2665 1.64 ;
        RECT  2661.8 0 2665 631.26 ;
        RECT  2611.4 629.62 2614.6 631.26 ;
        RECT  2611.4 0 2614.6 1.64 ;
        RECT  2611.4 0 2614.6 631.26 ;
        RECT  2561 629.62 2564.2 631.26 ;
        RECT  2561 0 2564.2 1.64 ;
        RECT  2561 0 2564.2 631.26 ;
        RECT  2510.6 629.62 2513.8 631.26 ;
        RECT  2510.6 0 2513.8 1.64 ;
        RECT  2510.6 0 2513.8 631.26 ;
        RECT  2460.2 629.62 2463.4 631.26 ;
        RECT  2460.2 0 2463.4 1.64 ;
        RECT  2460.2 0 2463.4 631.26 ;
        RECT  2409.8 629.62 2413 631.26 ;
        RECT  2409.8 0 2413 1.64 ;
        RECT  2409.8 0 2413 631.26 ;
        RECT  2359.4 629.62 2362.6 631.26 ;
        RECT  2359.4 0 2362.6 1.64 ;
        RECT  2359.4 0 2362.6 631.26 ;
        RECT  2309 629.62 2312.2 631.26 ;
        RECT  2309 0 2312.2 1.64 ;
        RECT  2309 0 2312.2 631.26 ;
        RECT  2258.6 629.62 2261.8 631.26 ;
        RECT  2258.6 0 2261.8 1.64 ;
        RECT  2258.6 0 2261.8 631.26 ;
        RECT  2208.2 629.62 2211.4 631.26 ;
        RECT  2208.2 0 2211.4 1.64 ;
        RECT  2208.2 0 2211.4 631.26 ;
        RECT  2157.8 629.62 2161 631.26 ;
        RECT  2157.8 0 2161 1.64 ;
        RECT  2157.8 0 2161 631.26 ;
        RECT  2107.4 629.62 2110.6 631.26 ;
        RECT  2107.4 0 2110.6 1.64 ;
        RECT  2107.4 0 2110.6 631.26 ;
        RECT  2057 629.62 2060.2 631.26 ;
        RECT  2057 0 2060.2 1.64 ;
        RECT  2057 0 2060.2 631.26 ;
        RECT  2006.6 629.62 2009.8 631.26 ;
        RECT  2006.6 0 2009.8 1.64 ;
        RECT  2006.6 0 2009.8 631.26 ;
        RECT  1956.2 629.62 1959.4 631.26 ;
        RECT  1956.2 0 1959.4 1.64 ;
        RECT  1956.2 0 1959.4 631.26 ;
        RECT  1905.8 629.62 1909 631.26 ;
        RECT  1905.8 0 1909 1.64 ;
        RECT  1905.8 0 1909 631.26 ;
        RECT  1855.4 629.62 1858.6 631.26 ;
        RECT  1855.4 0 1858.6 1.64 ;
        RECT  1855.4 0 1858.6 631.26 ;
        RECT  1805 629.62 1808.2 631.26 ;
        RECT  1805 0 1808.2 1.64 ;
        RECT  1805 0 1808.2 631.26 ;
        RECT  1754.6 629.62 1757.8 631.26 ;
        RECT  1754.6 0 1757.8 1.64 ;
        RECT  1754.6 0 1757.8 631.26 ;
        RECT  1704.2 629.62 1707.4 631.26 ;
        RECT  1704.2 0 1707.4 1.64 ;
        RECT  1704.2 0 1707.4 631.26 ;
        RECT  1653.8 629.62 1657 631.26 ;
        RECT  1653.8 0 1657 1.64 ;
        RECT  1653.8 0 1657 631.26 ;
        RECT  1603.4 629.62 1606.6 631.26 ;
        RECT  1603.4 0 1606.6 1.64 ;
        RECT  1603.4 0 1606.6 631.26 ;
        RECT  1553 629.62 1556.2 631.26 ;
        RECT  1553 0 1556.2 1.64 ;
        RECT  1553 0 1556.2 631.26 ;
        RECT  1502.6 629.62 1505.8 631.26 ;
        RECT  1502.6 0 1505.8 1.64 ;
        RECT  1502.6 0 1505.8 631.26 ;
        RECT  1452.2 629.62 1455.4 631.26 ;
        RECT  1452.2 0 1455.4 1.64 ;
        RECT  1452.2 0 1455.4 631.26 ;
        RECT  1401.8 629.62 1405 631.26 ;
        RECT  1401.8 0 1405 1.64 ;
        RECT  1401.8 0 1405 631.26 ;
        RECT  1351.4 629.62 1354.6 631.26 ;
        RECT  1351.4 0 1354.6 1.64 ;
        RECT  1351.4 0 1354.6 631.26 ;
        RECT  1301 629.62 1304.2 631.26 ;
        RECT  1301 0 1304.2 1.64 ;
        RECT  1301 0 1304.2 631.26 ;
        RECT  1250.6 629.62 1253.8 631.26 ;
        RECT  1250.6 0 1253.8 1.64 ;
        RECT  1250.6 0 1253.8 631.26 ;
        RECT  1200.2 629.62 1203.4 631.26 ;
        RECT  1200.2 0 1203.4 1.64 ;
        RECT  1200.2 0 1203.4 631.26 ;
        RECT  1149.8 629.62 1153 631.26 ;
        RECT  1149.8 0 1153 1.64 ;
        RECT  1149.8 0 1153 631.26 ;
        RECT  1099.4 629.62 1102.6 631.26 ;
        RECT  1099.4 0 1102.6 1.64 ;
        RECT  1099.4 0 1102.6 631.26 ;
        RECT  1049 629.62 1052.2 631.26 ;
        RECT  1049 0 1052.2 1.64 ;
        RECT  1049 0 1052.2 631.26 ;
        RECT  998.6 629.62 1001.8 631.26 ;
        RECT  998.6 0 1001.8 1.64 ;
        RECT  998.6 0 1001.8 631.26 ;
        RECT  948.2 629.62 951.4 631.26 ;
        RECT  948.2 0 951.4 1.64 ;
        RECT  948.2 0 951.4 631.26 ;
        RECT  897.8 629.62 901 631.26 ;
        RECT  897.8 0 901 1.64 ;
        RECT  897.8 0 901 631.26 ;
        RECT  847.4 629.62 850.6 631.26 ;
        RECT  847.4 0 850.6 1.64 ;
        RECT  847.4 0 850.6 631.26 ;
        RECT  797 629.62 800.2 631.26 ;
        RECT  797 0 800.2 1.64 ;
        RECT  797 0 800.2 631.26 ;
        RECT  746.6 629.62 749.8 631.26 ;
        RECT  746.6 0 749.8 1.64 ;
        RECT  746.6 0 749.8 631.26 ;
        RECT  696.2 629.62 699.4 631.26 ;
        RECT  696.2 0 699.4 1.64 ;
        RECT  696.2 0 699.4 631.26 ;
        RECT  645.8 629.62 649 631.26 ;
        RECT  645.8 0 649 1.64 ;
        RECT  645.8 0 649 631.26 ;
        RECT  595.4 629.62 598.6 631.26 ;
        RECT  595.4 0 598.6 1.64 ;
        RECT  595.4 0 598.6 631.26 ;
        RECT  545 629.62 548.2 631.26 ;
        RECT  545 0 548.2 1.64 ;
        RECT  545 0 548.2 631.26 ;
        RECT  494.6 629.62 497.8 631.26 ;
        RECT  494.6 0 497.8 1.64 ;
        RECT  494.6 0 497.8 631.26 ;
        RECT  444.2 629.62 447.4 631.26 ;
        RECT  444.2 0 447.4 1.64 ;
        RECT  444.2 0 447.4 631.26 ;
        RECT  393.8 629.62 397 631.26 ;
        RECT  393.8 0 397 1.64 ;
        RECT  393.8 0 397 631.26 ;
        RECT  343.4 629.62 346.6 631.26 ;
        RECT  343.4 0 346.6 1.64 ;
        RECT  343.4 0 346.6 631.26 ;
        RECT  293 629.62 296.2 631.26 ;
        RECT  293 0 296.2 1.64 ;
        RECT  293 0 296.2 631.26 ;
        RECT  242.6 629.62 245.8 631.26 ;
        RECT  242.6 0 245.8 1.64 ;
        RECT  242.6 0 245.8 631.26 ;
        RECT  192.2 629.62 195.4 631.26 ;
        RECT  192.2 0 195.4 1.64 ;
        RECT  192.2 0 195.4 631.26 ;
        RECT  141.8 629.62 145 631.26 ;
        RECT  141.8 0 145 1.64 ;
        RECT  141.8 0 145 631.26 ;
        RECT  91.4 629.62 94.6 631.26 ;
        RECT  91.4 0 94.6 1.64 ;
        RECT  91.4 0 94.6 631.26 ;
        RECT  41 629.62 44.2 631.26 ;
        RECT  41 0 44.2 1.64 ;
        RECT  41 0 44.2 631.26 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 3186.24 631.26 ;
    LAYER Metal2 ;
     RECT  0 0 3186.24 631.26 ;
    LAYER Metal3 ;
     RECT  0 0 3186.24 631.26 ;
    LAYER Metal4 ;
     RECT  0 0 3186.24 631.26 ;
    LAYER Metal5 ;
     RECT  0 0 3186.24 631.26 ;
    LAYER TopMetal1 ;
     RECT  0 0 3186.24 631.26 ;
  END
END chukar_bfn
END LIBRARY

