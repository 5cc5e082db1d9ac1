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
        RECT  0 85.536 0.084 85.56 ;
    END
  END hdr_key[0]
  PIN hdr_key[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.312 0.084 81.336 ;
    END
  END hdr_key[10]
  PIN hdr_key[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.888 0.084 81.912 ;
    END
  END hdr_key[11]
  PIN hdr_key[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.928 0.084 80.952 ;
    END
  END hdr_key[12]
  PIN hdr_key[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.832 0.084 80.856 ;
    END
  END hdr_key[13]
  PIN hdr_key[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.232 0.084 83.256 ;
    END
  END hdr_key[14]
  PIN hdr_key[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.024 0.084 81.048 ;
    END
  END hdr_key[15]
  PIN hdr_key[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.504 0.084 81.528 ;
    END
  END hdr_key[16]
  PIN hdr_key[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.736 0.084 80.76 ;
    END
  END hdr_key[17]
  PIN hdr_key[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.6 0.084 81.624 ;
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
        RECT  0 86.016 0.084 86.04 ;
    END
  END hdr_key[1]
  PIN hdr_key[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.152 0.084 85.176 ;
    END
  END hdr_key[20]
  PIN hdr_key[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.424 0.084 83.448 ;
    END
  END hdr_key[21]
  PIN hdr_key[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.616 0.084 83.64 ;
    END
  END hdr_key[22]
  PIN hdr_key[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.656 0.084 82.68 ;
    END
  END hdr_key[23]
  PIN hdr_key[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.136 0.084 83.16 ;
    END
  END hdr_key[24]
  PIN hdr_key[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.808 0.084 83.832 ;
    END
  END hdr_key[25]
  PIN hdr_key[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.56 0.084 82.584 ;
    END
  END hdr_key[26]
  PIN hdr_key[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.792 0.084 81.816 ;
    END
  END hdr_key[27]
  PIN hdr_key[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.12 0.084 81.144 ;
    END
  END hdr_key[28]
  PIN hdr_key[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.64 0.084 80.664 ;
    END
  END hdr_key[29]
  PIN hdr_key[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.728 0.084 85.752 ;
    END
  END hdr_key[2]
  PIN hdr_key[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.696 0.084 81.72 ;
    END
  END hdr_key[30]
  PIN hdr_key[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.176 0.084 82.2 ;
    END
  END hdr_key[31]
  PIN hdr_key[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.92 0.084 85.944 ;
    END
  END hdr_key[3]
  PIN hdr_key[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.112 0.084 86.136 ;
    END
  END hdr_key[4]
  PIN hdr_key[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.304 0.084 86.328 ;
    END
  END hdr_key[5]
  PIN hdr_key[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.632 0.084 85.656 ;
    END
  END hdr_key[6]
  PIN hdr_key[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.44 0.084 85.464 ;
    END
  END hdr_key[7]
  PIN hdr_key[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.344 0.084 85.368 ;
    END
  END hdr_key[8]
  PIN hdr_key[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.248 0.084 85.272 ;
    END
  END hdr_key[9]
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 91.584 0.084 91.608 ;
    END
  END hdr_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.176 0 142.2 0.084 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.856 0 137.88 0.084 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.664 0 137.688 0.084 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.064 0 140.088 0.084 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.736 0 140.76 0.084 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.2 0 139.224 0.084 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.16 0 140.184 0.084 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.12 0 141.144 0.084 ;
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
        RECT  138.72 0 138.744 0.084 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.64 0 140.664 0.084 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.872 0 139.896 0.084 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.968 0 139.992 0.084 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.256 0 140.28 0.084 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.544 0 140.568 0.084 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.6 0 141.624 0.084 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.984 0 142.008 0.084 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.08 0 142.104 0.084 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  140.928 0 140.952 0.084 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.76 0 137.784 0.084 ;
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
        RECT  193.992 100.896 194.076 100.92 ;
    END
  END rpt_data[10]
  PIN rpt_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 98.304 194.076 98.328 ;
    END
  END rpt_data[11]
  PIN rpt_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 98.688 194.076 98.712 ;
    END
  END rpt_data[12]
  PIN rpt_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 99.168 194.076 99.192 ;
    END
  END rpt_data[13]
  PIN rpt_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 98.976 194.076 99 ;
    END
  END rpt_data[14]
  PIN rpt_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 99.456 194.076 99.48 ;
    END
  END rpt_data[15]
  PIN rpt_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 99.744 194.076 99.768 ;
    END
  END rpt_data[16]
  PIN rpt_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 101.376 194.076 101.4 ;
    END
  END rpt_data[17]
  PIN rpt_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 100.224 194.076 100.248 ;
    END
  END rpt_data[18]
  PIN rpt_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 101.856 194.076 101.88 ;
    END
  END rpt_data[19]
  PIN rpt_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 96.864 194.076 96.888 ;
    END
  END rpt_data[1]
  PIN rpt_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 102.336 194.076 102.36 ;
    END
  END rpt_data[20]
  PIN rpt_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 101.184 194.076 101.208 ;
    END
  END rpt_data[21]
  PIN rpt_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 100.128 194.076 100.152 ;
    END
  END rpt_data[22]
  PIN rpt_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 101.28 194.076 101.304 ;
    END
  END rpt_data[23]
  PIN rpt_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 103.776 194.076 103.8 ;
    END
  END rpt_data[24]
  PIN rpt_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 102.24 194.076 102.264 ;
    END
  END rpt_data[25]
  PIN rpt_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 103.872 194.076 103.896 ;
    END
  END rpt_data[26]
  PIN rpt_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 102.72 194.076 102.744 ;
    END
  END rpt_data[27]
  PIN rpt_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 103.296 194.076 103.32 ;
    END
  END rpt_data[28]
  PIN rpt_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 103.008 194.076 103.032 ;
    END
  END rpt_data[29]
  PIN rpt_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 96.672 194.076 96.696 ;
    END
  END rpt_data[2]
  PIN rpt_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 103.68 194.076 103.704 ;
    END
  END rpt_data[30]
  PIN rpt_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 104.352 194.076 104.376 ;
    END
  END rpt_data[31]
  PIN rpt_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 104.832 194.076 104.856 ;
    END
  END rpt_data[32]
  PIN rpt_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 106.464 194.076 106.488 ;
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
        RECT  193.992 106.752 194.076 106.776 ;
    END
  END rpt_data[35]
  PIN rpt_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 107.04 194.076 107.064 ;
    END
  END rpt_data[36]
  PIN rpt_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 105.888 194.076 105.912 ;
    END
  END rpt_data[37]
  PIN rpt_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 105.504 194.076 105.528 ;
    END
  END rpt_data[38]
  PIN rpt_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 106.944 194.076 106.968 ;
    END
  END rpt_data[39]
  PIN rpt_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 97.152 194.076 97.176 ;
    END
  END rpt_data[3]
  PIN rpt_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 106.08 194.076 106.104 ;
    END
  END rpt_data[40]
  PIN rpt_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 107.616 194.076 107.64 ;
    END
  END rpt_data[41]
  PIN rpt_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 107.808 194.076 107.832 ;
    END
  END rpt_data[42]
  PIN rpt_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 108.288 194.076 108.312 ;
    END
  END rpt_data[43]
  PIN rpt_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 108 194.076 108.024 ;
    END
  END rpt_data[44]
  PIN rpt_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 108.768 194.076 108.792 ;
    END
  END rpt_data[45]
  PIN rpt_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 108.672 194.076 108.696 ;
    END
  END rpt_data[46]
  PIN rpt_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 109.248 194.076 109.272 ;
    END
  END rpt_data[47]
  PIN rpt_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 109.728 194.076 109.752 ;
    END
  END rpt_data[48]
  PIN rpt_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 110.112 194.076 110.136 ;
    END
  END rpt_data[49]
  PIN rpt_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 97.44 194.076 97.464 ;
    END
  END rpt_data[4]
  PIN rpt_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 110.304 194.076 110.328 ;
    END
  END rpt_data[50]
  PIN rpt_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 110.4 194.076 110.424 ;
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
        RECT  193.992 111.36 194.076 111.384 ;
    END
  END rpt_data[53]
  PIN rpt_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 111.84 194.076 111.864 ;
    END
  END rpt_data[54]
  PIN rpt_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 113.376 194.076 113.4 ;
    END
  END rpt_data[55]
  PIN rpt_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 112.032 194.076 112.056 ;
    END
  END rpt_data[56]
  PIN rpt_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 111.264 194.076 111.288 ;
    END
  END rpt_data[57]
  PIN rpt_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 112.128 194.076 112.152 ;
    END
  END rpt_data[58]
  PIN rpt_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 112.992 194.076 113.016 ;
    END
  END rpt_data[59]
  PIN rpt_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 97.056 194.076 97.08 ;
    END
  END rpt_data[5]
  PIN rpt_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 113.088 194.076 113.112 ;
    END
  END rpt_data[60]
  PIN rpt_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 112.896 194.076 112.92 ;
    END
  END rpt_data[61]
  PIN rpt_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 113.184 194.076 113.208 ;
    END
  END rpt_data[62]
  PIN rpt_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 113.28 194.076 113.304 ;
    END
  END rpt_data[63]
  PIN rpt_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 96.96 194.076 96.984 ;
    END
  END rpt_data[6]
  PIN rpt_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 97.632 194.076 97.656 ;
    END
  END rpt_data[7]
  PIN rpt_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 100.8 194.076 100.824 ;
    END
  END rpt_data[8]
  PIN rpt_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 98.016 194.076 98.04 ;
    END
  END rpt_data[9]
  PIN rpt_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 112.704 194.076 112.728 ;
    END
  END rpt_ready
  PIN rpt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  193.992 112.8 194.076 112.824 ;
    END
  END rpt_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.568 0 137.592 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.088 0 125.112 0.084 ;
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
        RECT  157.344 0 157.368 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.52 0 155.544 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.248 0 157.272 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.616 0 155.64 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.152 0 157.176 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.384 0 156.408 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.864 0 156.888 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.576 0 156.6 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.424 0 155.448 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.904 0 155.928 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.096 0 156.12 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.056 0 157.08 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.712 0 155.736 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.288 0 156.312 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.768 0 156.792 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156 0 156.024 0.084 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.048 0 138.072 0.084 ;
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
