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
  PIN fe_res_data[96]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  279.984 0 280.048 0.128 ;
    END
  END fe_res_data[96]
  PIN fe_res_data[97]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  280.368 0 280.432 0.128 ;
    END
  END fe_res_data[97]
  PIN fe_res_data[98]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  280.752 0 280.816 0.128 ;
    END
  END fe_res_data[98]
  PIN fe_res_data[99]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  281.136 0 281.200 0.128 ;
    END
  END fe_res_data[99]
  PIN fe_res_data[100]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  281.520 0 281.584 0.128 ;
    END
  END fe_res_data[100]
  PIN fe_res_data[101]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  281.904 0 281.968 0.128 ;
    END
  END fe_res_data[101]
  PIN fe_res_data[102]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  282.288 0 282.352 0.128 ;
    END
  END fe_res_data[102]
  PIN fe_res_data[103]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  282.672 0 282.736 0.128 ;
    END
  END fe_res_data[103]
  PIN fe_res_data[104]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  283.056 0 283.120 0.128 ;
    END
  END fe_res_data[104]
  PIN fe_res_data[105]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  283.440 0 283.504 0.128 ;
    END
  END fe_res_data[105]
  PIN fe_res_data[106]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  283.824 0 283.888 0.128 ;
    END
  END fe_res_data[106]
  PIN fe_res_data[107]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  284.208 0 284.272 0.128 ;
    END
  END fe_res_data[107]
  PIN fe_res_data[108]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  284.592 0 284.656 0.128 ;
    END
  END fe_res_data[108]
  PIN fe_res_data[109]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  284.976 0 285.040 0.128 ;
    END
  END fe_res_data[109]
  PIN fe_res_data[110]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  285.360 0 285.424 0.128 ;
    END
  END fe_res_data[110]
  PIN fe_res_data[111]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  285.744 0 285.808 0.128 ;
    END
  END fe_res_data[111]
  PIN fe_res_data[112]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  286.128 0 286.192 0.128 ;
    END
  END fe_res_data[112]
  PIN fe_res_data[113]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  286.512 0 286.576 0.128 ;
    END
  END fe_res_data[113]
  PIN fe_res_data[114]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  286.896 0 286.960 0.128 ;
    END
  END fe_res_data[114]
  PIN fe_res_data[115]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  287.280 0 287.344 0.128 ;
    END
  END fe_res_data[115]
  PIN fe_res_data[116]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  287.664 0 287.728 0.128 ;
    END
  END fe_res_data[116]
  PIN fe_res_data[117]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  288.048 0 288.112 0.128 ;
    END
  END fe_res_data[117]
  PIN fe_res_data[118]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  288.432 0 288.496 0.128 ;
    END
  END fe_res_data[118]
  PIN fe_res_data[119]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  288.816 0 288.880 0.128 ;
    END
  END fe_res_data[119]
  PIN fe_res_data[120]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  289.200 0 289.264 0.128 ;
    END
  END fe_res_data[120]
  PIN fe_res_data[121]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  289.584 0 289.648 0.128 ;
    END
  END fe_res_data[121]
  PIN fe_res_data[122]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  289.968 0 290.032 0.128 ;
    END
  END fe_res_data[122]
  PIN fe_res_data[123]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  290.352 0 290.416 0.128 ;
    END
  END fe_res_data[123]
  PIN fe_res_data[124]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  290.736 0 290.800 0.128 ;
    END
  END fe_res_data[124]
  PIN fe_res_data[125]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  291.120 0 291.184 0.128 ;
    END
  END fe_res_data[125]
  PIN fe_res_data[126]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  291.504 0 291.568 0.128 ;
    END
  END fe_res_data[126]
  PIN fe_res_data[127]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  291.888 0 291.952 0.128 ;
    END
  END fe_res_data[127]
  PIN fe_res_data[64]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  292.272 0 292.336 0.128 ;
    END
  END fe_res_data[64]
  PIN fe_res_data[65]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  292.656 0 292.720 0.128 ;
    END
  END fe_res_data[65]
  PIN fe_res_data[66]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.040 0 293.104 0.128 ;
    END
  END fe_res_data[66]
  PIN fe_res_data[67]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.424 0 293.488 0.128 ;
    END
  END fe_res_data[67]
  PIN fe_res_data[68]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  293.808 0 293.872 0.128 ;
    END
  END fe_res_data[68]
  PIN fe_res_data[69]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  294.192 0 294.256 0.128 ;
    END
  END fe_res_data[69]
  PIN fe_res_data[70]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  294.576 0 294.640 0.128 ;
    END
  END fe_res_data[70]
  PIN fe_res_data[71]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  294.960 0 295.024 0.128 ;
    END
  END fe_res_data[71]
  PIN fe_res_data[72]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  295.344 0 295.408 0.128 ;
    END
  END fe_res_data[72]
  PIN fe_res_data[73]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  295.728 0 295.792 0.128 ;
    END
  END fe_res_data[73]
  PIN fe_res_data[74]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  296.112 0 296.176 0.128 ;
    END
  END fe_res_data[74]
  PIN fe_res_data[75]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  296.496 0 296.560 0.128 ;
    END
  END fe_res_data[75]
  PIN fe_res_data[76]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  296.880 0 296.944 0.128 ;
    END
  END fe_res_data[76]
  PIN fe_res_data[77]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  297.264 0 297.328 0.128 ;
    END
  END fe_res_data[77]
  PIN fe_res_data[78]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  297.648 0 297.712 0.128 ;
    END
  END fe_res_data[78]
  PIN fe_res_data[79]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  298.032 0 298.096 0.128 ;
    END
  END fe_res_data[79]
  PIN fe_res_data[80]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  298.416 0 298.480 0.128 ;
    END
  END fe_res_data[80]
  PIN fe_res_data[81]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  298.800 0 298.864 0.128 ;
    END
  END fe_res_data[81]
  PIN fe_res_data[82]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  299.184 0 299.248 0.128 ;
    END
  END fe_res_data[82]
  PIN fe_res_data[83]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  299.568 0 299.632 0.128 ;
    END
  END fe_res_data[83]
  PIN fe_res_data[84]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  299.952 0 300.016 0.128 ;
    END
  END fe_res_data[84]
  PIN fe_res_data[85]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  300.336 0 300.400 0.128 ;
    END
  END fe_res_data[85]
  PIN fe_res_data[86]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  300.720 0 300.784 0.128 ;
    END
  END fe_res_data[86]
  PIN fe_res_data[87]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  301.104 0 301.168 0.128 ;
    END
  END fe_res_data[87]
  PIN fe_res_data[88]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  301.488 0 301.552 0.128 ;
    END
  END fe_res_data[88]
  PIN fe_res_data[89]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  301.872 0 301.936 0.128 ;
    END
  END fe_res_data[89]
  PIN fe_res_data[90]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  302.256 0 302.320 0.128 ;
    END
  END fe_res_data[90]
  PIN fe_res_data[91]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  302.640 0 302.704 0.128 ;
    END
  END fe_res_data[91]
  PIN fe_res_data[92]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  303.024 0 303.088 0.128 ;
    END
  END fe_res_data[92]
  PIN fe_res_data[93]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  303.408 0 303.472 0.128 ;
    END
  END fe_res_data[93]
  PIN fe_res_data[94]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  303.792 0 303.856 0.128 ;
    END
  END fe_res_data[94]
  PIN fe_res_data[95]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  304.176 0 304.240 0.128 ;
    END
  END fe_res_data[95]
  PIN fe_res_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  304.560 0 304.624 0.128 ;
    END
  END fe_res_data[32]
  PIN fe_res_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  304.944 0 305.008 0.128 ;
    END
  END fe_res_data[33]
  PIN fe_res_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  305.328 0 305.392 0.128 ;
    END
  END fe_res_data[34]
  PIN fe_res_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  305.712 0 305.776 0.128 ;
    END
  END fe_res_data[35]
  PIN fe_res_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  306.096 0 306.160 0.128 ;
    END
  END fe_res_data[36]
  PIN fe_res_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  306.480 0 306.544 0.128 ;
    END
  END fe_res_data[37]
  PIN fe_res_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  306.864 0 306.928 0.128 ;
    END
  END fe_res_data[38]
  PIN fe_res_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  307.248 0 307.312 0.128 ;
    END
  END fe_res_data[39]
  PIN fe_res_data[40]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  307.632 0 307.696 0.128 ;
    END
  END fe_res_data[40]
  PIN fe_res_data[41]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  308.016 0 308.080 0.128 ;
    END
  END fe_res_data[41]
  PIN fe_res_data[42]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  308.400 0 308.464 0.128 ;
    END
  END fe_res_data[42]
  PIN fe_res_data[43]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  308.784 0 308.848 0.128 ;
    END
  END fe_res_data[43]
  PIN fe_res_data[44]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  309.168 0 309.232 0.128 ;
    END
  END fe_res_data[44]
  PIN fe_res_data[45]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  309.552 0 309.616 0.128 ;
    END
  END fe_res_data[45]
  PIN fe_res_data[46]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  309.936 0 310.000 0.128 ;
    END
  END fe_res_data[46]
  PIN fe_res_data[47]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  310.320 0 310.384 0.128 ;
    END
  END fe_res_data[47]
  PIN fe_res_data[48]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  310.704 0 310.768 0.128 ;
    END
  END fe_res_data[48]
  PIN fe_res_data[49]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  311.088 0 311.152 0.128 ;
    END
  END fe_res_data[49]
  PIN fe_res_data[50]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  311.472 0 311.536 0.128 ;
    END
  END fe_res_data[50]
  PIN fe_res_data[51]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  311.856 0 311.920 0.128 ;
    END
  END fe_res_data[51]
  PIN fe_res_data[52]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  312.240 0 312.304 0.128 ;
    END
  END fe_res_data[52]
  PIN fe_res_data[53]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  312.624 0 312.688 0.128 ;
    END
  END fe_res_data[53]
  PIN fe_res_data[54]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  313.008 0 313.072 0.128 ;
    END
  END fe_res_data[54]
  PIN fe_res_data[55]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  313.392 0 313.456 0.128 ;
    END
  END fe_res_data[55]
  PIN fe_res_data[56]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  313.776 0 313.840 0.128 ;
    END
  END fe_res_data[56]
  PIN fe_res_data[57]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  314.160 0 314.224 0.128 ;
    END
  END fe_res_data[57]
  PIN fe_res_data[58]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  314.544 0 314.608 0.128 ;
    END
  END fe_res_data[58]
  PIN fe_res_data[59]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  314.928 0 314.992 0.128 ;
    END
  END fe_res_data[59]
  PIN fe_res_data[60]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  315.312 0 315.376 0.128 ;
    END
  END fe_res_data[60]
  PIN fe_res_data[61]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  315.696 0 315.760 0.128 ;
    END
  END fe_res_data[61]
  PIN fe_res_data[62]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  316.080 0 316.144 0.128 ;
    END
  END fe_res_data[62]
  PIN fe_res_data[63]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  316.464 0 316.528 0.128 ;
    END
  END fe_res_data[63]
  PIN fe_res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  316.848 0 316.912 0.128 ;
    END
  END fe_res_data[0]
  PIN fe_res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  317.232 0 317.296 0.128 ;
    END
  END fe_res_data[1]
  PIN fe_res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  317.616 0 317.680 0.128 ;
    END
  END fe_res_data[2]
  PIN fe_res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  318.000 0 318.064 0.128 ;
    END
  END fe_res_data[3]
  PIN fe_res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  318.384 0 318.448 0.128 ;
    END
  END fe_res_data[4]
  PIN fe_res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  318.768 0 318.832 0.128 ;
    END
  END fe_res_data[5]
  PIN fe_res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  319.152 0 319.216 0.128 ;
    END
  END fe_res_data[6]
  PIN fe_res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  319.536 0 319.600 0.128 ;
    END
  END fe_res_data[7]
  PIN fe_res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  319.920 0 319.984 0.128 ;
    END
  END fe_res_data[8]
  PIN fe_res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  320.304 0 320.368 0.128 ;
    END
  END fe_res_data[9]
  PIN fe_res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  320.688 0 320.752 0.128 ;
    END
  END fe_res_data[10]
  PIN fe_res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  321.072 0 321.136 0.128 ;
    END
  END fe_res_data[11]
  PIN fe_res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  321.456 0 321.520 0.128 ;
    END
  END fe_res_data[12]
  PIN fe_res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  321.840 0 321.904 0.128 ;
    END
  END fe_res_data[13]
  PIN fe_res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  322.224 0 322.288 0.128 ;
    END
  END fe_res_data[14]
  PIN fe_res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  322.608 0 322.672 0.128 ;
    END
  END fe_res_data[15]
  PIN fe_res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  322.992 0 323.056 0.128 ;
    END
  END fe_res_data[16]
  PIN fe_res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  323.376 0 323.440 0.128 ;
    END
  END fe_res_data[17]
  PIN fe_res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  323.760 0 323.824 0.128 ;
    END
  END fe_res_data[18]
  PIN fe_res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  324.144 0 324.208 0.128 ;
    END
  END fe_res_data[19]
  PIN fe_res_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  324.528 0 324.592 0.128 ;
    END
  END fe_res_data[20]
  PIN fe_res_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  324.912 0 324.976 0.128 ;
    END
  END fe_res_data[21]
  PIN fe_res_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  325.296 0 325.360 0.128 ;
    END
  END fe_res_data[22]
  PIN fe_res_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  325.680 0 325.744 0.128 ;
    END
  END fe_res_data[23]
  PIN fe_res_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  326.064 0 326.128 0.128 ;
    END
  END fe_res_data[24]
  PIN fe_res_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  326.448 0 326.512 0.128 ;
    END
  END fe_res_data[25]
  PIN fe_res_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  326.832 0 326.896 0.128 ;
    END
  END fe_res_data[26]
  PIN fe_res_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  327.216 0 327.280 0.128 ;
    END
  END fe_res_data[27]
  PIN fe_res_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  327.600 0 327.664 0.128 ;
    END
  END fe_res_data[28]
  PIN fe_res_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  327.984 0 328.048 0.128 ;
    END
  END fe_res_data[29]
  PIN fe_res_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  328.368 0 328.432 0.128 ;
    END
  END fe_res_data[30]
  PIN fe_res_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  328.752 0 328.816 0.128 ;
    END
  END fe_res_data[31]
  PIN fe_res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  329.136 0 329.200 0.128 ;
    END
  END fe_res_valid
  OBS
    LAYER M7 ;
     RECT  0 0 457.92 267.84 ;
  END
END views_case
END LIBRARY
