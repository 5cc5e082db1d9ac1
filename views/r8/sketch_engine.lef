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
  SIZE 323.838 BY 216.54 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.904 0 161.928 0.084 ;
    END
  END clk
  PIN hdr_key[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.144 0.084 54.168 ;
    END
  END hdr_key[0]
  PIN hdr_key[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.24 0.084 54.264 ;
    END
  END hdr_key[10]
  PIN hdr_key[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.336 0.084 54.36 ;
    END
  END hdr_key[11]
  PIN hdr_key[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.432 0.084 54.456 ;
    END
  END hdr_key[12]
  PIN hdr_key[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.528 0.084 54.552 ;
    END
  END hdr_key[13]
  PIN hdr_key[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.624 0.084 54.648 ;
    END
  END hdr_key[14]
  PIN hdr_key[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.72 0.084 54.744 ;
    END
  END hdr_key[15]
  PIN hdr_key[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.816 0.084 54.84 ;
    END
  END hdr_key[16]
  PIN hdr_key[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.912 0.084 54.936 ;
    END
  END hdr_key[17]
  PIN hdr_key[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.008 0.084 55.032 ;
    END
  END hdr_key[18]
  PIN hdr_key[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.104 0.084 55.128 ;
    END
  END hdr_key[19]
  PIN hdr_key[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.2 0.084 55.224 ;
    END
  END hdr_key[1]
  PIN hdr_key[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.296 0.084 55.32 ;
    END
  END hdr_key[20]
  PIN hdr_key[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.392 0.084 55.416 ;
    END
  END hdr_key[21]
  PIN hdr_key[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.488 0.084 55.512 ;
    END
  END hdr_key[22]
  PIN hdr_key[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.084 55.608 ;
    END
  END hdr_key[23]
  PIN hdr_key[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.68 0.084 55.704 ;
    END
  END hdr_key[24]
  PIN hdr_key[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.776 0.084 55.8 ;
    END
  END hdr_key[25]
  PIN hdr_key[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.872 0.084 55.896 ;
    END
  END hdr_key[26]
  PIN hdr_key[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.968 0.084 55.992 ;
    END
  END hdr_key[27]
  PIN hdr_key[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.064 0.084 56.088 ;
    END
  END hdr_key[28]
  PIN hdr_key[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.16 0.084 56.184 ;
    END
  END hdr_key[29]
  PIN hdr_key[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.256 0.084 56.28 ;
    END
  END hdr_key[2]
  PIN hdr_key[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.352 0.084 56.376 ;
    END
  END hdr_key[30]
  PIN hdr_key[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.448 0.084 56.472 ;
    END
  END hdr_key[31]
  PIN hdr_key[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.544 0.084 56.568 ;
    END
  END hdr_key[3]
  PIN hdr_key[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.64 0.084 56.664 ;
    END
  END hdr_key[4]
  PIN hdr_key[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.736 0.084 56.76 ;
    END
  END hdr_key[5]
  PIN hdr_key[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.832 0.084 56.856 ;
    END
  END hdr_key[6]
  PIN hdr_key[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.928 0.084 56.952 ;
    END
  END hdr_key[7]
  PIN hdr_key[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.024 0.084 57.048 ;
    END
  END hdr_key[8]
  PIN hdr_key[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.12 0.084 57.144 ;
    END
  END hdr_key[9]
  PIN hdr_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.216 0.084 57.24 ;
    END
  END hdr_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.568 0 149.592 0.084 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.208 0 146.232 0.084 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  146.976 0 147 0.084 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.016 0 158.04 0.084 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  158.592 0 158.616 0.084 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.128 0 160.152 0.084 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.84 0 159.864 0.084 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.744 0 159.768 0.084 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.032 0 160.056 0.084 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.968 0 163.992 0.084 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.584 0 163.608 0.084 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.448 0 164.472 0.084 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.16 0 164.184 0.084 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  164.256 0 164.28 0.084 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.776 0 163.8 0.084 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.952 0 161.976 0.084 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.664 0 161.688 0.084 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.376 0 161.4 0.084 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.08 0 166.104 0.084 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.368 0 166.392 0.084 ;
    END
  END ring_rst_n
  PIN rpt_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 66.048 323.838 66.072 ;
    END
  END rpt_data[0]
  PIN rpt_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 67.296 323.838 67.32 ;
    END
  END rpt_data[10]
  PIN rpt_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 67.488 323.838 67.512 ;
    END
  END rpt_data[11]
  PIN rpt_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 68.16 323.838 68.184 ;
    END
  END rpt_data[12]
  PIN rpt_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 68.64 323.838 68.664 ;
    END
  END rpt_data[13]
  PIN rpt_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 68.928 323.838 68.952 ;
    END
  END rpt_data[14]
  PIN rpt_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 69.408 323.838 69.432 ;
    END
  END rpt_data[15]
  PIN rpt_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 69.504 323.838 69.528 ;
    END
  END rpt_data[16]
  PIN rpt_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 70.176 323.838 70.2 ;
    END
  END rpt_data[17]
  PIN rpt_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 70.08 323.838 70.104 ;
    END
  END rpt_data[18]
  PIN rpt_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 71.232 323.838 71.256 ;
    END
  END rpt_data[19]
  PIN rpt_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 66.432 323.838 66.456 ;
    END
  END rpt_data[1]
  PIN rpt_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 71.136 323.838 71.16 ;
    END
  END rpt_data[20]
  PIN rpt_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 70.656 323.838 70.68 ;
    END
  END rpt_data[21]
  PIN rpt_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 72.192 323.838 72.216 ;
    END
  END rpt_data[22]
  PIN rpt_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 71.712 323.838 71.736 ;
    END
  END rpt_data[23]
  PIN rpt_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 72.288 323.838 72.312 ;
    END
  END rpt_data[24]
  PIN rpt_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 73.632 323.838 73.656 ;
    END
  END rpt_data[25]
  PIN rpt_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 72.672 323.838 72.696 ;
    END
  END rpt_data[26]
  PIN rpt_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 73.056 323.838 73.08 ;
    END
  END rpt_data[27]
  PIN rpt_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 74.976 323.838 75 ;
    END
  END rpt_data[28]
  PIN rpt_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 73.536 323.838 73.56 ;
    END
  END rpt_data[29]
  PIN rpt_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 63.936 323.838 63.96 ;
    END
  END rpt_data[2]
  PIN rpt_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 74.304 323.838 74.328 ;
    END
  END rpt_data[30]
  PIN rpt_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 74.4 323.838 74.424 ;
    END
  END rpt_data[31]
  PIN rpt_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 77.088 323.838 77.112 ;
    END
  END rpt_data[32]
  PIN rpt_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 78.432 323.838 78.456 ;
    END
  END rpt_data[33]
  PIN rpt_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 79.392 323.838 79.416 ;
    END
  END rpt_data[34]
  PIN rpt_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 82.944 323.838 82.968 ;
    END
  END rpt_data[35]
  PIN rpt_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 81.984 323.838 82.008 ;
    END
  END rpt_data[36]
  PIN rpt_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 80.256 323.838 80.28 ;
    END
  END rpt_data[37]
  PIN rpt_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 80.928 323.838 80.952 ;
    END
  END rpt_data[38]
  PIN rpt_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 88.8 323.838 88.824 ;
    END
  END rpt_data[39]
  PIN rpt_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 63.648 323.838 63.672 ;
    END
  END rpt_data[3]
  PIN rpt_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 88.32 323.838 88.344 ;
    END
  END rpt_data[40]
  PIN rpt_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 88.608 323.838 88.632 ;
    END
  END rpt_data[41]
  PIN rpt_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 87.744 323.838 87.768 ;
    END
  END rpt_data[42]
  PIN rpt_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 87.264 323.838 87.288 ;
    END
  END rpt_data[43]
  PIN rpt_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 81.888 323.838 81.912 ;
    END
  END rpt_data[44]
  PIN rpt_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 85.344 323.838 85.368 ;
    END
  END rpt_data[45]
  PIN rpt_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 86.688 323.838 86.712 ;
    END
  END rpt_data[46]
  PIN rpt_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 88.512 323.838 88.536 ;
    END
  END rpt_data[47]
  PIN rpt_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 85.728 323.838 85.752 ;
    END
  END rpt_data[48]
  PIN rpt_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 88.416 323.838 88.44 ;
    END
  END rpt_data[49]
  PIN rpt_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 63.744 323.838 63.768 ;
    END
  END rpt_data[4]
  PIN rpt_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 84.96 323.838 84.984 ;
    END
  END rpt_data[50]
  PIN rpt_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 84.864 323.838 84.888 ;
    END
  END rpt_data[51]
  PIN rpt_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 84.576 323.838 84.6 ;
    END
  END rpt_data[52]
  PIN rpt_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 87.936 323.838 87.96 ;
    END
  END rpt_data[53]
  PIN rpt_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 81.024 323.838 81.048 ;
    END
  END rpt_data[54]
  PIN rpt_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 82.176 323.838 82.2 ;
    END
  END rpt_data[55]
  PIN rpt_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 86.592 323.838 86.616 ;
    END
  END rpt_data[56]
  PIN rpt_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 88.224 323.838 88.248 ;
    END
  END rpt_data[57]
  PIN rpt_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 83.904 323.838 83.928 ;
    END
  END rpt_data[58]
  PIN rpt_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 85.824 323.838 85.848 ;
    END
  END rpt_data[59]
  PIN rpt_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 66.72 323.838 66.744 ;
    END
  END rpt_data[5]
  PIN rpt_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 83.232 323.838 83.256 ;
    END
  END rpt_data[60]
  PIN rpt_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 83.52 323.838 83.544 ;
    END
  END rpt_data[61]
  PIN rpt_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 82.08 323.838 82.104 ;
    END
  END rpt_data[62]
  PIN rpt_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 84 323.838 84.024 ;
    END
  END rpt_data[63]
  PIN rpt_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 63.84 323.838 63.864 ;
    END
  END rpt_data[6]
  PIN rpt_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 67.68 323.838 67.704 ;
    END
  END rpt_data[7]
  PIN rpt_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 68.064 323.838 68.088 ;
    END
  END rpt_data[8]
  PIN rpt_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 66.24 323.838 66.264 ;
    END
  END rpt_data[9]
  PIN rpt_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 88.704 323.838 88.728 ;
    END
  END rpt_ready
  PIN rpt_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  323.754 88.128 323.838 88.152 ;
    END
  END rpt_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.848 0 166.872 0.084 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.048 0 150.072 0.084 ;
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
        RECT  2.496 0 2.52 0.084 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.592 0 2.616 0.084 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.688 0 2.712 0.084 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.784 0 2.808 0.084 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.88 0 2.904 0.084 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.976 0 3 0.084 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.072 0 3.096 0.084 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  321.12 0 321.144 0.084 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  321.216 0 321.24 0.084 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  321.312 0 321.336 0.084 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  321.408 0 321.432 0.084 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.744 0 171.768 0.084 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.456 0 171.48 0.084 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.824 0 169.848 0.084 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.44 0 169.464 0.084 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.072 0 171.096 0.084 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.6 0 165.624 0.084 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.864 0 168.888 0.084 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.944 0 166.968 0.084 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.792 0 165.816 0.084 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.768 0 168.792 0.084 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.808 0 167.832 0.084 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.656 0 166.68 0.084 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.232 0 167.256 0.084 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.488 0 163.512 0.084 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168 0 168.024 0.084 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.12 0 165.144 0.084 ;
    END
  END scan_out[9]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.752 0 166.776 0.084 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  321.58 1.071 323.18 215.469 ;
        RECT  310.78 1.071 312.38 215.469 ;
        RECT  299.98 1.071 301.58 215.469 ;
        RECT  289.18 1.071 290.78 215.469 ;
        RECT  278.38 1.071 279.98 215.469 ;
        RECT  267.58 1.071 269.18 215.469 ;
        RECT  256.78 1.071 258.38 215.469 ;
        RECT  245.98 1.071 247.58 215.469 ;
        RECT  235.18 1.071 236.78 215.469 ;
        RECT  224.38 1.071 225.98 215.469 ;
        RECT  213.58 1.071 215.18 215.469 ;
        RECT  202.78 1.071 204.38 215.469 ;
        RECT  191.98 1.071 193.58 215.469 ;
        RECT  181.18 1.071 182.78 215.469 ;
        RECT  170.38 1.071 171.98 215.469 ;
        RECT  159.58 1.071 161.18 215.469 ;
        RECT  148.78 1.071 150.38 215.469 ;
        RECT  137.98 1.071 139.58 215.469 ;
        RECT  127.18 1.071 128.78 215.469 ;
        RECT  116.38 1.071 117.98 215.469 ;
        RECT  105.58 1.071 107.18 215.469 ;
        RECT  94.78 1.071 96.38 215.469 ;
        RECT  83.98 1.071 85.58 215.469 ;
        RECT  73.18 1.071 74.78 215.469 ;
        RECT  62.38 1.071 63.98 215.469 ;
        RECT  51.58 1.071 53.18 215.469 ;
        RECT  40.78 1.071 42.38 215.469 ;
        RECT  29.98 1.071 31.58 215.469 ;
        RECT  19.18 1.071 20.78 215.469 ;
        RECT  8.38 1.071 9.98 215.469 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  316.18 1.071 317.78 215.469 ;
        RECT  305.38 1.071 306.98 215.469 ;
        RECT  294.58 1.071 296.18 215.469 ;
        RECT  283.78 1.071 285.38 215.469 ;
        RECT  272.98 1.071 274.58 215.469 ;
        RECT  262.18 1.071 263.78 215.469 ;
        RECT  251.38 1.071 252.98 215.469 ;
        RECT  240.58 1.071 242.18 215.469 ;
        RECT  229.78 1.071 231.38 215.469 ;
        RECT  218.98 1.071 220.58 215.469 ;
        RECT  208.18 1.071 209.78 215.469 ;
        RECT  197.38 1.071 198.98 215.469 ;
        RECT  186.58 1.071 188.18 215.469 ;
        RECT  175.78 1.071 177.38 215.469 ;
        RECT  164.98 1.071 166.58 215.469 ;
        RECT  154.18 1.071 155.78 215.469 ;
        RECT  143.38 1.071 144.98 215.469 ;
        RECT  132.58 1.071 134.18 215.469 ;
        RECT  121.78 1.071 123.38 215.469 ;
        RECT  110.98 1.071 112.58 215.469 ;
        RECT  100.18 1.071 101.78 215.469 ;
        RECT  89.38 1.071 90.98 215.469 ;
        RECT  78.58 1.071 80.18 215.469 ;
        RECT  67.78 1.071 69.38 215.469 ;
        RECT  56.98 1.071 58.58 215.469 ;
        RECT  46.18 1.071 47.78 215.469 ;
        RECT  35.38 1.071 36.98 215.469 ;
        RECT  24.58 1.071 26.18 215.469 ;
        RECT  13.78 1.071 15.38 215.469 ;
        RECT  2.98 1.071 4.58 215.469 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 323.838 192.540 ;
      RECT 0.000 192.540 299.838 216.540 ;
    LAYER M2 ;
      RECT 0.000 0.000 323.838 192.540 ;
      RECT 0.000 192.540 299.838 216.540 ;
    LAYER M3 ;
      RECT 0.000 0.000 323.838 192.540 ;
      RECT 0.000 192.540 299.838 216.540 ;
    LAYER M4 ;
      RECT 0.000 0.000 323.838 192.540 ;
      RECT 0.000 192.540 299.838 216.540 ;
    LAYER M5 ;
      RECT 0.000 0.000 323.838 192.540 ;
      RECT 0.000 192.540 299.838 216.540 ;
    LAYER M6 ;
      RECT 0.000 0.000 323.838 192.540 ;
      RECT 0.000 192.540 299.838 216.540 ;
    LAYER M7 ;
      RECT 0.000 0.000 323.838 192.540 ;
      RECT 0.000 192.540 299.838 216.540 ;
    LAYER M8 ;
      RECT 0.000 0.000 323.838 216.540 ;
  END
END sketch_engine

END LIBRARY
