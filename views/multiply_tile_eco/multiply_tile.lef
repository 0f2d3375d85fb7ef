# multiply_tile abstract, written by make multiply_tile-eco-views with flow/lib/views.tcl from the final layout of the ECO of the tile, release 1.1
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO multiply_tile
  FOREIGN multiply_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 138.996 BY 139.05 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 69.744 138.996 69.768 ;
    END
  END clk
  PIN dispatch_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 72.24 138.996 72.264 ;
    END
  END dispatch_credit
  PIN dispatch_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 133.824 138.996 133.848 ;
    END
  END dispatch_data[0]
  PIN dispatch_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 85.728 138.996 85.752 ;
    END
  END dispatch_data[100]
  PIN dispatch_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 85.248 138.996 85.272 ;
    END
  END dispatch_data[101]
  PIN dispatch_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 84.768 138.996 84.792 ;
    END
  END dispatch_data[102]
  PIN dispatch_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 84.288 138.996 84.312 ;
    END
  END dispatch_data[103]
  PIN dispatch_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 83.808 138.996 83.832 ;
    END
  END dispatch_data[104]
  PIN dispatch_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 83.328 138.996 83.352 ;
    END
  END dispatch_data[105]
  PIN dispatch_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 82.8 138.996 82.824 ;
    END
  END dispatch_data[106]
  PIN dispatch_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 82.32 138.996 82.344 ;
    END
  END dispatch_data[107]
  PIN dispatch_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 81.84 138.996 81.864 ;
    END
  END dispatch_data[108]
  PIN dispatch_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 81.36 138.996 81.384 ;
    END
  END dispatch_data[109]
  PIN dispatch_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 129.024 138.996 129.048 ;
    END
  END dispatch_data[10]
  PIN dispatch_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 80.88 138.996 80.904 ;
    END
  END dispatch_data[110]
  PIN dispatch_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 80.4 138.996 80.424 ;
    END
  END dispatch_data[111]
  PIN dispatch_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 79.92 138.996 79.944 ;
    END
  END dispatch_data[112]
  PIN dispatch_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 79.44 138.996 79.464 ;
    END
  END dispatch_data[113]
  PIN dispatch_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 78.96 138.996 78.984 ;
    END
  END dispatch_data[114]
  PIN dispatch_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 78.48 138.996 78.504 ;
    END
  END dispatch_data[115]
  PIN dispatch_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 78 138.996 78.024 ;
    END
  END dispatch_data[116]
  PIN dispatch_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 77.52 138.996 77.544 ;
    END
  END dispatch_data[117]
  PIN dispatch_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 77.04 138.996 77.064 ;
    END
  END dispatch_data[118]
  PIN dispatch_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 76.56 138.996 76.584 ;
    END
  END dispatch_data[119]
  PIN dispatch_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 128.544 138.996 128.568 ;
    END
  END dispatch_data[11]
  PIN dispatch_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 76.08 138.996 76.104 ;
    END
  END dispatch_data[120]
  PIN dispatch_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 75.6 138.996 75.624 ;
    END
  END dispatch_data[121]
  PIN dispatch_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 75.12 138.996 75.144 ;
    END
  END dispatch_data[122]
  PIN dispatch_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 74.64 138.996 74.664 ;
    END
  END dispatch_data[123]
  PIN dispatch_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 74.16 138.996 74.184 ;
    END
  END dispatch_data[124]
  PIN dispatch_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 73.68 138.996 73.704 ;
    END
  END dispatch_data[125]
  PIN dispatch_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 73.2 138.996 73.224 ;
    END
  END dispatch_data[126]
  PIN dispatch_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 72.72 138.996 72.744 ;
    END
  END dispatch_data[127]
  PIN dispatch_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 128.064 138.996 128.088 ;
    END
  END dispatch_data[12]
  PIN dispatch_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 127.584 138.996 127.608 ;
    END
  END dispatch_data[13]
  PIN dispatch_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 127.104 138.996 127.128 ;
    END
  END dispatch_data[14]
  PIN dispatch_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 126.624 138.996 126.648 ;
    END
  END dispatch_data[15]
  PIN dispatch_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 126.144 138.996 126.168 ;
    END
  END dispatch_data[16]
  PIN dispatch_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 125.664 138.996 125.688 ;
    END
  END dispatch_data[17]
  PIN dispatch_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 125.184 138.996 125.208 ;
    END
  END dispatch_data[18]
  PIN dispatch_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 124.704 138.996 124.728 ;
    END
  END dispatch_data[19]
  PIN dispatch_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 133.344 138.996 133.368 ;
    END
  END dispatch_data[1]
  PIN dispatch_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 124.224 138.996 124.248 ;
    END
  END dispatch_data[20]
  PIN dispatch_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 123.744 138.996 123.768 ;
    END
  END dispatch_data[21]
  PIN dispatch_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 123.264 138.996 123.288 ;
    END
  END dispatch_data[22]
  PIN dispatch_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 122.784 138.996 122.808 ;
    END
  END dispatch_data[23]
  PIN dispatch_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 122.304 138.996 122.328 ;
    END
  END dispatch_data[24]
  PIN dispatch_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 121.824 138.996 121.848 ;
    END
  END dispatch_data[25]
  PIN dispatch_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 121.344 138.996 121.368 ;
    END
  END dispatch_data[26]
  PIN dispatch_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 120.864 138.996 120.888 ;
    END
  END dispatch_data[27]
  PIN dispatch_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 120.384 138.996 120.408 ;
    END
  END dispatch_data[28]
  PIN dispatch_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 119.856 138.996 119.88 ;
    END
  END dispatch_data[29]
  PIN dispatch_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 132.864 138.996 132.888 ;
    END
  END dispatch_data[2]
  PIN dispatch_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 119.376 138.996 119.4 ;
    END
  END dispatch_data[30]
  PIN dispatch_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 118.896 138.996 118.92 ;
    END
  END dispatch_data[31]
  PIN dispatch_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 118.416 138.996 118.44 ;
    END
  END dispatch_data[32]
  PIN dispatch_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 117.936 138.996 117.96 ;
    END
  END dispatch_data[33]
  PIN dispatch_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 117.456 138.996 117.48 ;
    END
  END dispatch_data[34]
  PIN dispatch_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 116.976 138.996 117 ;
    END
  END dispatch_data[35]
  PIN dispatch_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 116.496 138.996 116.52 ;
    END
  END dispatch_data[36]
  PIN dispatch_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 116.016 138.996 116.04 ;
    END
  END dispatch_data[37]
  PIN dispatch_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 115.536 138.996 115.56 ;
    END
  END dispatch_data[38]
  PIN dispatch_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 115.056 138.996 115.08 ;
    END
  END dispatch_data[39]
  PIN dispatch_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 132.384 138.996 132.408 ;
    END
  END dispatch_data[3]
  PIN dispatch_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 114.576 138.996 114.6 ;
    END
  END dispatch_data[40]
  PIN dispatch_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 114.096 138.996 114.12 ;
    END
  END dispatch_data[41]
  PIN dispatch_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 113.616 138.996 113.64 ;
    END
  END dispatch_data[42]
  PIN dispatch_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 113.136 138.996 113.16 ;
    END
  END dispatch_data[43]
  PIN dispatch_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 112.656 138.996 112.68 ;
    END
  END dispatch_data[44]
  PIN dispatch_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 112.176 138.996 112.2 ;
    END
  END dispatch_data[45]
  PIN dispatch_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 111.696 138.996 111.72 ;
    END
  END dispatch_data[46]
  PIN dispatch_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 111.216 138.996 111.24 ;
    END
  END dispatch_data[47]
  PIN dispatch_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 110.736 138.996 110.76 ;
    END
  END dispatch_data[48]
  PIN dispatch_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 110.256 138.996 110.28 ;
    END
  END dispatch_data[49]
  PIN dispatch_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 131.904 138.996 131.928 ;
    END
  END dispatch_data[4]
  PIN dispatch_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 109.776 138.996 109.8 ;
    END
  END dispatch_data[50]
  PIN dispatch_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 109.296 138.996 109.32 ;
    END
  END dispatch_data[51]
  PIN dispatch_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 108.816 138.996 108.84 ;
    END
  END dispatch_data[52]
  PIN dispatch_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 108.336 138.996 108.36 ;
    END
  END dispatch_data[53]
  PIN dispatch_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 107.856 138.996 107.88 ;
    END
  END dispatch_data[54]
  PIN dispatch_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 107.376 138.996 107.4 ;
    END
  END dispatch_data[55]
  PIN dispatch_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 106.896 138.996 106.92 ;
    END
  END dispatch_data[56]
  PIN dispatch_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 106.416 138.996 106.44 ;
    END
  END dispatch_data[57]
  PIN dispatch_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 105.936 138.996 105.96 ;
    END
  END dispatch_data[58]
  PIN dispatch_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 105.456 138.996 105.48 ;
    END
  END dispatch_data[59]
  PIN dispatch_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 131.424 138.996 131.448 ;
    END
  END dispatch_data[5]
  PIN dispatch_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 104.976 138.996 105 ;
    END
  END dispatch_data[60]
  PIN dispatch_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 104.496 138.996 104.52 ;
    END
  END dispatch_data[61]
  PIN dispatch_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 104.016 138.996 104.04 ;
    END
  END dispatch_data[62]
  PIN dispatch_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 103.536 138.996 103.56 ;
    END
  END dispatch_data[63]
  PIN dispatch_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 103.056 138.996 103.08 ;
    END
  END dispatch_data[64]
  PIN dispatch_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 102.576 138.996 102.6 ;
    END
  END dispatch_data[65]
  PIN dispatch_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 102.096 138.996 102.12 ;
    END
  END dispatch_data[66]
  PIN dispatch_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 101.568 138.996 101.592 ;
    END
  END dispatch_data[67]
  PIN dispatch_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 101.088 138.996 101.112 ;
    END
  END dispatch_data[68]
  PIN dispatch_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 100.608 138.996 100.632 ;
    END
  END dispatch_data[69]
  PIN dispatch_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 130.944 138.996 130.968 ;
    END
  END dispatch_data[6]
  PIN dispatch_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 100.128 138.996 100.152 ;
    END
  END dispatch_data[70]
  PIN dispatch_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 99.648 138.996 99.672 ;
    END
  END dispatch_data[71]
  PIN dispatch_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 99.168 138.996 99.192 ;
    END
  END dispatch_data[72]
  PIN dispatch_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 98.688 138.996 98.712 ;
    END
  END dispatch_data[73]
  PIN dispatch_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 98.208 138.996 98.232 ;
    END
  END dispatch_data[74]
  PIN dispatch_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 97.728 138.996 97.752 ;
    END
  END dispatch_data[75]
  PIN dispatch_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 97.248 138.996 97.272 ;
    END
  END dispatch_data[76]
  PIN dispatch_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 96.768 138.996 96.792 ;
    END
  END dispatch_data[77]
  PIN dispatch_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 96.288 138.996 96.312 ;
    END
  END dispatch_data[78]
  PIN dispatch_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 95.808 138.996 95.832 ;
    END
  END dispatch_data[79]
  PIN dispatch_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 130.464 138.996 130.488 ;
    END
  END dispatch_data[7]
  PIN dispatch_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 95.328 138.996 95.352 ;
    END
  END dispatch_data[80]
  PIN dispatch_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 94.848 138.996 94.872 ;
    END
  END dispatch_data[81]
  PIN dispatch_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 94.368 138.996 94.392 ;
    END
  END dispatch_data[82]
  PIN dispatch_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 93.888 138.996 93.912 ;
    END
  END dispatch_data[83]
  PIN dispatch_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 93.408 138.996 93.432 ;
    END
  END dispatch_data[84]
  PIN dispatch_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 92.928 138.996 92.952 ;
    END
  END dispatch_data[85]
  PIN dispatch_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 92.448 138.996 92.472 ;
    END
  END dispatch_data[86]
  PIN dispatch_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 91.968 138.996 91.992 ;
    END
  END dispatch_data[87]
  PIN dispatch_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 91.488 138.996 91.512 ;
    END
  END dispatch_data[88]
  PIN dispatch_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 91.008 138.996 91.032 ;
    END
  END dispatch_data[89]
  PIN dispatch_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 129.984 138.996 130.008 ;
    END
  END dispatch_data[8]
  PIN dispatch_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 90.528 138.996 90.552 ;
    END
  END dispatch_data[90]
  PIN dispatch_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 90.048 138.996 90.072 ;
    END
  END dispatch_data[91]
  PIN dispatch_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 89.568 138.996 89.592 ;
    END
  END dispatch_data[92]
  PIN dispatch_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 89.088 138.996 89.112 ;
    END
  END dispatch_data[93]
  PIN dispatch_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 88.608 138.996 88.632 ;
    END
  END dispatch_data[94]
  PIN dispatch_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 88.128 138.996 88.152 ;
    END
  END dispatch_data[95]
  PIN dispatch_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 87.648 138.996 87.672 ;
    END
  END dispatch_data[96]
  PIN dispatch_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 87.168 138.996 87.192 ;
    END
  END dispatch_data[97]
  PIN dispatch_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 86.688 138.996 86.712 ;
    END
  END dispatch_data[98]
  PIN dispatch_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 86.208 138.996 86.232 ;
    END
  END dispatch_data[99]
  PIN dispatch_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 129.504 138.996 129.528 ;
    END
  END dispatch_data[9]
  PIN dispatch_header
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 134.304 138.996 134.328 ;
    END
  END dispatch_header
  PIN dispatch_idle
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 71.76 138.996 71.784 ;
    END
  END dispatch_idle
  PIN dispatch_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 134.784 138.996 134.808 ;
    END
  END dispatch_valid
  PIN result_credit
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 66.192 138.996 66.216 ;
    END
  END result_credit
  PIN result_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 60.48 138.996 60.504 ;
    END
  END result_data[0]
  PIN result_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 54.096 138.996 54.12 ;
    END
  END result_data[10]
  PIN result_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 53.472 138.996 53.496 ;
    END
  END result_data[11]
  PIN result_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 52.8 138.996 52.824 ;
    END
  END result_data[12]
  PIN result_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 52.176 138.996 52.2 ;
    END
  END result_data[13]
  PIN result_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 51.552 138.996 51.576 ;
    END
  END result_data[14]
  PIN result_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 50.88 138.996 50.904 ;
    END
  END result_data[15]
  PIN result_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 50.256 138.996 50.28 ;
    END
  END result_data[16]
  PIN result_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 49.632 138.996 49.656 ;
    END
  END result_data[17]
  PIN result_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 49.008 138.996 49.032 ;
    END
  END result_data[18]
  PIN result_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 48.336 138.996 48.36 ;
    END
  END result_data[19]
  PIN result_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 59.808 138.996 59.832 ;
    END
  END result_data[1]
  PIN result_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 47.712 138.996 47.736 ;
    END
  END result_data[20]
  PIN result_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 47.088 138.996 47.112 ;
    END
  END result_data[21]
  PIN result_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 46.416 138.996 46.44 ;
    END
  END result_data[22]
  PIN result_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 45.792 138.996 45.816 ;
    END
  END result_data[23]
  PIN result_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 45.168 138.996 45.192 ;
    END
  END result_data[24]
  PIN result_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 44.544 138.996 44.568 ;
    END
  END result_data[25]
  PIN result_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 43.872 138.996 43.896 ;
    END
  END result_data[26]
  PIN result_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 43.248 138.996 43.272 ;
    END
  END result_data[27]
  PIN result_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 42.624 138.996 42.648 ;
    END
  END result_data[28]
  PIN result_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 42 138.996 42.024 ;
    END
  END result_data[29]
  PIN result_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 59.184 138.996 59.208 ;
    END
  END result_data[2]
  PIN result_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 41.328 138.996 41.352 ;
    END
  END result_data[30]
  PIN result_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 40.704 138.996 40.728 ;
    END
  END result_data[31]
  PIN result_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 40.08 138.996 40.104 ;
    END
  END result_data[32]
  PIN result_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 39.408 138.996 39.432 ;
    END
  END result_data[33]
  PIN result_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 38.784 138.996 38.808 ;
    END
  END result_data[34]
  PIN result_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 38.16 138.996 38.184 ;
    END
  END result_data[35]
  PIN result_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 37.536 138.996 37.56 ;
    END
  END result_data[36]
  PIN result_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 36.864 138.996 36.888 ;
    END
  END result_data[37]
  PIN result_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 36.24 138.996 36.264 ;
    END
  END result_data[38]
  PIN result_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 35.616 138.996 35.64 ;
    END
  END result_data[39]
  PIN result_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 58.56 138.996 58.584 ;
    END
  END result_data[3]
  PIN result_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 34.944 138.996 34.968 ;
    END
  END result_data[40]
  PIN result_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 34.32 138.996 34.344 ;
    END
  END result_data[41]
  PIN result_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 33.696 138.996 33.72 ;
    END
  END result_data[42]
  PIN result_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 33.072 138.996 33.096 ;
    END
  END result_data[43]
  PIN result_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 32.4 138.996 32.424 ;
    END
  END result_data[44]
  PIN result_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 31.776 138.996 31.8 ;
    END
  END result_data[45]
  PIN result_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 31.152 138.996 31.176 ;
    END
  END result_data[46]
  PIN result_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 30.528 138.996 30.552 ;
    END
  END result_data[47]
  PIN result_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 29.856 138.996 29.88 ;
    END
  END result_data[48]
  PIN result_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 29.232 138.996 29.256 ;
    END
  END result_data[49]
  PIN result_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 57.888 138.996 57.912 ;
    END
  END result_data[4]
  PIN result_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 28.608 138.996 28.632 ;
    END
  END result_data[50]
  PIN result_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 27.936 138.996 27.96 ;
    END
  END result_data[51]
  PIN result_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 27.312 138.996 27.336 ;
    END
  END result_data[52]
  PIN result_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 26.688 138.996 26.712 ;
    END
  END result_data[53]
  PIN result_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 26.064 138.996 26.088 ;
    END
  END result_data[54]
  PIN result_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 25.392 138.996 25.416 ;
    END
  END result_data[55]
  PIN result_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 24.768 138.996 24.792 ;
    END
  END result_data[56]
  PIN result_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 24.144 138.996 24.168 ;
    END
  END result_data[57]
  PIN result_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 23.472 138.996 23.496 ;
    END
  END result_data[58]
  PIN result_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 22.848 138.996 22.872 ;
    END
  END result_data[59]
  PIN result_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 57.264 138.996 57.288 ;
    END
  END result_data[5]
  PIN result_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 22.224 138.996 22.248 ;
    END
  END result_data[60]
  PIN result_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 21.6 138.996 21.624 ;
    END
  END result_data[61]
  PIN result_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 20.928 138.996 20.952 ;
    END
  END result_data[62]
  PIN result_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 20.304 138.996 20.328 ;
    END
  END result_data[63]
  PIN result_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 56.64 138.996 56.664 ;
    END
  END result_data[6]
  PIN result_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 56.016 138.996 56.04 ;
    END
  END result_data[7]
  PIN result_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 55.344 138.996 55.368 ;
    END
  END result_data[8]
  PIN result_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 54.72 138.996 54.744 ;
    END
  END result_data[9]
  PIN result_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 64.944 138.996 64.968 ;
    END
  END result_last
  PIN result_quarter[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 63.024 138.996 63.048 ;
    END
  END result_quarter[0]
  PIN result_quarter[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 62.352 138.996 62.376 ;
    END
  END result_quarter[1]
  PIN result_quarter[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 61.728 138.996 61.752 ;
    END
  END result_quarter[2]
  PIN result_quarter[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 61.104 138.996 61.128 ;
    END
  END result_quarter[3]
  PIN result_slot[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 64.272 138.996 64.296 ;
    END
  END result_slot[0]
  PIN result_slot[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 63.648 138.996 63.672 ;
    END
  END result_slot[1]
  PIN result_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 65.568 138.996 65.592 ;
    END
  END result_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 68.496 138.996 68.52 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 15.312 138.996 15.336 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 13.968 138.996 13.992 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 12.672 138.996 12.696 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 11.328 138.996 11.352 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 9.984 138.996 10.008 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 8.64 138.996 8.664 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 7.344 138.996 7.368 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 6 138.996 6.024 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  138.912 4.656 138.996 4.68 ;
    END
  END scan_out[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  1.08 136.833 137.916 137.121 ;
        RECT  1.08 131.433 137.916 131.721 ;
        RECT  1.08 126.033 137.916 126.321 ;
        RECT  1.08 120.633 137.916 120.921 ;
        RECT  1.08 115.233 137.916 115.521 ;
        RECT  1.08 109.833 137.916 110.121 ;
        RECT  1.08 104.433 137.916 104.721 ;
        RECT  1.08 99.033 137.916 99.321 ;
        RECT  1.08 93.633 137.916 93.921 ;
        RECT  1.08 88.233 137.916 88.521 ;
        RECT  1.08 82.833 137.916 83.121 ;
        RECT  1.08 77.433 137.916 77.721 ;
        RECT  1.08 72.033 137.916 72.321 ;
        RECT  1.08 66.633 137.916 66.921 ;
        RECT  1.08 61.233 137.916 61.521 ;
        RECT  1.08 55.833 137.916 56.121 ;
        RECT  1.08 50.433 137.916 50.721 ;
        RECT  1.08 45.033 137.916 45.321 ;
        RECT  1.08 39.633 137.916 39.921 ;
        RECT  1.08 34.233 137.916 34.521 ;
        RECT  1.08 28.833 137.916 29.121 ;
        RECT  1.08 23.433 137.916 23.721 ;
        RECT  1.08 18.033 137.916 18.321 ;
        RECT  1.08 12.633 137.916 12.921 ;
        RECT  1.08 7.233 137.916 7.521 ;
        RECT  1.08 1.833 137.916 2.121 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  1.08 136.449 137.916 136.737 ;
        RECT  1.08 131.049 137.916 131.337 ;
        RECT  1.08 125.649 137.916 125.937 ;
        RECT  1.08 120.249 137.916 120.537 ;
        RECT  1.08 114.849 137.916 115.137 ;
        RECT  1.08 109.449 137.916 109.737 ;
        RECT  1.08 104.049 137.916 104.337 ;
        RECT  1.08 98.649 137.916 98.937 ;
        RECT  1.08 93.249 137.916 93.537 ;
        RECT  1.08 87.849 137.916 88.137 ;
        RECT  1.08 82.449 137.916 82.737 ;
        RECT  1.08 77.049 137.916 77.337 ;
        RECT  1.08 71.649 137.916 71.937 ;
        RECT  1.08 66.249 137.916 66.537 ;
        RECT  1.08 60.849 137.916 61.137 ;
        RECT  1.08 55.449 137.916 55.737 ;
        RECT  1.08 50.049 137.916 50.337 ;
        RECT  1.08 44.649 137.916 44.937 ;
        RECT  1.08 39.249 137.916 39.537 ;
        RECT  1.08 33.849 137.916 34.137 ;
        RECT  1.08 28.449 137.916 28.737 ;
        RECT  1.08 23.049 137.916 23.337 ;
        RECT  1.08 17.649 137.916 17.937 ;
        RECT  1.08 12.249 137.916 12.537 ;
        RECT  1.08 6.849 137.916 7.137 ;
        RECT  1.08 1.449 137.916 1.737 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 138.996 139.05 ;
    LAYER LVTP ;
     RECT  0 0 138.996 139.05 ;
    LAYER RVTN ;
     RECT  0 0 138.996 139.05 ;
    LAYER RVTP ;
     RECT  0 0 138.996 139.05 ;
    LAYER SLVTN ;
     RECT  0 0 138.996 139.05 ;
    LAYER SLVTP ;
     RECT  0 0 138.996 139.05 ;
    LAYER M1 ;
     RECT  0 0 138.996 139.05 ;
    LAYER M2 ;
     RECT  0 0 138.996 139.05 ;
    LAYER M3 ;
     RECT  0 0 138.996 139.05 ;
    LAYER M4 ;
     RECT  0 0 138.996 139.05 ;
    LAYER M5 ;
     RECT  0 0 138.996 139.05 ;
    LAYER M6 ;
     RECT  0 0 138.996 139.05 ;
  END
END multiply_tile
END LIBRARY
