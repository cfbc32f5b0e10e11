# Written by tests/cases/views/make_cases.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_case
  CLASS BLOCK ;
  SIZE 457.92 BY 267.84 ;
  PIN fe_ref_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  19.952 0 20.016 0.128 ;
    END
  END fe_ref_data[0]
  PIN fe_ref_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  20.336 0 20.400 0.128 ;
    END
  END fe_ref_data[1]
  PIN fe_ref_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  20.720 0 20.784 0.128 ;
    END
  END fe_ref_data[2]
  PIN fe_ref_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  21.104 0 21.168 0.128 ;
    END
  END fe_ref_data[3]
  PIN fe_ref_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  21.488 0 21.552 0.128 ;
    END
  END fe_ref_data[4]
  PIN fe_ref_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  21.872 0 21.936 0.128 ;
    END
  END fe_ref_data[5]
  PIN fe_ref_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  22.256 0 22.320 0.128 ;
    END
  END fe_ref_data[6]
  PIN fe_ref_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  22.640 0 22.704 0.128 ;
    END
  END fe_ref_data[7]
  PIN fe_ref_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  23.024 0 23.088 0.128 ;
    END
  END fe_ref_data[8]
  PIN fe_ref_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  23.408 0 23.472 0.128 ;
    END
  END fe_ref_data[9]
  PIN fe_ref_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  23.792 0 23.856 0.128 ;
    END
  END fe_ref_data[10]
  PIN fe_ref_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  24.176 0 24.240 0.128 ;
    END
  END fe_ref_data[11]
  PIN fe_ref_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  24.560 0 24.624 0.128 ;
    END
  END fe_ref_data[12]
  PIN fe_ref_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  24.944 0 25.008 0.128 ;
    END
  END fe_ref_data[13]
  PIN fe_ref_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  25.328 0 25.392 0.128 ;
    END
  END fe_ref_data[14]
  PIN fe_ref_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  25.712 0 25.776 0.128 ;
    END
  END fe_ref_data[15]
  PIN fe_ref_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  26.096 0 26.160 0.128 ;
    END
  END fe_ref_data[16]
  PIN fe_ref_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  26.480 0 26.544 0.128 ;
    END
  END fe_ref_data[17]
  PIN fe_ref_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  26.864 0 26.928 0.128 ;
    END
  END fe_ref_data[18]
  PIN fe_ref_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  27.248 0 27.312 0.128 ;
    END
  END fe_ref_data[19]
  PIN fe_ref_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  27.632 0 27.696 0.128 ;
    END
  END fe_ref_data[20]
  PIN fe_ref_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  28.016 0 28.080 0.128 ;
    END
  END fe_ref_data[21]
  PIN fe_ref_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  28.400 0 28.464 0.128 ;
    END
  END fe_ref_data[22]
  PIN fe_ref_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  28.784 0 28.848 0.128 ;
    END
  END fe_ref_data[23]
  PIN fe_ref_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  29.168 0 29.232 0.128 ;
    END
  END fe_ref_data[24]
  PIN fe_ref_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  29.552 0 29.616 0.128 ;
    END
  END fe_ref_data[25]
  PIN fe_ref_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  29.936 0 30.000 0.128 ;
    END
  END fe_ref_data[26]
  PIN fe_ref_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  30.320 0 30.384 0.128 ;
    END
  END fe_ref_data[27]
  PIN fe_ref_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  30.704 0 30.768 0.128 ;
    END
  END fe_ref_data[28]
  PIN fe_ref_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  31.088 0 31.152 0.128 ;
    END
  END fe_ref_data[29]
  PIN fe_ref_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  31.472 0 31.536 0.128 ;
    END
  END fe_ref_data[30]
  PIN fe_ref_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  31.856 0 31.920 0.128 ;
    END
  END fe_ref_data[31]
  PIN fe_ref_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  32.240 0 32.304 0.128 ;
    END
  END fe_ref_data[32]
  PIN fe_ref_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  32.624 0 32.688 0.128 ;
    END
  END fe_ref_data[33]
  PIN fe_ref_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  33.008 0 33.072 0.128 ;
    END
  END fe_ref_data[34]
  PIN fe_ref_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  33.392 0 33.456 0.128 ;
    END
  END fe_ref_data[35]
  PIN fe_ref_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  33.776 0 33.840 0.128 ;
    END
  END fe_ref_data[36]
  PIN fe_ref_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  34.160 0 34.224 0.128 ;
    END
  END fe_ref_data[37]
  PIN fe_ref_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  34.544 0 34.608 0.128 ;
    END
  END fe_ref_data[38]
  PIN fe_ref_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  34.928 0 34.992 0.128 ;
    END
  END fe_ref_data[39]
  PIN fe_ref_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  35.312 0 35.376 0.128 ;
    END
  END fe_ref_data[40]
  PIN fe_ref_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  35.696 0 35.760 0.128 ;
    END
  END fe_ref_data[41]
  PIN fe_ref_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  36.080 0 36.144 0.128 ;
    END
  END fe_ref_data[42]
  PIN fe_ref_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  36.464 0 36.528 0.128 ;
    END
  END fe_ref_data[43]
  PIN fe_ref_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  36.848 0 36.912 0.128 ;
    END
  END fe_ref_data[44]
  PIN fe_ref_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  37.232 0 37.296 0.128 ;
    END
  END fe_ref_data[45]
  PIN fe_ref_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  37.616 0 37.680 0.128 ;
    END
  END fe_ref_data[46]
  PIN fe_ref_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  38.000 0 38.064 0.128 ;
    END
  END fe_ref_data[47]
  PIN fe_ref_data[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  38.384 0 38.448 0.128 ;
    END
  END fe_ref_data[48]
  PIN fe_ref_data[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  38.768 0 38.832 0.128 ;
    END
  END fe_ref_data[49]
  PIN fe_ref_data[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  39.152 0 39.216 0.128 ;
    END
  END fe_ref_data[50]
  PIN fe_ref_data[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  39.536 0 39.600 0.128 ;
    END
  END fe_ref_data[51]
  PIN fe_ref_data[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  39.920 0 39.984 0.128 ;
    END
  END fe_ref_data[52]
  PIN fe_ref_data[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  40.304 0 40.368 0.128 ;
    END
  END fe_ref_data[53]
  PIN fe_ref_data[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  40.688 0 40.752 0.128 ;
    END
  END fe_ref_data[54]
  PIN fe_ref_data[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  41.072 0 41.136 0.128 ;
    END
  END fe_ref_data[55]
  PIN fe_ref_data[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  41.456 0 41.520 0.128 ;
    END
  END fe_ref_data[56]
  PIN fe_ref_data[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  41.840 0 41.904 0.128 ;
    END
  END fe_ref_data[57]
  PIN fe_ref_data[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  42.224 0 42.288 0.128 ;
    END
  END fe_ref_data[58]
  PIN fe_ref_data[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  42.608 0 42.672 0.128 ;
    END
  END fe_ref_data[59]
  PIN fe_ref_data[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  42.992 0 43.056 0.128 ;
    END
  END fe_ref_data[60]
  PIN fe_ref_data[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  43.376 0 43.440 0.128 ;
    END
  END fe_ref_data[61]
  PIN fe_ref_data[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  43.760 0 43.824 0.128 ;
    END
  END fe_ref_data[62]
  PIN fe_ref_data[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  44.144 0 44.208 0.128 ;
    END
  END fe_ref_data[63]
  PIN fe_ref_data[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  44.528 0 44.592 0.128 ;
    END
  END fe_ref_data[64]
  PIN fe_ref_data[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  44.912 0 44.976 0.128 ;
    END
  END fe_ref_data[65]
  PIN fe_ref_data[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  45.296 0 45.360 0.128 ;
    END
  END fe_ref_data[66]
  PIN fe_ref_data[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  45.680 0 45.744 0.128 ;
    END
  END fe_ref_data[67]
  PIN fe_ref_data[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  46.064 0 46.128 0.128 ;
    END
  END fe_ref_data[68]
  PIN fe_ref_data[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  46.448 0 46.512 0.128 ;
    END
  END fe_ref_data[69]
  PIN fe_ref_data[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  46.832 0 46.896 0.128 ;
    END
  END fe_ref_data[70]
  PIN fe_ref_data[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  47.216 0 47.280 0.128 ;
    END
  END fe_ref_data[71]
  PIN fe_ref_data[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  47.600 0 47.664 0.128 ;
    END
  END fe_ref_data[72]
  PIN fe_ref_data[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  47.984 0 48.048 0.128 ;
    END
  END fe_ref_data[73]
  PIN fe_ref_data[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  48.368 0 48.432 0.128 ;
    END
  END fe_ref_data[74]
  PIN fe_ref_data[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  48.752 0 48.816 0.128 ;
    END
  END fe_ref_data[75]
  PIN fe_ref_data[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  49.136 0 49.200 0.128 ;
    END
  END fe_ref_data[76]
  PIN fe_ref_data[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  49.520 0 49.584 0.128 ;
    END
  END fe_ref_data[77]
  PIN fe_ref_data[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  49.904 0 49.968 0.128 ;
    END
  END fe_ref_data[78]
  PIN fe_ref_data[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  50.288 0 50.352 0.128 ;
    END
  END fe_ref_data[79]
  PIN fe_ref_data[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  50.672 0 50.736 0.128 ;
    END
  END fe_ref_data[80]
  PIN fe_ref_data[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  51.056 0 51.120 0.128 ;
    END
  END fe_ref_data[81]
  PIN fe_ref_data[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  51.440 0 51.504 0.128 ;
    END
  END fe_ref_data[82]
  PIN fe_ref_data[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  51.824 0 51.888 0.128 ;
    END
  END fe_ref_data[83]
  PIN fe_ref_data[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  52.208 0 52.272 0.128 ;
    END
  END fe_ref_data[84]
  PIN fe_ref_data[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  52.592 0 52.656 0.128 ;
    END
  END fe_ref_data[85]
  PIN fe_ref_data[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  52.976 0 53.040 0.128 ;
    END
  END fe_ref_data[86]
  PIN fe_ref_data[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  53.360 0 53.424 0.128 ;
    END
  END fe_ref_data[87]
  PIN fe_ref_data[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  53.744 0 53.808 0.128 ;
    END
  END fe_ref_data[88]
  PIN fe_ref_data[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  54.128 0 54.192 0.128 ;
    END
  END fe_ref_data[89]
  PIN fe_ref_data[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  54.512 0 54.576 0.128 ;
    END
  END fe_ref_data[90]
  PIN fe_ref_data[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  54.896 0 54.960 0.128 ;
    END
  END fe_ref_data[91]
  PIN fe_ref_data[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  55.280 0 55.344 0.128 ;
    END
  END fe_ref_data[92]
  PIN fe_ref_data[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  55.664 0 55.728 0.128 ;
    END
  END fe_ref_data[93]
  PIN fe_ref_data[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  56.048 0 56.112 0.128 ;
    END
  END fe_ref_data[94]
  PIN fe_ref_data[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  56.432 0 56.496 0.128 ;
    END
  END fe_ref_data[95]
  PIN fe_ref_data[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  56.816 0 56.880 0.128 ;
    END
  END fe_ref_data[96]
  PIN fe_ref_data[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  57.200 0 57.264 0.128 ;
    END
  END fe_ref_data[97]
  PIN fe_ref_data[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  57.584 0 57.648 0.128 ;
    END
  END fe_ref_data[98]
  PIN fe_ref_data[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  57.968 0 58.032 0.128 ;
    END
  END fe_ref_data[99]
  PIN fe_ref_data[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  58.352 0 58.416 0.128 ;
    END
  END fe_ref_data[100]
  PIN fe_ref_data[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  58.736 0 58.800 0.128 ;
    END
  END fe_ref_data[101]
  PIN fe_ref_data[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  59.120 0 59.184 0.128 ;
    END
  END fe_ref_data[102]
  PIN fe_ref_data[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  59.504 0 59.568 0.128 ;
    END
  END fe_ref_data[103]
  PIN fe_ref_data[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  59.888 0 59.952 0.128 ;
    END
  END fe_ref_data[104]
  PIN fe_ref_data[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  60.272 0 60.336 0.128 ;
    END
  END fe_ref_data[105]
  PIN fe_ref_data[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  60.656 0 60.720 0.128 ;
    END
  END fe_ref_data[106]
  PIN fe_ref_data[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  61.040 0 61.104 0.128 ;
    END
  END fe_ref_data[107]
  PIN fe_ref_data[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  61.424 0 61.488 0.128 ;
    END
  END fe_ref_data[108]
  PIN fe_ref_data[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  61.808 0 61.872 0.128 ;
    END
  END fe_ref_data[109]
  PIN fe_ref_data[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  62.192 0 62.256 0.128 ;
    END
  END fe_ref_data[110]
  PIN fe_ref_data[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  62.576 0 62.640 0.128 ;
    END
  END fe_ref_data[111]
  PIN fe_ref_data[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  62.960 0 63.024 0.128 ;
    END
  END fe_ref_data[112]
  PIN fe_ref_data[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  63.344 0 63.408 0.128 ;
    END
  END fe_ref_data[113]
  PIN fe_ref_data[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  63.728 0 63.792 0.128 ;
    END
  END fe_ref_data[114]
  PIN fe_ref_data[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  64.112 0 64.176 0.128 ;
    END
  END fe_ref_data[115]
  PIN fe_ref_data[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  64.496 0 64.560 0.128 ;
    END
  END fe_ref_data[116]
  PIN fe_ref_data[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  64.880 0 64.944 0.128 ;
    END
  END fe_ref_data[117]
  PIN fe_ref_data[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  65.264 0 65.328 0.128 ;
    END
  END fe_ref_data[118]
  PIN fe_ref_data[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  65.648 0 65.712 0.128 ;
    END
  END fe_ref_data[119]
  PIN fe_ref_data[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  66.032 0 66.096 0.128 ;
    END
  END fe_ref_data[120]
  PIN fe_ref_data[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  66.416 0 66.480 0.128 ;
    END
  END fe_ref_data[121]
  PIN fe_ref_data[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  66.800 0 66.864 0.128 ;
    END
  END fe_ref_data[122]
  PIN fe_ref_data[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  67.184 0 67.248 0.128 ;
    END
  END fe_ref_data[123]
  PIN fe_ref_data[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  67.568 0 67.632 0.128 ;
    END
  END fe_ref_data[124]
  PIN fe_ref_data[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  67.952 0 68.016 0.128 ;
    END
  END fe_ref_data[125]
  PIN fe_ref_data[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  68.336 0 68.400 0.128 ;
    END
  END fe_ref_data[126]
  PIN fe_ref_data[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  68.720 0 68.784 0.128 ;
    END
  END fe_ref_data[127]
  PIN fe_ref_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  69.104 0 69.168 0.128 ;
    END
  END fe_ref_valid
  PIN fe_res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  199.984 0 200.048 0.128 ;
    END
  END fe_res_data[0]
  PIN fe_res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  200.368 0 200.432 0.128 ;
    END
  END fe_res_data[1]
  PIN fe_res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  200.752 0 200.816 0.128 ;
    END
  END fe_res_data[2]
  PIN fe_res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  201.136 0 201.200 0.128 ;
    END
  END fe_res_data[3]
  PIN fe_res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  201.520 0 201.584 0.128 ;
    END
  END fe_res_data[4]
  PIN fe_res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  201.904 0 201.968 0.128 ;
    END
  END fe_res_data[5]
  PIN fe_res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  202.288 0 202.352 0.128 ;
    END
  END fe_res_data[6]
  PIN fe_res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  202.672 0 202.736 0.128 ;
    END
  END fe_res_data[7]
  PIN fe_res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  203.056 0 203.120 0.128 ;
    END
  END fe_res_data[8]
  PIN fe_res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  203.440 0 203.504 0.128 ;
    END
  END fe_res_data[9]
  PIN fe_res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  203.824 0 203.888 0.128 ;
    END
  END fe_res_data[10]
  PIN fe_res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  204.208 0 204.272 0.128 ;
    END
  END fe_res_data[11]
  PIN fe_res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  204.592 0 204.656 0.128 ;
    END
  END fe_res_data[12]
  PIN fe_res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  204.976 0 205.040 0.128 ;
    END
  END fe_res_data[13]
  PIN fe_res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  205.360 0 205.424 0.128 ;
    END
  END fe_res_data[14]
  PIN fe_res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  205.744 0 205.808 0.128 ;
    END
  END fe_res_data[15]
  PIN fe_res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  206.128 0 206.192 0.128 ;
    END
  END fe_res_data[16]
  PIN fe_res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  206.512 0 206.576 0.128 ;
    END
  END fe_res_data[17]
  PIN fe_res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  206.896 0 206.960 0.128 ;
    END
  END fe_res_data[18]
  PIN fe_res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  207.280 0 207.344 0.128 ;
    END
  END fe_res_data[19]
  PIN fe_res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  207.664 0 207.728 0.128 ;
    END
  END fe_res_data[20]
  PIN fe_res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  208.048 0 208.112 0.128 ;
    END
  END fe_res_data[21]
  PIN fe_res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  208.432 0 208.496 0.128 ;
    END
  END fe_res_data[22]
  PIN fe_res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  208.816 0 208.880 0.128 ;
    END
  END fe_res_data[23]
  PIN fe_res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  209.200 0 209.264 0.128 ;
    END
  END fe_res_data[24]
  PIN fe_res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  209.584 0 209.648 0.128 ;
    END
  END fe_res_data[25]
  PIN fe_res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  209.968 0 210.032 0.128 ;
    END
  END fe_res_data[26]
  PIN fe_res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  210.352 0 210.416 0.128 ;
    END
  END fe_res_data[27]
  PIN fe_res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  210.736 0 210.800 0.128 ;
    END
  END fe_res_data[28]
  PIN fe_res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  211.120 0 211.184 0.128 ;
    END
  END fe_res_data[29]
  PIN fe_res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  211.504 0 211.568 0.128 ;
    END
  END fe_res_data[30]
  PIN fe_res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  211.888 0 211.952 0.128 ;
    END
  END fe_res_data[31]
  PIN fe_res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  212.272 0 212.336 0.128 ;
    END
  END fe_res_data[32]
  PIN fe_res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  212.656 0 212.720 0.128 ;
    END
  END fe_res_data[33]
  PIN fe_res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  213.040 0 213.104 0.128 ;
    END
  END fe_res_data[34]
  PIN fe_res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  213.424 0 213.488 0.128 ;
    END
  END fe_res_data[35]
  PIN fe_res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  213.808 0 213.872 0.128 ;
    END
  END fe_res_data[36]
  PIN fe_res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  214.192 0 214.256 0.128 ;
    END
  END fe_res_data[37]
  PIN fe_res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  214.576 0 214.640 0.128 ;
    END
  END fe_res_data[38]
  PIN fe_res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  214.960 0 215.024 0.128 ;
    END
  END fe_res_data[39]
  PIN fe_res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  215.344 0 215.408 0.128 ;
    END
  END fe_res_data[40]
  PIN fe_res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  215.728 0 215.792 0.128 ;
    END
  END fe_res_data[41]
  PIN fe_res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  216.112 0 216.176 0.128 ;
    END
  END fe_res_data[42]
  PIN fe_res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  216.496 0 216.560 0.128 ;
    END
  END fe_res_data[43]
  PIN fe_res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  216.880 0 216.944 0.128 ;
    END
  END fe_res_data[44]
  PIN fe_res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  217.264 0 217.328 0.128 ;
    END
  END fe_res_data[45]
  PIN fe_res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  217.648 0 217.712 0.128 ;
    END
  END fe_res_data[46]
  PIN fe_res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  218.032 0 218.096 0.128 ;
    END
  END fe_res_data[47]
  PIN fe_res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  218.416 0 218.480 0.128 ;
    END
  END fe_res_data[48]
  PIN fe_res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  218.800 0 218.864 0.128 ;
    END
  END fe_res_data[49]
  PIN fe_res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  219.184 0 219.248 0.128 ;
    END
  END fe_res_data[50]
  PIN fe_res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  219.568 0 219.632 0.128 ;
    END
  END fe_res_data[51]
  PIN fe_res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  219.952 0 220.016 0.128 ;
    END
  END fe_res_data[52]
  PIN fe_res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  220.336 0 220.400 0.128 ;
    END
  END fe_res_data[53]
  PIN fe_res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  220.720 0 220.784 0.128 ;
    END
  END fe_res_data[54]
  PIN fe_res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  221.104 0 221.168 0.128 ;
    END
  END fe_res_data[55]
  PIN fe_res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  221.488 0 221.552 0.128 ;
    END
  END fe_res_data[56]
  PIN fe_res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  221.872 0 221.936 0.128 ;
    END
  END fe_res_data[57]
  PIN fe_res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  222.256 0 222.320 0.128 ;
    END
  END fe_res_data[58]
  PIN fe_res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  222.640 0 222.704 0.128 ;
    END
  END fe_res_data[59]
  PIN fe_res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  223.024 0 223.088 0.128 ;
    END
  END fe_res_data[60]
  PIN fe_res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  223.408 0 223.472 0.128 ;
    END
  END fe_res_data[61]
  PIN fe_res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  223.792 0 223.856 0.128 ;
    END
  END fe_res_data[62]
  PIN fe_res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  224.176 0 224.240 0.128 ;
    END
  END fe_res_data[63]
  PIN fe_res_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  224.560 0 224.624 0.128 ;
    END
  END fe_res_data[64]
  PIN fe_res_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  224.944 0 225.008 0.128 ;
    END
  END fe_res_data[65]
  PIN fe_res_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  225.328 0 225.392 0.128 ;
    END
  END fe_res_data[66]
  PIN fe_res_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  225.712 0 225.776 0.128 ;
    END
  END fe_res_data[67]
  PIN fe_res_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  226.096 0 226.160 0.128 ;
    END
  END fe_res_data[68]
  PIN fe_res_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  226.480 0 226.544 0.128 ;
    END
  END fe_res_data[69]
  PIN fe_res_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  226.864 0 226.928 0.128 ;
    END
  END fe_res_data[70]
  PIN fe_res_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  227.248 0 227.312 0.128 ;
    END
  END fe_res_data[71]
  PIN fe_res_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  227.632 0 227.696 0.128 ;
    END
  END fe_res_data[72]
  PIN fe_res_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  228.016 0 228.080 0.128 ;
    END
  END fe_res_data[73]
  PIN fe_res_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  228.400 0 228.464 0.128 ;
    END
  END fe_res_data[74]
  PIN fe_res_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  228.784 0 228.848 0.128 ;
    END
  END fe_res_data[75]
  PIN fe_res_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  229.168 0 229.232 0.128 ;
    END
  END fe_res_data[76]
  PIN fe_res_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  229.552 0 229.616 0.128 ;
    END
  END fe_res_data[77]
  PIN fe_res_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  229.936 0 230.000 0.128 ;
    END
  END fe_res_data[78]
  PIN fe_res_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  230.320 0 230.384 0.128 ;
    END
  END fe_res_data[79]
  PIN fe_res_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  230.704 0 230.768 0.128 ;
    END
  END fe_res_data[80]
  PIN fe_res_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  231.088 0 231.152 0.128 ;
    END
  END fe_res_data[81]
  PIN fe_res_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  231.472 0 231.536 0.128 ;
    END
  END fe_res_data[82]
  PIN fe_res_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  231.856 0 231.920 0.128 ;
    END
  END fe_res_data[83]
  PIN fe_res_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  232.240 0 232.304 0.128 ;
    END
  END fe_res_data[84]
  PIN fe_res_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  232.624 0 232.688 0.128 ;
    END
  END fe_res_data[85]
  PIN fe_res_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  233.008 0 233.072 0.128 ;
    END
  END fe_res_data[86]
  PIN fe_res_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  233.392 0 233.456 0.128 ;
    END
  END fe_res_data[87]
  PIN fe_res_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  233.776 0 233.840 0.128 ;
    END
  END fe_res_data[88]
  PIN fe_res_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  234.160 0 234.224 0.128 ;
    END
  END fe_res_data[89]
  PIN fe_res_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  234.544 0 234.608 0.128 ;
    END
  END fe_res_data[90]
  PIN fe_res_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  234.928 0 234.992 0.128 ;
    END
  END fe_res_data[91]
  PIN fe_res_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  235.312 0 235.376 0.128 ;
    END
  END fe_res_data[92]
  PIN fe_res_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  235.696 0 235.760 0.128 ;
    END
  END fe_res_data[93]
  PIN fe_res_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  236.080 0 236.144 0.128 ;
    END
  END fe_res_data[94]
  PIN fe_res_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  236.464 0 236.528 0.128 ;
    END
  END fe_res_data[95]
  PIN fe_res_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  236.848 0 236.912 0.128 ;
    END
  END fe_res_data[96]
  PIN fe_res_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  237.232 0 237.296 0.128 ;
    END
  END fe_res_data[97]
  PIN fe_res_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  237.616 0 237.680 0.128 ;
    END
  END fe_res_data[98]
  PIN fe_res_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  238.000 0 238.064 0.128 ;
    END
  END fe_res_data[99]
  PIN fe_res_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  238.384 0 238.448 0.128 ;
    END
  END fe_res_data[100]
  PIN fe_res_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  238.768 0 238.832 0.128 ;
    END
  END fe_res_data[101]
  PIN fe_res_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  239.152 0 239.216 0.128 ;
    END
  END fe_res_data[102]
  PIN fe_res_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  239.536 0 239.600 0.128 ;
    END
  END fe_res_data[103]
  PIN fe_res_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  239.920 0 239.984 0.128 ;
    END
  END fe_res_data[104]
  PIN fe_res_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  240.304 0 240.368 0.128 ;
    END
  END fe_res_data[105]
  PIN fe_res_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  240.688 0 240.752 0.128 ;
    END
  END fe_res_data[106]
  PIN fe_res_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  241.072 0 241.136 0.128 ;
    END
  END fe_res_data[107]
  PIN fe_res_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  241.456 0 241.520 0.128 ;
    END
  END fe_res_data[108]
  PIN fe_res_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  241.840 0 241.904 0.128 ;
    END
  END fe_res_data[109]
  PIN fe_res_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  242.224 0 242.288 0.128 ;
    END
  END fe_res_data[110]
  PIN fe_res_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  242.608 0 242.672 0.128 ;
    END
  END fe_res_data[111]
  PIN fe_res_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  242.992 0 243.056 0.128 ;
    END
  END fe_res_data[112]
  PIN fe_res_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  243.376 0 243.440 0.128 ;
    END
  END fe_res_data[113]
  PIN fe_res_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  243.760 0 243.824 0.128 ;
    END
  END fe_res_data[114]
  PIN fe_res_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  244.144 0 244.208 0.128 ;
    END
  END fe_res_data[115]
  PIN fe_res_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  244.528 0 244.592 0.128 ;
    END
  END fe_res_data[116]
  PIN fe_res_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  244.912 0 244.976 0.128 ;
    END
  END fe_res_data[117]
  PIN fe_res_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  245.296 0 245.360 0.128 ;
    END
  END fe_res_data[118]
  PIN fe_res_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  245.680 0 245.744 0.128 ;
    END
  END fe_res_data[119]
  PIN fe_res_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  246.064 0 246.128 0.128 ;
    END
  END fe_res_data[120]
  PIN fe_res_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  246.448 0 246.512 0.128 ;
    END
  END fe_res_data[121]
  PIN fe_res_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  246.832 0 246.896 0.128 ;
    END
  END fe_res_data[122]
  PIN fe_res_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  247.216 0 247.280 0.128 ;
    END
  END fe_res_data[123]
  PIN fe_res_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  247.600 0 247.664 0.128 ;
    END
  END fe_res_data[124]
  PIN fe_res_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  247.984 0 248.048 0.128 ;
    END
  END fe_res_data[125]
  PIN fe_res_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  248.368 0 248.432 0.128 ;
    END
  END fe_res_data[126]
  PIN fe_res_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  248.752 0 248.816 0.128 ;
    END
  END fe_res_data[127]
  PIN fe_res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  249.136 0 249.200 0.128 ;
    END
  END fe_res_valid
  OBS
    LAYER M7 ;
     RECT  0 0 457.92 267.84 ;
  END
END views_case
END LIBRARY
