# multiply_tile abstract, written by make multiply_tile-views GRADE=1200 POWER=lp with flow/lib/views.tcl from the 6_final layout of the tile of the 1200 MHz grade
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO multiply_tile
  FOREIGN multiply_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 139.644 BY 139.86 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 70.176 139.644 70.2 ;
    END
  END clk
  PIN dispatch_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 72.624 139.644 72.648 ;
    END
  END dispatch_credit
  PIN dispatch_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 134.64 139.644 134.664 ;
    END
  END dispatch_data[0]
  PIN dispatch_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 86.208 139.644 86.232 ;
    END
  END dispatch_data[100]
  PIN dispatch_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 85.728 139.644 85.752 ;
    END
  END dispatch_data[101]
  PIN dispatch_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 85.248 139.644 85.272 ;
    END
  END dispatch_data[102]
  PIN dispatch_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 84.768 139.644 84.792 ;
    END
  END dispatch_data[103]
  PIN dispatch_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 84.288 139.644 84.312 ;
    END
  END dispatch_data[104]
  PIN dispatch_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 83.808 139.644 83.832 ;
    END
  END dispatch_data[105]
  PIN dispatch_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 83.28 139.644 83.304 ;
    END
  END dispatch_data[106]
  PIN dispatch_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 82.8 139.644 82.824 ;
    END
  END dispatch_data[107]
  PIN dispatch_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 82.32 139.644 82.344 ;
    END
  END dispatch_data[108]
  PIN dispatch_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 81.84 139.644 81.864 ;
    END
  END dispatch_data[109]
  PIN dispatch_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 129.792 139.644 129.816 ;
    END
  END dispatch_data[10]
  PIN dispatch_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 81.36 139.644 81.384 ;
    END
  END dispatch_data[110]
  PIN dispatch_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 80.88 139.644 80.904 ;
    END
  END dispatch_data[111]
  PIN dispatch_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 80.4 139.644 80.424 ;
    END
  END dispatch_data[112]
  PIN dispatch_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 79.92 139.644 79.944 ;
    END
  END dispatch_data[113]
  PIN dispatch_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 79.44 139.644 79.464 ;
    END
  END dispatch_data[114]
  PIN dispatch_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 78.96 139.644 78.984 ;
    END
  END dispatch_data[115]
  PIN dispatch_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 78.48 139.644 78.504 ;
    END
  END dispatch_data[116]
  PIN dispatch_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 77.952 139.644 77.976 ;
    END
  END dispatch_data[117]
  PIN dispatch_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 77.472 139.644 77.496 ;
    END
  END dispatch_data[118]
  PIN dispatch_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 76.992 139.644 77.016 ;
    END
  END dispatch_data[119]
  PIN dispatch_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 129.312 139.644 129.336 ;
    END
  END dispatch_data[11]
  PIN dispatch_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 76.512 139.644 76.536 ;
    END
  END dispatch_data[120]
  PIN dispatch_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 76.032 139.644 76.056 ;
    END
  END dispatch_data[121]
  PIN dispatch_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 75.552 139.644 75.576 ;
    END
  END dispatch_data[122]
  PIN dispatch_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 75.072 139.644 75.096 ;
    END
  END dispatch_data[123]
  PIN dispatch_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 74.592 139.644 74.616 ;
    END
  END dispatch_data[124]
  PIN dispatch_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 74.112 139.644 74.136 ;
    END
  END dispatch_data[125]
  PIN dispatch_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 73.632 139.644 73.656 ;
    END
  END dispatch_data[126]
  PIN dispatch_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 73.152 139.644 73.176 ;
    END
  END dispatch_data[127]
  PIN dispatch_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 128.832 139.644 128.856 ;
    END
  END dispatch_data[12]
  PIN dispatch_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 128.352 139.644 128.376 ;
    END
  END dispatch_data[13]
  PIN dispatch_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 127.872 139.644 127.896 ;
    END
  END dispatch_data[14]
  PIN dispatch_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 127.392 139.644 127.416 ;
    END
  END dispatch_data[15]
  PIN dispatch_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 126.912 139.644 126.936 ;
    END
  END dispatch_data[16]
  PIN dispatch_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 126.384 139.644 126.408 ;
    END
  END dispatch_data[17]
  PIN dispatch_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 125.904 139.644 125.928 ;
    END
  END dispatch_data[18]
  PIN dispatch_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 125.424 139.644 125.448 ;
    END
  END dispatch_data[19]
  PIN dispatch_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 134.16 139.644 134.184 ;
    END
  END dispatch_data[1]
  PIN dispatch_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 124.944 139.644 124.968 ;
    END
  END dispatch_data[20]
  PIN dispatch_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 124.464 139.644 124.488 ;
    END
  END dispatch_data[21]
  PIN dispatch_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 123.984 139.644 124.008 ;
    END
  END dispatch_data[22]
  PIN dispatch_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 123.504 139.644 123.528 ;
    END
  END dispatch_data[23]
  PIN dispatch_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 123.024 139.644 123.048 ;
    END
  END dispatch_data[24]
  PIN dispatch_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 122.544 139.644 122.568 ;
    END
  END dispatch_data[25]
  PIN dispatch_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 122.064 139.644 122.088 ;
    END
  END dispatch_data[26]
  PIN dispatch_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 121.584 139.644 121.608 ;
    END
  END dispatch_data[27]
  PIN dispatch_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 121.056 139.644 121.08 ;
    END
  END dispatch_data[28]
  PIN dispatch_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 120.576 139.644 120.6 ;
    END
  END dispatch_data[29]
  PIN dispatch_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 133.68 139.644 133.704 ;
    END
  END dispatch_data[2]
  PIN dispatch_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 120.096 139.644 120.12 ;
    END
  END dispatch_data[30]
  PIN dispatch_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 119.616 139.644 119.64 ;
    END
  END dispatch_data[31]
  PIN dispatch_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 119.136 139.644 119.16 ;
    END
  END dispatch_data[32]
  PIN dispatch_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 118.656 139.644 118.68 ;
    END
  END dispatch_data[33]
  PIN dispatch_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 118.176 139.644 118.2 ;
    END
  END dispatch_data[34]
  PIN dispatch_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 117.696 139.644 117.72 ;
    END
  END dispatch_data[35]
  PIN dispatch_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 117.216 139.644 117.24 ;
    END
  END dispatch_data[36]
  PIN dispatch_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 116.736 139.644 116.76 ;
    END
  END dispatch_data[37]
  PIN dispatch_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 116.256 139.644 116.28 ;
    END
  END dispatch_data[38]
  PIN dispatch_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 115.728 139.644 115.752 ;
    END
  END dispatch_data[39]
  PIN dispatch_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 133.2 139.644 133.224 ;
    END
  END dispatch_data[3]
  PIN dispatch_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 115.248 139.644 115.272 ;
    END
  END dispatch_data[40]
  PIN dispatch_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 114.768 139.644 114.792 ;
    END
  END dispatch_data[41]
  PIN dispatch_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 114.288 139.644 114.312 ;
    END
  END dispatch_data[42]
  PIN dispatch_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 113.808 139.644 113.832 ;
    END
  END dispatch_data[43]
  PIN dispatch_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 113.328 139.644 113.352 ;
    END
  END dispatch_data[44]
  PIN dispatch_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 112.848 139.644 112.872 ;
    END
  END dispatch_data[45]
  PIN dispatch_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 112.368 139.644 112.392 ;
    END
  END dispatch_data[46]
  PIN dispatch_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 111.888 139.644 111.912 ;
    END
  END dispatch_data[47]
  PIN dispatch_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 111.408 139.644 111.432 ;
    END
  END dispatch_data[48]
  PIN dispatch_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 110.928 139.644 110.952 ;
    END
  END dispatch_data[49]
  PIN dispatch_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 132.72 139.644 132.744 ;
    END
  END dispatch_data[4]
  PIN dispatch_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 110.4 139.644 110.424 ;
    END
  END dispatch_data[50]
  PIN dispatch_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 109.92 139.644 109.944 ;
    END
  END dispatch_data[51]
  PIN dispatch_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 109.44 139.644 109.464 ;
    END
  END dispatch_data[52]
  PIN dispatch_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 108.96 139.644 108.984 ;
    END
  END dispatch_data[53]
  PIN dispatch_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 108.48 139.644 108.504 ;
    END
  END dispatch_data[54]
  PIN dispatch_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 108 139.644 108.024 ;
    END
  END dispatch_data[55]
  PIN dispatch_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 107.52 139.644 107.544 ;
    END
  END dispatch_data[56]
  PIN dispatch_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 107.04 139.644 107.064 ;
    END
  END dispatch_data[57]
  PIN dispatch_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 106.56 139.644 106.584 ;
    END
  END dispatch_data[58]
  PIN dispatch_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 106.08 139.644 106.104 ;
    END
  END dispatch_data[59]
  PIN dispatch_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 132.24 139.644 132.264 ;
    END
  END dispatch_data[5]
  PIN dispatch_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 105.6 139.644 105.624 ;
    END
  END dispatch_data[60]
  PIN dispatch_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 105.072 139.644 105.096 ;
    END
  END dispatch_data[61]
  PIN dispatch_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 104.592 139.644 104.616 ;
    END
  END dispatch_data[62]
  PIN dispatch_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 104.112 139.644 104.136 ;
    END
  END dispatch_data[63]
  PIN dispatch_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 103.632 139.644 103.656 ;
    END
  END dispatch_data[64]
  PIN dispatch_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 103.152 139.644 103.176 ;
    END
  END dispatch_data[65]
  PIN dispatch_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 102.672 139.644 102.696 ;
    END
  END dispatch_data[66]
  PIN dispatch_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 102.192 139.644 102.216 ;
    END
  END dispatch_data[67]
  PIN dispatch_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 101.712 139.644 101.736 ;
    END
  END dispatch_data[68]
  PIN dispatch_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 101.232 139.644 101.256 ;
    END
  END dispatch_data[69]
  PIN dispatch_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 131.712 139.644 131.736 ;
    END
  END dispatch_data[6]
  PIN dispatch_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 100.752 139.644 100.776 ;
    END
  END dispatch_data[70]
  PIN dispatch_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 100.272 139.644 100.296 ;
    END
  END dispatch_data[71]
  PIN dispatch_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 99.744 139.644 99.768 ;
    END
  END dispatch_data[72]
  PIN dispatch_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 99.264 139.644 99.288 ;
    END
  END dispatch_data[73]
  PIN dispatch_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 98.784 139.644 98.808 ;
    END
  END dispatch_data[74]
  PIN dispatch_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 98.304 139.644 98.328 ;
    END
  END dispatch_data[75]
  PIN dispatch_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 97.824 139.644 97.848 ;
    END
  END dispatch_data[76]
  PIN dispatch_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 97.344 139.644 97.368 ;
    END
  END dispatch_data[77]
  PIN dispatch_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 96.864 139.644 96.888 ;
    END
  END dispatch_data[78]
  PIN dispatch_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 96.384 139.644 96.408 ;
    END
  END dispatch_data[79]
  PIN dispatch_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 131.232 139.644 131.256 ;
    END
  END dispatch_data[7]
  PIN dispatch_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 95.904 139.644 95.928 ;
    END
  END dispatch_data[80]
  PIN dispatch_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 95.424 139.644 95.448 ;
    END
  END dispatch_data[81]
  PIN dispatch_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 94.944 139.644 94.968 ;
    END
  END dispatch_data[82]
  PIN dispatch_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 94.416 139.644 94.44 ;
    END
  END dispatch_data[83]
  PIN dispatch_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 93.936 139.644 93.96 ;
    END
  END dispatch_data[84]
  PIN dispatch_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 93.456 139.644 93.48 ;
    END
  END dispatch_data[85]
  PIN dispatch_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 92.976 139.644 93 ;
    END
  END dispatch_data[86]
  PIN dispatch_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 92.496 139.644 92.52 ;
    END
  END dispatch_data[87]
  PIN dispatch_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 92.016 139.644 92.04 ;
    END
  END dispatch_data[88]
  PIN dispatch_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 91.536 139.644 91.56 ;
    END
  END dispatch_data[89]
  PIN dispatch_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 130.752 139.644 130.776 ;
    END
  END dispatch_data[8]
  PIN dispatch_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 91.056 139.644 91.08 ;
    END
  END dispatch_data[90]
  PIN dispatch_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 90.576 139.644 90.6 ;
    END
  END dispatch_data[91]
  PIN dispatch_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 90.096 139.644 90.12 ;
    END
  END dispatch_data[92]
  PIN dispatch_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 89.616 139.644 89.64 ;
    END
  END dispatch_data[93]
  PIN dispatch_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 89.088 139.644 89.112 ;
    END
  END dispatch_data[94]
  PIN dispatch_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 88.608 139.644 88.632 ;
    END
  END dispatch_data[95]
  PIN dispatch_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 88.128 139.644 88.152 ;
    END
  END dispatch_data[96]
  PIN dispatch_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 87.648 139.644 87.672 ;
    END
  END dispatch_data[97]
  PIN dispatch_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 87.168 139.644 87.192 ;
    END
  END dispatch_data[98]
  PIN dispatch_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 86.688 139.644 86.712 ;
    END
  END dispatch_data[99]
  PIN dispatch_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 130.272 139.644 130.296 ;
    END
  END dispatch_data[9]
  PIN dispatch_header
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 135.12 139.644 135.144 ;
    END
  END dispatch_header
  PIN dispatch_idle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 72.144 139.644 72.168 ;
    END
  END dispatch_idle
  PIN dispatch_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 135.6 139.644 135.624 ;
    END
  END dispatch_valid
  PIN result_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 66.576 139.644 66.6 ;
    END
  END result_credit
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 60.816 139.644 60.84 ;
    END
  END result_data[0]
  PIN result_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 54.384 139.644 54.408 ;
    END
  END result_data[10]
  PIN result_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 53.76 139.644 53.784 ;
    END
  END result_data[11]
  PIN result_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 53.088 139.644 53.112 ;
    END
  END result_data[12]
  PIN result_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 52.464 139.644 52.488 ;
    END
  END result_data[13]
  PIN result_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 51.792 139.644 51.816 ;
    END
  END result_data[14]
  PIN result_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 51.168 139.644 51.192 ;
    END
  END result_data[15]
  PIN result_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 50.544 139.644 50.568 ;
    END
  END result_data[16]
  PIN result_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 49.872 139.644 49.896 ;
    END
  END result_data[17]
  PIN result_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 49.248 139.644 49.272 ;
    END
  END result_data[18]
  PIN result_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 48.576 139.644 48.6 ;
    END
  END result_data[19]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 60.192 139.644 60.216 ;
    END
  END result_data[1]
  PIN result_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 47.952 139.644 47.976 ;
    END
  END result_data[20]
  PIN result_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 47.328 139.644 47.352 ;
    END
  END result_data[21]
  PIN result_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 46.656 139.644 46.68 ;
    END
  END result_data[22]
  PIN result_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 46.032 139.644 46.056 ;
    END
  END result_data[23]
  PIN result_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 45.36 139.644 45.384 ;
    END
  END result_data[24]
  PIN result_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 44.736 139.644 44.76 ;
    END
  END result_data[25]
  PIN result_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 44.112 139.644 44.136 ;
    END
  END result_data[26]
  PIN result_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 43.44 139.644 43.464 ;
    END
  END result_data[27]
  PIN result_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 42.816 139.644 42.84 ;
    END
  END result_data[28]
  PIN result_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 42.144 139.644 42.168 ;
    END
  END result_data[29]
  PIN result_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 59.52 139.644 59.544 ;
    END
  END result_data[2]
  PIN result_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 41.52 139.644 41.544 ;
    END
  END result_data[30]
  PIN result_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 40.896 139.644 40.92 ;
    END
  END result_data[31]
  PIN result_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 40.224 139.644 40.248 ;
    END
  END result_data[32]
  PIN result_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 39.6 139.644 39.624 ;
    END
  END result_data[33]
  PIN result_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 38.976 139.644 39 ;
    END
  END result_data[34]
  PIN result_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 38.304 139.644 38.328 ;
    END
  END result_data[35]
  PIN result_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 37.68 139.644 37.704 ;
    END
  END result_data[36]
  PIN result_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 37.008 139.644 37.032 ;
    END
  END result_data[37]
  PIN result_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 36.384 139.644 36.408 ;
    END
  END result_data[38]
  PIN result_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 35.76 139.644 35.784 ;
    END
  END result_data[39]
  PIN result_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 58.896 139.644 58.92 ;
    END
  END result_data[3]
  PIN result_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 35.088 139.644 35.112 ;
    END
  END result_data[40]
  PIN result_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 34.464 139.644 34.488 ;
    END
  END result_data[41]
  PIN result_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 33.792 139.644 33.816 ;
    END
  END result_data[42]
  PIN result_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 33.168 139.644 33.192 ;
    END
  END result_data[43]
  PIN result_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 32.544 139.644 32.568 ;
    END
  END result_data[44]
  PIN result_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 31.872 139.644 31.896 ;
    END
  END result_data[45]
  PIN result_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 31.248 139.644 31.272 ;
    END
  END result_data[46]
  PIN result_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 30.576 139.644 30.6 ;
    END
  END result_data[47]
  PIN result_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 29.952 139.644 29.976 ;
    END
  END result_data[48]
  PIN result_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 29.328 139.644 29.352 ;
    END
  END result_data[49]
  PIN result_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 58.224 139.644 58.248 ;
    END
  END result_data[4]
  PIN result_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 28.656 139.644 28.68 ;
    END
  END result_data[50]
  PIN result_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 28.032 139.644 28.056 ;
    END
  END result_data[51]
  PIN result_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 27.36 139.644 27.384 ;
    END
  END result_data[52]
  PIN result_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 26.736 139.644 26.76 ;
    END
  END result_data[53]
  PIN result_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 26.112 139.644 26.136 ;
    END
  END result_data[54]
  PIN result_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 25.44 139.644 25.464 ;
    END
  END result_data[55]
  PIN result_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 24.816 139.644 24.84 ;
    END
  END result_data[56]
  PIN result_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 24.144 139.644 24.168 ;
    END
  END result_data[57]
  PIN result_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 23.52 139.644 23.544 ;
    END
  END result_data[58]
  PIN result_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 22.896 139.644 22.92 ;
    END
  END result_data[59]
  PIN result_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 57.6 139.644 57.624 ;
    END
  END result_data[5]
  PIN result_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 22.224 139.644 22.248 ;
    END
  END result_data[60]
  PIN result_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 21.6 139.644 21.624 ;
    END
  END result_data[61]
  PIN result_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 20.976 139.644 21 ;
    END
  END result_data[62]
  PIN result_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 20.304 139.644 20.328 ;
    END
  END result_data[63]
  PIN result_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 56.976 139.644 57 ;
    END
  END result_data[6]
  PIN result_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 56.304 139.644 56.328 ;
    END
  END result_data[7]
  PIN result_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 55.68 139.644 55.704 ;
    END
  END result_data[8]
  PIN result_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 55.008 139.644 55.032 ;
    END
  END result_data[9]
  PIN result_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 65.328 139.644 65.352 ;
    END
  END result_last
  PIN result_quarter[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 63.36 139.644 63.384 ;
    END
  END result_quarter[0]
  PIN result_quarter[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 62.736 139.644 62.76 ;
    END
  END result_quarter[1]
  PIN result_quarter[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 62.112 139.644 62.136 ;
    END
  END result_quarter[2]
  PIN result_quarter[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 61.44 139.644 61.464 ;
    END
  END result_quarter[3]
  PIN result_slot[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 64.656 139.644 64.68 ;
    END
  END result_slot[0]
  PIN result_slot[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 64.032 139.644 64.056 ;
    END
  END result_slot[1]
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 65.952 139.644 65.976 ;
    END
  END result_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 68.928 139.644 68.952 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 15.312 139.644 15.336 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 13.968 139.644 13.992 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 12.672 139.644 12.696 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 11.328 139.644 11.352 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 9.984 139.644 10.008 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 8.64 139.644 8.664 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 7.344 139.644 7.368 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 6 139.644 6.024 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  139.56 4.656 139.644 4.68 ;
    END
  END scan_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 136.833 138.564 137.121 ;
        RECT  1.08 131.433 138.564 131.721 ;
        RECT  1.08 126.033 138.564 126.321 ;
        RECT  1.08 120.633 138.564 120.921 ;
        RECT  1.08 115.233 138.564 115.521 ;
        RECT  1.08 109.833 138.564 110.121 ;
        RECT  1.08 104.433 138.564 104.721 ;
        RECT  1.08 99.033 138.564 99.321 ;
        RECT  1.08 93.633 138.564 93.921 ;
        RECT  1.08 88.233 138.564 88.521 ;
        RECT  1.08 82.833 138.564 83.121 ;
        RECT  1.08 77.433 138.564 77.721 ;
        RECT  1.08 72.033 138.564 72.321 ;
        RECT  1.08 66.633 138.564 66.921 ;
        RECT  1.08 61.233 138.564 61.521 ;
        RECT  1.08 55.833 138.564 56.121 ;
        RECT  1.08 50.433 138.564 50.721 ;
        RECT  1.08 45.033 138.564 45.321 ;
        RECT  1.08 39.633 138.564 39.921 ;
        RECT  1.08 34.233 138.564 34.521 ;
        RECT  1.08 28.833 138.564 29.121 ;
        RECT  1.08 23.433 138.564 23.721 ;
        RECT  1.08 18.033 138.564 18.321 ;
        RECT  1.08 12.633 138.564 12.921 ;
        RECT  1.08 7.233 138.564 7.521 ;
        RECT  1.08 1.833 138.564 2.121 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 136.449 138.564 136.737 ;
        RECT  1.08 131.049 138.564 131.337 ;
        RECT  1.08 125.649 138.564 125.937 ;
        RECT  1.08 120.249 138.564 120.537 ;
        RECT  1.08 114.849 138.564 115.137 ;
        RECT  1.08 109.449 138.564 109.737 ;
        RECT  1.08 104.049 138.564 104.337 ;
        RECT  1.08 98.649 138.564 98.937 ;
        RECT  1.08 93.249 138.564 93.537 ;
        RECT  1.08 87.849 138.564 88.137 ;
        RECT  1.08 82.449 138.564 82.737 ;
        RECT  1.08 77.049 138.564 77.337 ;
        RECT  1.08 71.649 138.564 71.937 ;
        RECT  1.08 66.249 138.564 66.537 ;
        RECT  1.08 60.849 138.564 61.137 ;
        RECT  1.08 55.449 138.564 55.737 ;
        RECT  1.08 50.049 138.564 50.337 ;
        RECT  1.08 44.649 138.564 44.937 ;
        RECT  1.08 39.249 138.564 39.537 ;
        RECT  1.08 33.849 138.564 34.137 ;
        RECT  1.08 28.449 138.564 28.737 ;
        RECT  1.08 23.049 138.564 23.337 ;
        RECT  1.08 17.649 138.564 17.937 ;
        RECT  1.08 12.249 138.564 12.537 ;
        RECT  1.08 6.849 138.564 7.137 ;
        RECT  1.08 1.449 138.564 1.737 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 139.644 139.86 ;
    LAYER LVTP ;
     RECT  0 0 139.644 139.86 ;
    LAYER RVTN ;
     RECT  0 0 139.644 139.86 ;
    LAYER RVTP ;
     RECT  0 0 139.644 139.86 ;
    LAYER SLVTN ;
     RECT  0 0 139.644 139.86 ;
    LAYER SLVTP ;
     RECT  0 0 139.644 139.86 ;
    LAYER M1 ;
     RECT  0 0 139.644 139.86 ;
    LAYER M2 ;
     RECT  0 0 139.644 139.86 ;
    LAYER M3 ;
     RECT  0 0 139.644 139.86 ;
    LAYER M4 ;
     RECT  0 0 139.644 139.86 ;
    LAYER M5 ;
     RECT  0 0 139.644 139.86 ;
    LAYER M6 ;
     RECT  0 0 139.644 139.86 ;
  END
END multiply_tile
END LIBRARY
