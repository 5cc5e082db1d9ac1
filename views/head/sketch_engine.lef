# Abstract of sketch_engine.
# Written by flow/abstract.tcl (make handoff) from the final database. Do not edit.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sketch_engine
  FOREIGN sketch_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 194.076 BY 289.98 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.056 0 97.08 0.084 ;
    END
  END clk
  PIN hdr_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 92.544 0.084 92.568 ;
    END
  END hdr_key[0]
  PIN hdr_key[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.016 0.084 86.04 ;
    END
  END hdr_key[10]
  PIN hdr_key[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.112 0.084 86.136 ;
    END
  END hdr_key[11]
  PIN hdr_key[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.704 0.084 88.728 ;
    END
  END hdr_key[12]
  PIN hdr_key[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.168 0.084 87.192 ;
    END
  END hdr_key[13]
  PIN hdr_key[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.48 0.084 84.504 ;
    END
  END hdr_key[14]
  PIN hdr_key[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.84 0.084 87.864 ;
    END
  END hdr_key[15]
  PIN hdr_key[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.248 0.084 85.272 ;
    END
  END hdr_key[16]
  PIN hdr_key[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.96 0.084 84.984 ;
    END
  END hdr_key[17]
  PIN hdr_key[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.88 0.084 86.904 ;
    END
  END hdr_key[18]
  PIN hdr_key[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84 0.084 84.024 ;
    END
  END hdr_key[19]
  PIN hdr_key[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.872 0.084 91.896 ;
    END
  END hdr_key[1]
  PIN hdr_key[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.096 0.084 84.12 ;
    END
  END hdr_key[20]
  PIN hdr_key[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.976 0.084 87 ;
    END
  END hdr_key[21]
  PIN hdr_key[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.864 0.084 84.888 ;
    END
  END hdr_key[22]
  PIN hdr_key[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.808 0.084 83.832 ;
    END
  END hdr_key[23]
  PIN hdr_key[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.784 0.084 86.808 ;
    END
  END hdr_key[24]
  PIN hdr_key[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.184 0.084 89.208 ;
    END
  END hdr_key[25]
  PIN hdr_key[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.512 0.084 88.536 ;
    END
  END hdr_key[26]
  PIN hdr_key[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.712 0.084 83.736 ;
    END
  END hdr_key[27]
  PIN hdr_key[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.768 0.084 84.792 ;
    END
  END hdr_key[28]
  PIN hdr_key[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.904 0.084 83.928 ;
    END
  END hdr_key[29]
  PIN hdr_key[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.768 0.084 96.792 ;
    END
  END hdr_key[2]
  PIN hdr_key[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.344 0.084 85.368 ;
    END
  END hdr_key[30]
  PIN hdr_key[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 89.568 0.084 89.592 ;
    END
  END hdr_key[31]
  PIN hdr_key[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 94.56 0.084 94.584 ;
    END
  END hdr_key[3]
  PIN hdr_key[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96 0.084 96.024 ;
    END
  END hdr_key[4]
  PIN hdr_key[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 96.672 0.084 96.696 ;
    END
  END hdr_key[5]
  PIN hdr_key[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 95.712 0.084 95.736 ;
    END
  END hdr_key[6]
  PIN hdr_key[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 93.408 0.084 93.432 ;
    END
  END hdr_key[7]
  PIN hdr_key[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.744 0.084 87.768 ;
    END
  END hdr_key[8]
  PIN hdr_key[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.648 0.084 87.672 ;
    END
  END hdr_key[9]
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 98.88 0.084 98.904 ;
    END
  END hdr_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.84 0 147.864 0.084 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.792 0 141.816 0.084 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.816 0 138.84 0.084 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.888 0 141.912 0.084 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 0 142.008 0.084 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.6 0 141.624 0.084 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.12 0 141.144 0.084 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.736 0 140.76 0.084 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.832 0 140.856 0.084 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.856 0 137.88 0.084 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 0 142.2 0.084 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.616 0 143.64 0.084 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.272 0 142.296 0.084 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.288 0 144.312 0.084 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.48 0 144.504 0.084 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.136 0 143.16 0.084 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.04 0 143.064 0.084 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.656 0 142.68 0.084 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.064 0 140.088 0.084 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.792 0 153.816 0.084 ;
    END
  END ring_rst_n
  PIN rpt_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 96.768 194.076 96.792 ;
    END
  END rpt_data[0]
  PIN rpt_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 97.824 194.076 97.848 ;
    END
  END rpt_data[10]
  PIN rpt_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 98.976 194.076 99 ;
    END
  END rpt_data[11]
  PIN rpt_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 99.84 194.076 99.864 ;
    END
  END rpt_data[12]
  PIN rpt_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 100.128 194.076 100.152 ;
    END
  END rpt_data[13]
  PIN rpt_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 100.704 194.076 100.728 ;
    END
  END rpt_data[14]
  PIN rpt_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 98.784 194.076 98.808 ;
    END
  END rpt_data[15]
  PIN rpt_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 99.264 194.076 99.288 ;
    END
  END rpt_data[16]
  PIN rpt_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 101.28 194.076 101.304 ;
    END
  END rpt_data[17]
  PIN rpt_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 100.8 194.076 100.824 ;
    END
  END rpt_data[18]
  PIN rpt_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 100.32 194.076 100.344 ;
    END
  END rpt_data[19]
  PIN rpt_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 96.96 194.076 96.984 ;
    END
  END rpt_data[1]
  PIN rpt_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 101.376 194.076 101.4 ;
    END
  END rpt_data[20]
  PIN rpt_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 102.048 194.076 102.072 ;
    END
  END rpt_data[21]
  PIN rpt_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 102.144 194.076 102.168 ;
    END
  END rpt_data[22]
  PIN rpt_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 101.952 194.076 101.976 ;
    END
  END rpt_data[23]
  PIN rpt_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 103.104 194.076 103.128 ;
    END
  END rpt_data[24]
  PIN rpt_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 102.624 194.076 102.648 ;
    END
  END rpt_data[25]
  PIN rpt_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 103.2 194.076 103.224 ;
    END
  END rpt_data[26]
  PIN rpt_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 103.008 194.076 103.032 ;
    END
  END rpt_data[27]
  PIN rpt_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 104.16 194.076 104.184 ;
    END
  END rpt_data[28]
  PIN rpt_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 103.776 194.076 103.8 ;
    END
  END rpt_data[29]
  PIN rpt_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 97.056 194.076 97.08 ;
    END
  END rpt_data[2]
  PIN rpt_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 104.352 194.076 104.376 ;
    END
  END rpt_data[30]
  PIN rpt_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 104.256 194.076 104.28 ;
    END
  END rpt_data[31]
  PIN rpt_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 105.12 194.076 105.144 ;
    END
  END rpt_data[32]
  PIN rpt_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 106.176 194.076 106.2 ;
    END
  END rpt_data[33]
  PIN rpt_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 105.6 194.076 105.624 ;
    END
  END rpt_data[34]
  PIN rpt_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 105.024 194.076 105.048 ;
    END
  END rpt_data[35]
  PIN rpt_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 105.216 194.076 105.24 ;
    END
  END rpt_data[36]
  PIN rpt_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 106.08 194.076 106.104 ;
    END
  END rpt_data[37]
  PIN rpt_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 106.272 194.076 106.296 ;
    END
  END rpt_data[38]
  PIN rpt_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 107.04 194.076 107.064 ;
    END
  END rpt_data[39]
  PIN rpt_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 97.248 194.076 97.272 ;
    END
  END rpt_data[3]
  PIN rpt_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 106.944 194.076 106.968 ;
    END
  END rpt_data[40]
  PIN rpt_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 107.424 194.076 107.448 ;
    END
  END rpt_data[41]
  PIN rpt_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 107.904 194.076 107.928 ;
    END
  END rpt_data[42]
  PIN rpt_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 107.616 194.076 107.64 ;
    END
  END rpt_data[43]
  PIN rpt_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 108.288 194.076 108.312 ;
    END
  END rpt_data[44]
  PIN rpt_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 108.48 194.076 108.504 ;
    END
  END rpt_data[45]
  PIN rpt_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 108.96 194.076 108.984 ;
    END
  END rpt_data[46]
  PIN rpt_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 109.056 194.076 109.08 ;
    END
  END rpt_data[47]
  PIN rpt_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 109.824 194.076 109.848 ;
    END
  END rpt_data[48]
  PIN rpt_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 109.536 194.076 109.56 ;
    END
  END rpt_data[49]
  PIN rpt_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 97.152 194.076 97.176 ;
    END
  END rpt_data[4]
  PIN rpt_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 110.016 194.076 110.04 ;
    END
  END rpt_data[50]
  PIN rpt_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 110.592 194.076 110.616 ;
    END
  END rpt_data[51]
  PIN rpt_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 110.976 194.076 111 ;
    END
  END rpt_data[52]
  PIN rpt_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 110.88 194.076 110.904 ;
    END
  END rpt_data[53]
  PIN rpt_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 111.648 194.076 111.672 ;
    END
  END rpt_data[54]
  PIN rpt_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 112.704 194.076 112.728 ;
    END
  END rpt_data[55]
  PIN rpt_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 111.84 194.076 111.864 ;
    END
  END rpt_data[56]
  PIN rpt_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 112.128 194.076 112.152 ;
    END
  END rpt_data[57]
  PIN rpt_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 113.856 194.076 113.88 ;
    END
  END rpt_data[58]
  PIN rpt_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 112.8 194.076 112.824 ;
    END
  END rpt_data[59]
  PIN rpt_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 99.552 194.076 99.576 ;
    END
  END rpt_data[5]
  PIN rpt_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 113.568 194.076 113.592 ;
    END
  END rpt_data[60]
  PIN rpt_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 112.992 194.076 113.016 ;
    END
  END rpt_data[61]
  PIN rpt_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 113.76 194.076 113.784 ;
    END
  END rpt_data[62]
  PIN rpt_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 113.664 194.076 113.688 ;
    END
  END rpt_data[63]
  PIN rpt_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 98.016 194.076 98.04 ;
    END
  END rpt_data[6]
  PIN rpt_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 97.92 194.076 97.944 ;
    END
  END rpt_data[7]
  PIN rpt_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 96.864 194.076 96.888 ;
    END
  END rpt_data[8]
  PIN rpt_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 98.592 194.076 98.616 ;
    END
  END rpt_data[9]
  PIN rpt_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 115.968 194.076 115.992 ;
    END
  END rpt_ready
  PIN rpt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 115.296 194.076 115.32 ;
    END
  END rpt_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.984 0 154.008 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.488 0 127.512 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.016 0 2.04 0.084 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.112 0 2.136 0.084 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 0 2.232 0.084 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.304 0 2.328 0.084 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.4 0 2.424 0.084 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.984 0 190.008 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.08 0 190.104 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.176 0 190.2 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.272 0 190.296 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.368 0 190.392 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.52 0 191.544 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.616 0 191.64 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.712 0 191.736 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.808 0 191.832 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.904 0 191.928 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192 0 192.024 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.144 0 150.168 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.952 0 149.976 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.664 0 149.688 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.32 0 148.344 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.376 0 149.4 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.472 0 149.496 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.8 0 148.824 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.512 0 148.536 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.76 0 149.784 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.896 0 148.92 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.224 0 148.248 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.048 0 150.072 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.184 0 149.208 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.608 0 148.632 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.432 0 150.456 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.704 0 148.728 0.084 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.176 0 154.2 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  191.98 1.071 193.58 288.909 ;
        RECT  181.18 1.071 182.78 288.909 ;
        RECT  170.38 1.071 171.98 288.909 ;
        RECT  159.58 1.071 161.18 288.909 ;
        RECT  148.78 1.071 150.38 288.909 ;
        RECT  137.98 1.071 139.58 288.909 ;
        RECT  127.18 1.071 128.78 288.909 ;
        RECT  116.38 1.071 117.98 288.909 ;
        RECT  105.58 1.071 107.18 288.909 ;
        RECT  94.78 1.071 96.38 288.909 ;
        RECT  83.98 1.071 85.58 288.909 ;
        RECT  73.18 1.071 74.78 288.909 ;
        RECT  62.38 1.071 63.98 288.909 ;
        RECT  51.58 1.071 53.18 288.909 ;
        RECT  40.78 1.071 42.38 288.909 ;
        RECT  29.98 1.071 31.58 288.909 ;
        RECT  19.18 1.071 20.78 288.909 ;
        RECT  8.38 1.071 9.98 288.909 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  186.58 1.071 188.18 288.909 ;
        RECT  175.78 1.071 177.38 288.909 ;
        RECT  164.98 1.071 166.58 288.909 ;
        RECT  154.18 1.071 155.78 288.909 ;
        RECT  143.38 1.071 144.98 288.909 ;
        RECT  132.58 1.071 134.18 288.909 ;
        RECT  121.78 1.071 123.38 288.909 ;
        RECT  110.98 1.071 112.58 288.909 ;
        RECT  100.18 1.071 101.78 288.909 ;
        RECT  89.38 1.071 90.98 288.909 ;
        RECT  78.58 1.071 80.18 288.909 ;
        RECT  67.78 1.071 69.38 288.909 ;
        RECT  56.98 1.071 58.58 288.909 ;
        RECT  46.18 1.071 47.78 288.909 ;
        RECT  35.38 1.071 36.98 288.909 ;
        RECT  24.58 1.071 26.18 288.909 ;
        RECT  13.78 1.071 15.38 288.909 ;
        RECT  2.98 1.071 4.58 288.909 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 194.076 265.980 ;
      RECT 0.000 265.980 170.076 289.980 ;
    LAYER M2 ;
      RECT 0.000 0.000 194.076 265.980 ;
      RECT 0.000 265.980 170.076 289.980 ;
    LAYER M3 ;
      RECT 0.000 0.000 194.076 265.980 ;
      RECT 0.000 265.980 170.076 289.980 ;
    LAYER M4 ;
      RECT 0.000 0.000 194.076 265.980 ;
      RECT 0.000 265.980 170.076 289.980 ;
    LAYER M5 ;
      RECT 0.000 0.000 194.076 265.980 ;
      RECT 0.000 265.980 170.076 289.980 ;
    LAYER M6 ;
      RECT 0.000 0.000 194.076 265.980 ;
      RECT 0.000 265.980 170.076 289.980 ;
    LAYER M7 ;
      RECT 0.000 0.000 194.076 265.980 ;
      RECT 0.000 265.980 170.076 289.980 ;
    LAYER M8 ;
      RECT 0.000 0.000 194.076 289.980 ;
  END
END sketch_engine

END LIBRARY
