# chukar_bfn.lef : abstract of chukar_bfn, written by flow/views.tcl from 6_3_eco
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
  SIZE 3191.04 BY 714.42 ;
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 361.52 0.72 361.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 354.8 0.72 355 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 353.12 0.72 353.32 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 356.48 0.72 356.68 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 358.16 0.72 358.36 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 355.64 0.72 355.84 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 359.84 0.72 360.04 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 353.96 0.72 354.16 ;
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
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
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
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1.4508 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 587.48 0.72 587.68 ;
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
        RECT  1612.22 713.7 1612.42 714.42 ;
    END
  END feed_in_data[0]
  PIN feed_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1594.94 713.7 1595.14 714.42 ;
    END
  END feed_in_data[10]
  PIN feed_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1579.58 713.7 1579.78 714.42 ;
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
        RECT  1581.5 713.7 1581.7 714.42 ;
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
        RECT  1597.82 713.7 1598.02 714.42 ;
    END
  END feed_in_data[13]
  PIN feed_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1598.78 713.7 1598.98 714.42 ;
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
        RECT  1593.98 713.7 1594.18 714.42 ;
    END
  END feed_in_data[15]
  PIN feed_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1585.34 713.7 1585.54 714.42 ;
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
        RECT  1600.7 713.7 1600.9 714.42 ;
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
        RECT  1591.1 713.7 1591.3 714.42 ;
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
        RECT  1593.02 713.7 1593.22 714.42 ;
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
        RECT  1578.62 713.7 1578.82 714.42 ;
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
        RECT  1584.38 713.7 1584.58 714.42 ;
    END
  END feed_in_data[20]
  PIN feed_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1604.54 713.7 1604.74 714.42 ;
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
        RECT  1592.06 713.7 1592.26 714.42 ;
    END
  END feed_in_data[22]
  PIN feed_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1605.5 713.7 1605.7 714.42 ;
    END
  END feed_in_data[23]
  PIN feed_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1606.46 713.7 1606.66 714.42 ;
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
        RECT  1580.54 713.7 1580.74 714.42 ;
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
        RECT  1583.42 713.7 1583.62 714.42 ;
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
        RECT  1596.86 713.7 1597.06 714.42 ;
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
        RECT  1603.58 713.7 1603.78 714.42 ;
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
        RECT  1609.34 713.7 1609.54 714.42 ;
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
        RECT  1590.14 713.7 1590.34 714.42 ;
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
        RECT  1599.74 713.7 1599.94 714.42 ;
    END
  END feed_in_data[30]
  PIN feed_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 4.0308 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1608.38 713.7 1608.58 714.42 ;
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
        RECT  1595.9 713.7 1596.1 714.42 ;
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
        RECT  1589.18 713.7 1589.38 714.42 ;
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
        RECT  1610.3 713.7 1610.5 714.42 ;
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
        RECT  1588.22 713.7 1588.42 714.42 ;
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
        RECT  1601.66 713.7 1601.86 714.42 ;
    END
  END feed_in_data[7]
  PIN feed_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 4.0308 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1586.3 713.7 1586.5 714.42 ;
    END
  END feed_in_data[8]
  PIN feed_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1582.46 713.7 1582.66 714.42 ;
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
        RECT  1611.26 713.7 1611.46 714.42 ;
    END
  END feed_in_last
  PIN feed_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1607.42 713.7 1607.62 714.42 ;
    END
  END feed_in_ready
  PIN feed_in_type
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1587.26 713.7 1587.46 714.42 ;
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
        RECT  1602.62 713.7 1602.82 714.42 ;
    END
  END feed_in_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 357.32 0.72 357.52 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 1.4508 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 360.68 0.72 360.88 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1092 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 586.64 0.72 586.84 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 585.8 0.72 586 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 584.96 0.72 585.16 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 584.12 0.72 584.32 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 583.28 0.72 583.48 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 582.44 0.72 582.64 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 581.6 0.72 581.8 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 580.76 0.72 580.96 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.0154 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.1807 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 359 0.72 359.2 ;
    END
  END scan_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  3140.6 712.78 3143.8 714.42 ;
        RECT  3140.6 0 3143.8 1.64 ;
        RECT  3140.6 0 3143.8 714.42 ;
        RECT  3090.2 712.78 3093.4 714.42 ;
        RECT  3090.2 0 3093.4 1.64 ;
        RECT  3090.2 0 3093.4 714.42 ;
        RECT  3039.8 712.78 3043 714.42 ;
        RECT  3039.8 0 3043 1.64 ;
        RECT  3039.8 0 3043 714.42 ;
        RECT  2989.4 712.78 2992.6 714.42 ;
        RECT  2989.4 0 2992.6 1.64 ;
        RECT  2989.4 0 2992.6 714.42 ;
        RECT  2939 712.78 2942.2 714.42 ;
        RECT  2939 0 2942.2 1.64 ;
        RECT  2939 0 2942.2 714.42 ;
        RECT  2888.6 712.78 2891.8 714.42 ;
        RECT  2888.6 0 2891.8 1.64 ;
        RECT  2888.6 0 2891.8 714.42 ;
        RECT  2838.2 712.78 2841.4 714.42 ;
        RECT  2838.2 0 2841.4 1.64 ;
        RECT  2838.2 0 2841.4 714.42 ;
        RECT  2787.8 712.78 2791 714.42 ;
        RECT  2787.8 0 2791 1.64 ;
        RECT  2787.8 0 2791 714.42 ;
        RECT  2737.4 712.78 2740.6 714.42 ;
        RECT  2737.4 0 2740.6 1.64 ;
        RECT  2737.4 0 2740.6 714.42 ;
        RECT  2687 712.78 2690.2 714.42 ;
        RECT  2687 0 2690.2 1.64 ;
        RECT  2687 0 2690.2 714.42 ;
        RECT  2636.6 712.78 2639.8 714.42 ;
        RECT  2636.6 0 2639.8 1.64 ;
        RECT  2636.6 0 2639.8 714.42 ;
        RECT  2586.2 712.78 2589.4 714.42 ;
        RECT  2586.2 0 2589.4 1.64 ;
        RECT  2586.2 0 2589.4 714.42 ;
        RECT  2535.8 712.78 2539 714.42 ;
        RECT  2535.8 0 2539 1.64 ;
        RECT  2535.8 0 2539 714.42 ;
        RECT  2485.4 712.78 2488.6 714.42 ;
        RECT  2485.4 0 2488.6 1.64 ;
        RECT  2485.4 0 2488.6 714.42 ;
        RECT  2435 712.78 2438.2 714.42 ;
        RECT  2435 0 2438.2 1.64 ;
        RECT  2435 0 2438.2 714.42 ;
        RECT  2384.6 712.78 2387.8 714.42 ;
        RECT  2384.6 0 2387.8 1.64 ;
        RECT  2384.6 0 2387.8 714.42 ;
        RECT  2334.2 712.78 2337.4 714.42 ;
        RECT  2334.2 0 2337.4 1.64 ;
        RECT  2334.2 0 2337.4 714.42 ;
        RECT  2283.8 712.78 2287 714.42 ;
        RECT  2283.8 0 2287 1.64 ;
        RECT  2283.8 0 2287 714.42 ;
        RECT  2233.4 712.78 2236.6 714.42 ;
        RECT  2233.4 0 2236.6 1.64 ;
        RECT  2233.4 0 2236.6 714.42 ;
        RECT  2183 712.78 2186.2 714.42 ;
        RECT  2183 0 2186.2 1.64 ;
        RECT  2183 0 2186.2 714.42 ;
        RECT  2132.6 712.78 2135.8 714.42 ;
        RECT  2132.6 0 2135.8 1.64 ;
        RECT  2132.6 0 2135.8 714.42 ;
        RECT  2082.2 712.78 2085.4 714.42 ;
        RECT  2082.2 0 2085.4 1.64 ;
        RECT  2082.2 0 2085.4 714.42 ;
        RECT  2031.8 712.78 2035 714.42 ;
        RECT  2031.8 0 2035 1.64 ;
        RECT  2031.8 0 2035 714.42 ;
        RECT  1981.4 712.78 1984.6 714.42 ;
        RECT  1981.4 0 1984.6 1.64 ;
        RECT  1981.4 0 1984.6 714.42 ;
        RECT  1931 712.78 1934.2 714.42 ;
        RECT  1931 0 1934.2 1.64 ;
        RECT  1931 0 1934.2 714.42 ;
        RECT  1880.6 712.78 1883.8 714.42 ;
        RECT  1880.6 0 1883.8 1.64 ;
        RECT  1880.6 0 1883.8 714.42 ;
        RECT  1830.2 712.78 1833.4 714.42 ;
        RECT  1830.2 0 1833.4 1.64 ;
        RECT  1830.2 0 1833.4 714.42 ;
        RECT  1779.8 712.78 1783 714.42 ;
        RECT  1779.8 0 1783 1.64 ;
        RECT  1779.8 0 1783 714.42 ;
        RECT  1729.4 712.78 1732.6 714.42 ;
        RECT  1729.4 0 1732.6 1.64 ;
        RECT  1729.4 0 1732.6 714.42 ;
        RECT  1679 712.78 1682.2 714.42 ;
        RECT  1679 0 1682.2 1.64 ;
        RECT  1679 0 1682.2 714.42 ;
        RECT  1628.6 712.78 1631.8 714.42 ;
        RECT  1628.6 0 1631.8 1.64 ;
        RECT  1628.6 0 1631.8 714.42 ;
        RECT  1578.2 712.78 1581.4 714.42 ;
        RECT  1578.2 0 1581.4 1.64 ;
        RECT  1578.2 0 1581.4 714.42 ;
        RECT  1527.8 712.78 1531 714.42 ;
        RECT  1527.8 0 1531 1.64 ;
        RECT  1527.8 0 1531 714.42 ;
        RECT  1477.4 712.78 1480.6 714.42 ;
        RECT  1477.4 0 1480.6 1.64 ;
        RECT  1477.4 0 1480.6 714.42 ;
        RECT  1427 712.78 1430.2 714.42 ;
        RECT  1427 0 1430.2 1.64 ;
        RECT  1427 0 1430.2 714.42 ;
        RECT  1376.6 712.78 1379.8 714.42 ;
        RECT  1376.6 0 1379.8 1.64 ;
        RECT  1376.6 0 1379.8 714.42 ;
        RECT  1326.2 712.78 1329.4 714.42 ;
        RECT  1326.2 0 1329.4 1.64 ;
        RECT  1326.2 0 1329.4 714.42 ;
        RECT  1275.8 712.78 1279 714.42 ;
        RECT  1275.8 0 1279 1.64 ;
        RECT  1275.8 0 1279 714.42 ;
        RECT  1225.4 712.78 1228.6 714.42 ;
        RECT  1225.4 0 1228.6 1.64 ;
        RECT  1225.4 0 1228.6 714.42 ;
        RECT  1175 712.78 1178.2 714.42 ;
        RECT  1175 0 1178.2 1.64 ;
        RECT  1175 0 1178.2 714.42 ;
        RECT  1124.6 712.78 1127.8 714.42 ;
        RECT  1124.6 0 1127.8 1.64 ;
        RECT  1124.6 0 1127.8 714.42 ;
        RECT  1074.2 712.78 1077.4 714.42 ;
        RECT  1074.2 0 1077.4 1.64 ;
        RECT  1074.2 0 1077.4 714.42 ;
        RECT  1023.8 712.78 1027 714.42 ;
        RECT  1023.8 0 1027 1.64 ;
        RECT  1023.8 0 1027 714.42 ;
        RECT  973.4 712.78 976.6 714.42 ;
        RECT  973.4 0 976.6 1.64 ;
        RECT  973.4 0 976.6 714.42 ;
        RECT  923 712.78 926.2 714.42 ;
        RECT  923 0 926.2 1.64 ;
        RECT  923 0 926.2 714.42 ;
        RECT  872.6 712.78 875.8 714.42 ;
        RECT  872.6 0 875.8 1.64 ;
        RECT  872.6 0 875.8 714.42 ;
        RECT  822.2 712.78 825.4 714.42 ;
        RECT  822.2 0 825.4 1.64 ;
        RECT  822.2 0 825.4 714.42 ;
        RECT  771.8 712.78 775 714.42 ;
        RECT  771.8 0 775 1.64 ;
        RECT  771.8 0 775 714.42 ;
        RECT  721.4 712.78 724.6 714.42 ;
        RECT  721.4 0 724.6 1.64 ;
        RECT  721.4 0 724.6 714.42 ;
        RECT  671 712.78 674.2 714.42 ;
        RECT  671 0 674.2 1.64 ;
        RECT  671 0 674.2 714.42 ;
        RECT  620.6 712.78 623.8 714.42 ;
        RECT  620.6 0 623.8 1.64 ;
        RECT  620.6 0 623.8 714.42 ;
        RECT  570.2 712.78 573.4 714.42 ;
        RECT  570.2 0 573.4 1.64 ;
        RECT  570.2 0 573.4 714.42 ;
        RECT  519.8 712.78 523 714.42 ;
        RECT  519.8 0 523 1.64 ;
        RECT  519.8 0 523 714.42 ;
        RECT  469.4 712.78 472.6 714.42 ;
        RECT  469.4 0 472.6 1.64 ;
        RECT  469.4 0 472.6 714.42 ;
        RECT  419 712.78 422.2 714.42 ;
        RECT  419 0 422.2 1.64 ;
        RECT  419 0 422.2 714.42 ;
        RECT  368.6 712.78 371.8 714.42 ;
        RECT  368.6 0 371.8 1.64 ;
        RECT  368.6 0 371.8 714.42 ;
        RECT  318.2 712.78 321.4 714.42 ;
        RECT  318.2 0 321.4 1.64 ;
        RECT  318.2 0 321.4 714.42 ;
        RECT  267.8 712.78 271 714.42 ;
        RECT  267.8 0 271 1.64 ;
        RECT  267.8 0 271 714.42 ;
        RECT  217.4 712.78 220.6 714.42 ;
        RECT  217.4 0 220.6 1.64 ;
        RECT  217.4 0 220.6 714.42 ;
        RECT  167 712.78 170.2 714.42 ;
        RECT  167 0 170.2 1.64 ;
        RECT  167 0 170.2 714.42 ;
        RECT  116.6 712.78 119.8 714.42 ;
        RECT  116.6 0 119.8 1.64 ;
        RECT  116.6 0 119.8 714.42 ;
        RECT  66.2 712.78 69.4 714.42 ;
        RECT  66.2 0 69.4 1.64 ;
        RECT  66.2 0 69.4 714.42 ;
        RECT  15.8 712.78 19 714.42 ;
        RECT  15.8 0 19 1.64 ;
        RECT  15.8 0 19 714.42 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  3165.8 712.78 3169 714.42 ;
        RECT  3165.8 0 3169 1.64 ;
        RECT  3165.8 0 3169 714.42 ;
        RECT  3115.4 712.78 3118.6 714.42 ;
        RECT  3115.4 0 3118.6 1.64 ;
        RECT  3115.4 0 3118.6 714.42 ;
        RECT  3065 712.78 3068.2 714.42 ;
        RECT  3065 0 3068.2 1.64 ;
        RECT  3065 0 3068.2 714.42 ;
        RECT  3014.6 712.78 3017.8 714.42 ;
        RECT  3014.6 0 3017.8 1.64 ;
        RECT  3014.6 0 3017.8 714.42 ;
        RECT  2964.2 712.78 2967.4 714.42 ;
        RECT  2964.2 0 2967.4 1.64 ;
        RECT  2964.2 0 2967.4 714.42 ;
        RECT  2913.8 712.78 2917 714.42 ;
        RECT  2913.8 0 2917 1.64 ;
        RECT  2913.8 0 2917 714.42 ;
        RECT  2863.4 712.78 2866.6 714.42 ;
        RECT  2863.4 0 2866.6 1.64 ;
        RECT  2863.4 0 2866.6 714.42 ;
        RECT  2813 712.78 2816.2 714.42 ;
        RECT  2813 0 2816.2 1.64 ;
        RECT  2813 0 2816.2 714.42 ;
        RECT  2762.6 712.78 2765.8 714.42 ;
        RECT  2762.6 0 2765.8 1.64 ;
        RECT  2762.6 0 2765.8 714.42 ;
        RECT  2712.2 712.78 2715.4 714.42 ;
        RECT  2712.2 0 2715.4 1.64 ;
        RECT  2712.2 0 2715.4 714.42 ;
        RECT  2661.8 712.78 2665 714.42 ;
        RECT  2661.8 0 2665 1.64 ;
        RECT  2661.8 0 2665 714.42 ;
        RECT  2611.4 712.78 2614.6 714.42 ;
        RECT  2611.4 0 2614.6 1.64 ;
        RECT  2611.4 0 2614.6 714.42 ;
        RECT  2561 712.78 2564.2 714.42 ;
        RECT  2561 0 2564.2 1.64 ;
        RECT  2561 0 2564.2 714.42 ;
        RECT  2510.6 712.78 2513.8 714.42 ;
        RECT  2510.6 0 2513.8 1.64 ;
        RECT  2510.6 0 2513.8 714.42 ;
        RECT  2460.2 712.78 2463.4 714.42 ;
        RECT  2460.2 0 2463.4 1.64 ;
        RECT  2460.2 0 2463.4 714.42 ;
        RECT  2409.8 712.78 2413 714.42 ;
        RECT  2409.8 0 2413 1.64 ;
        RECT  2409.8 0 2413 714.42 ;
        RECT  2359.4 712.78 2362.6 714.42 ;
        RECT  2359.4 0 2362.6 1.64 ;
        RECT  2359.4 0 2362.6 714.42 ;
        RECT  2309 712.78 2312.2 714.42 ;
        RECT  2309 0 2312.2 1.64 ;
        RECT  2309 0 2312.2 714.42 ;
        RECT  2258.6 712.78 2261.8 714.42 ;
        RECT  2258.6 0 2261.8 1.64 ;
        RECT  2258.6 0 2261.8 714.42 ;
        RECT  2208.2 712.78 2211.4 714.42 ;
        RECT  2208.2 0 2211.4 1.64 ;
        RECT  2208.2 0 2211.4 714.42 ;
        RECT  2157.8 712.78 2161 714.42 ;
        RECT  2157.8 0 2161 1.64 ;
        RECT  2157.8 0 2161 714.42 ;
        RECT  2107.4 712.78 2110.6 714.42 ;
        RECT  2107.4 0 2110.6 1.64 ;
        RECT  2107.4 0 2110.6 714.42 ;
        RECT  2057 712.78 2060.2 714.42 ;
        RECT  2057 0 2060.2 1.64 ;
        RECT  2057 0 2060.2 714.42 ;
        RECT  2006.6 712.78 2009.8 714.42 ;
        RECT  2006.6 0 2009.8 1.64 ;
        RECT  2006.6 0 2009.8 714.42 ;
        RECT  1956.2 712.78 1959.4 714.42 ;
        RECT  1956.2 0 1959.4 1.64 ;
        RECT  1956.2 0 1959.4 714.42 ;
        RECT  1905.8 712.78 1909 714.42 ;
        RECT  1905.8 0 1909 1.64 ;
        RECT  1905.8 0 1909 714.42 ;
        RECT  1855.4 712.78 1858.6 714.42 ;
        RECT  1855.4 0 1858.6 1.64 ;
        RECT  1855.4 0 1858.6 714.42 ;
        RECT  1805 712.78 1808.2 714.42 ;
        RECT  1805 0 1808.2 1.64 ;
        RECT  1805 0 1808.2 714.42 ;
        RECT  1754.6 712.78 1757.8 714.42 ;
        RECT  1754.6 0 1757.8 1.64 ;
        RECT  1754.6 0 1757.8 714.42 ;
        RECT  1704.2 712.78 1707.4 714.42 ;
        RECT  1704.2 0 1707.4 1.64 ;
        RECT  1704.2 0 1707.4 714.42 ;
        RECT  1653.8 712.78 1657 714.42 ;
        RECT  1653.8 0 1657 1.64 ;
        RECT  1653.8 0 1657 714.42 ;
        RECT  1603.4 712.78 1606.6 714.42 ;
        RECT  1603.4 0 1606.6 1.64 ;
        RECT  1603.4 0 1606.6 714.42 ;
        RECT  1553 712.78 1556.2 714.42 ;
        RECT  1553 0 1556.2 1.64 ;
        RECT  1553 0 1556.2 714.42 ;
        RECT  1502.6 712.78 1505.8 714.42 ;
        RECT  1502.6 0 1505.8 1.64 ;
        RECT  1502.6 0 1505.8 714.42 ;
        RECT  1452.2 712.78 1455.4 714.42 ;
        RECT  1452.2 0 1455.4 1.64 ;
        RECT  1452.2 0 1455.4 714.42 ;
        RECT  1401.8 712.78 1405 714.42 ;
        RECT  1401.8 0 1405 1.64 ;
        RECT  1401.8 0 1405 714.42 ;
        RECT  1351.4 712.78 1354.6 714.42 ;
        RECT  1351.4 0 1354.6 1.64 ;
        RECT  1351.4 0 1354.6 714.42 ;
        RECT  1301 712.78 1304.2 714.42 ;
        RECT  1301 0 1304.2 1.64 ;
        RECT  1301 0 1304.2 714.42 ;
        RECT  1250.6 712.78 1253.8 714.42 ;
        RECT  1250.6 0 1253.8 1.64 ;
        RECT  1250.6 0 1253.8 714.42 ;
        RECT  1200.2 712.78 1203.4 714.42 ;
        RECT  1200.2 0 1203.4 1.64 ;
        RECT  1200.2 0 1203.4 714.42 ;
        RECT  1149.8 712.78 1153 714.42 ;
        RECT  1149.8 0 1153 1.64 ;
        RECT  1149.8 0 1153 714.42 ;
        RECT  1099.4 712.78 1102.6 714.42 ;
        RECT  1099.4 0 1102.6 1.64 ;
        RECT  1099.4 0 1102.6 714.42 ;
        RECT  1049 712.78 1052.2 714.42 ;
        RECT  1049 0 1052.2 1.64 ;
        RECT  1049 0 1052.2 714.42 ;
        RECT  998.6 712.78 1001.8 714.42 ;
        RECT  998.6 0 1001.8 1.64 ;
        RECT  998.6 0 1001.8 714.42 ;
        RECT  948.2 712.78 951.4 714.42 ;
        RECT  948.2 0 951.4 1.64 ;
        RECT  948.2 0 951.4 714.42 ;
        RECT  897.8 712.78 901 714.42 ;
        RECT  897.8 0 901 1.64 ;
        RECT  897.8 0 901 714.42 ;
        RECT  847.4 712.78 850.6 714.42 ;
        RECT  847.4 0 850.6 1.64 ;
        RECT  847.4 0 850.6 714.42 ;
        RECT  797 712.78 800.2 714.42 ;
        RECT  797 0 800.2 1.64 ;
        RECT  797 0 800.2 714.42 ;
        RECT  746.6 712.78 749.8 714.42 ;
        RECT  746.6 0 749.8 1.64 ;
        RECT  746.6 0 749.8 714.42 ;
        RECT  696.2 712.78 699.4 714.42 ;
        RECT  696.2 0 699.4 1.64 ;
        RECT  696.2 0 699.4 714.42 ;
        RECT  645.8 712.78 649 714.42 ;
        RECT  645.8 0 649 1.64 ;
        RECT  645.8 0 649 714.42 ;
        RECT  595.4 712.78 598.6 714.42 ;
        RECT  595.4 0 598.6 1.64 ;
        RECT  595.4 0 598.6 714.42 ;
        RECT  545 712.78 548.2 714.42 ;
        RECT  545 0 548.2 1.64 ;
        RECT  545 0 548.2 714.42 ;
        RECT  494.6 712.78 497.8 714.42 ;
        RECT  494.6 0 497.8 1.64 ;
        RECT  494.6 0 497.8 714.42 ;
        RECT  444.2 712.78 447.4 714.42 ;
        RECT  444.2 0 447.4 1.64 ;
        RECT  444.2 0 447.4 714.42 ;
        RECT  393.8 712.78 397 714.42 ;
        RECT  393.8 0 397 1.64 ;
        RECT  393.8 0 397 714.42 ;
        RECT  343.4 712.78 346.6 714.42 ;
        RECT  343.4 0 346.6 1.64 ;
        RECT  343.4 0 346.6 714.42 ;
        RECT  293 712.78 296.2 714.42 ;
        RECT  293 0 296.2 1.64 ;
        RECT  293 0 296.2 714.42 ;
        RECT  242.6 712.78 245.8 714.42 ;
        RECT  242.6 0 245.8 1.64 ;
        RECT  242.6 0 245.8 714.42 ;
        RECT  192.2 712.78 195.4 714.42 ;
        RECT  192.2 0 195.4 1.64 ;
        RECT  192.2 0 195.4 714.42 ;
        RECT  141.8 712.78 145 714.42 ;
        RECT  141.8 0 145 1.64 ;
        RECT  141.8 0 145 714.42 ;
        RECT  91.4 712.78 94.6 714.42 ;
        RECT  91.4 0 94.6 1.64 ;
        RECT  91.4 0 94.6 714.42 ;
        RECT  41 712.78 44.2 714.42 ;
        RECT  41 0 44.2 1.64 ;
        RECT  41 0 44.2 714.42 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 3186.24 714.42 ;
    LAYER Metal2 ;
     RECT  0 0 3186.24 714.42 ;
    LAYER Metal3 ;
     RECT  0 0 3186.24 714.42 ;
    LAYER Metal4 ;
     RECT  0 0 3186.24 714.42 ;
    LAYER Metal5 ;
     RECT  0 0 3186.24 714.42 ;
    LAYER TopMetal1 ;
     RECT  0 0 3186.24 714.42 ;
  END
END chukar_bfn
END LIBRARY

