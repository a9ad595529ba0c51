# smd_tile abstract, written by flow/tile/views.tcl
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO smd_tile
  FOREIGN smd_tile 0 0 ;
  CLASS BLOCK ;
  SIZE 67.338 BY 94.23 ;
  SYMMETRY X ;
  PIN cfg_combine[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.192 94.038 6.216 94.23 ;
    END
  END cfg_combine[0]
  PIN cfg_combine[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.576 94.038 6.6 94.23 ;
    END
  END cfg_combine[1]
  PIN cfg_phase[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.04 94.038 5.064 94.23 ;
    END
  END cfg_phase[0]
  PIN cfg_phase[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.424 94.038 5.448 94.23 ;
    END
  END cfg_phase[1]
  PIN cfg_phase[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.808 94.038 5.832 94.23 ;
    END
  END cfg_phase[2]
  PIN cfg_template[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.936 94.038 27.96 94.23 ;
    END
  END cfg_template[0]
  PIN cfg_template[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.112 94.038 32.136 94.23 ;
    END
  END cfg_template[10]
  PIN cfg_template[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.496 94.038 32.52 94.23 ;
    END
  END cfg_template[11]
  PIN cfg_template[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.88 94.038 32.904 94.23 ;
    END
  END cfg_template[12]
  PIN cfg_template[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.264 94.038 33.288 94.23 ;
    END
  END cfg_template[13]
  PIN cfg_template[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.416 94.038 34.44 94.23 ;
    END
  END cfg_template[14]
  PIN cfg_template[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.8 94.038 34.824 94.23 ;
    END
  END cfg_template[15]
  PIN cfg_template[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.184 94.038 35.208 94.23 ;
    END
  END cfg_template[16]
  PIN cfg_template[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.568 94.038 35.592 94.23 ;
    END
  END cfg_template[17]
  PIN cfg_template[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.952 94.038 35.976 94.23 ;
    END
  END cfg_template[18]
  PIN cfg_template[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.336 94.038 36.36 94.23 ;
    END
  END cfg_template[19]
  PIN cfg_template[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.32 94.038 28.344 94.23 ;
    END
  END cfg_template[1]
  PIN cfg_template[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.104 94.038 37.128 94.23 ;
    END
  END cfg_template[20]
  PIN cfg_template[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.488 94.038 37.512 94.23 ;
    END
  END cfg_template[21]
  PIN cfg_template[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.872 94.038 37.896 94.23 ;
    END
  END cfg_template[22]
  PIN cfg_template[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.256 94.038 38.28 94.23 ;
    END
  END cfg_template[23]
  PIN cfg_template[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.64 94.038 38.664 94.23 ;
    END
  END cfg_template[24]
  PIN cfg_template[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.024 94.038 39.048 94.23 ;
    END
  END cfg_template[25]
  PIN cfg_template[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.36 94.038 39.384 94.23 ;
    END
  END cfg_template[26]
  PIN cfg_template[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.744 94.038 39.768 94.23 ;
    END
  END cfg_template[27]
  PIN cfg_template[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.512 94.038 40.536 94.23 ;
    END
  END cfg_template[28]
  PIN cfg_template[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.896 94.038 40.92 94.23 ;
    END
  END cfg_template[29]
  PIN cfg_template[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.704 94.038 28.728 94.23 ;
    END
  END cfg_template[2]
  PIN cfg_template[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.28 94.038 41.304 94.23 ;
    END
  END cfg_template[30]
  PIN cfg_template[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.664 94.038 41.688 94.23 ;
    END
  END cfg_template[31]
  PIN cfg_template[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.048 94.038 42.072 94.23 ;
    END
  END cfg_template[32]
  PIN cfg_template[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.432 94.038 42.456 94.23 ;
    END
  END cfg_template[33]
  PIN cfg_template[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.816 94.038 42.84 94.23 ;
    END
  END cfg_template[34]
  PIN cfg_template[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.2 94.038 43.224 94.23 ;
    END
  END cfg_template[35]
  PIN cfg_template[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.968 94.038 43.992 94.23 ;
    END
  END cfg_template[36]
  PIN cfg_template[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.352 94.038 44.376 94.23 ;
    END
  END cfg_template[37]
  PIN cfg_template[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.736 94.038 44.76 94.23 ;
    END
  END cfg_template[38]
  PIN cfg_template[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.12 94.038 45.144 94.23 ;
    END
  END cfg_template[39]
  PIN cfg_template[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.088 94.038 29.112 94.23 ;
    END
  END cfg_template[3]
  PIN cfg_template[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.504 94.038 45.528 94.23 ;
    END
  END cfg_template[40]
  PIN cfg_template[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.888 94.038 45.912 94.23 ;
    END
  END cfg_template[41]
  PIN cfg_template[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.656 94.038 46.68 94.23 ;
    END
  END cfg_template[42]
  PIN cfg_template[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.04 94.038 47.064 94.23 ;
    END
  END cfg_template[43]
  PIN cfg_template[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.376 94.038 47.4 94.23 ;
    END
  END cfg_template[44]
  PIN cfg_template[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.76 94.038 47.784 94.23 ;
    END
  END cfg_template[45]
  PIN cfg_template[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.144 94.038 48.168 94.23 ;
    END
  END cfg_template[46]
  PIN cfg_template[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.528 94.038 48.552 94.23 ;
    END
  END cfg_template[47]
  PIN cfg_template[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.912 94.038 48.936 94.23 ;
    END
  END cfg_template[48]
  PIN cfg_template[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.296 94.038 49.32 94.23 ;
    END
  END cfg_template[49]
  PIN cfg_template[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.472 94.038 29.496 94.23 ;
    END
  END cfg_template[4]
  PIN cfg_template[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.064 94.038 50.088 94.23 ;
    END
  END cfg_template[50]
  PIN cfg_template[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.448 94.038 50.472 94.23 ;
    END
  END cfg_template[51]
  PIN cfg_template[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.832 94.038 50.856 94.23 ;
    END
  END cfg_template[52]
  PIN cfg_template[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.216 94.038 51.24 94.23 ;
    END
  END cfg_template[53]
  PIN cfg_template[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.6 94.038 51.624 94.23 ;
    END
  END cfg_template[54]
  PIN cfg_template[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.984 94.038 52.008 94.23 ;
    END
  END cfg_template[55]
  PIN cfg_template[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.368 94.038 52.392 94.23 ;
    END
  END cfg_template[56]
  PIN cfg_template[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.752 94.038 52.776 94.23 ;
    END
  END cfg_template[57]
  PIN cfg_template[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.52 94.038 53.544 94.23 ;
    END
  END cfg_template[58]
  PIN cfg_template[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.904 94.038 53.928 94.23 ;
    END
  END cfg_template[59]
  PIN cfg_template[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.856 94.038 29.88 94.23 ;
    END
  END cfg_template[5]
  PIN cfg_template[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.288 94.038 54.312 94.23 ;
    END
  END cfg_template[60]
  PIN cfg_template[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.672 94.038 54.696 94.23 ;
    END
  END cfg_template[61]
  PIN cfg_template[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.056 94.038 55.08 94.23 ;
    END
  END cfg_template[62]
  PIN cfg_template[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.392 94.038 55.416 94.23 ;
    END
  END cfg_template[63]
  PIN cfg_template[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.16 94.038 56.184 94.23 ;
    END
  END cfg_template[64]
  PIN cfg_template[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.544 94.038 56.568 94.23 ;
    END
  END cfg_template[65]
  PIN cfg_template[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.928 94.038 56.952 94.23 ;
    END
  END cfg_template[66]
  PIN cfg_template[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.312 94.038 57.336 94.23 ;
    END
  END cfg_template[67]
  PIN cfg_template[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.696 94.038 57.72 94.23 ;
    END
  END cfg_template[68]
  PIN cfg_template[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.08 94.038 58.104 94.23 ;
    END
  END cfg_template[69]
  PIN cfg_template[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.624 94.038 30.648 94.23 ;
    END
  END cfg_template[6]
  PIN cfg_template[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.464 94.038 58.488 94.23 ;
    END
  END cfg_template[70]
  PIN cfg_template[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.848 94.038 58.872 94.23 ;
    END
  END cfg_template[71]
  PIN cfg_template[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.616 94.038 59.64 94.23 ;
    END
  END cfg_template[72]
  PIN cfg_template[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60 94.038 60.024 94.23 ;
    END
  END cfg_template[73]
  PIN cfg_template[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.384 94.038 60.408 94.23 ;
    END
  END cfg_template[74]
  PIN cfg_template[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.768 94.038 60.792 94.23 ;
    END
  END cfg_template[75]
  PIN cfg_template[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.152 94.038 61.176 94.23 ;
    END
  END cfg_template[76]
  PIN cfg_template[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.536 94.038 61.56 94.23 ;
    END
  END cfg_template[77]
  PIN cfg_template[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.92 94.038 61.944 94.23 ;
    END
  END cfg_template[78]
  PIN cfg_template[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.304 94.038 62.328 94.23 ;
    END
  END cfg_template[79]
  PIN cfg_template[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.008 94.038 31.032 94.23 ;
    END
  END cfg_template[7]
  PIN cfg_template[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.344 94.038 31.368 94.23 ;
    END
  END cfg_template[8]
  PIN cfg_template[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.728 94.038 31.752 94.23 ;
    END
  END cfg_template[9]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.032 94.038 34.056 94.23 ;
    END
  END core_clk
  PIN ctl_arm
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.736 94.038 2.76 94.23 ;
    END
  END ctl_arm
  PIN ctl_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.2 94.038 1.224 94.23 ;
    END
  END ctl_first
  PIN ctl_res_sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.504 94.038 3.528 94.23 ;
    END
  END ctl_res_sel[0]
  PIN ctl_res_sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.888 94.038 3.912 94.23 ;
    END
  END ctl_res_sel[1]
  PIN ctl_res_sel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.272 94.038 4.296 94.23 ;
    END
  END ctl_res_sel[2]
  PIN ctl_res_sel[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.656 94.038 4.68 94.23 ;
    END
  END ctl_res_sel[3]
  PIN ctl_search
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.12 94.038 3.144 94.23 ;
    END
  END ctl_search
  PIN ctl_win_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.584 94.038 1.608 94.23 ;
    END
  END ctl_win_start
  PIN ctl_window[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.968 94.038 1.992 94.23 ;
    END
  END ctl_window[0]
  PIN ctl_window[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.352 94.038 2.376 94.23 ;
    END
  END ctl_window[1]
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.984 94.038 10.008 94.23 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.128 94.038 40.152 94.23 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.584 94.038 43.608 94.23 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.272 94.038 46.296 94.23 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.68 94.038 49.704 94.23 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.136 94.038 53.16 94.23 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.776 94.038 55.8 94.23 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.232 94.038 59.256 94.23 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.688 94.038 62.712 94.23 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.072 94.038 63.096 94.23 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.408 94.038 63.432 94.23 ;
    END
  END res_data[19]
  PIN res_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.44 94.038 13.464 94.23 ;
    END
  END res_data[1]
  PIN res_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.848 94.038 16.872 94.23 ;
    END
  END res_data[2]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.304 94.038 20.328 94.23 ;
    END
  END res_data[3]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.712 94.038 23.736 94.23 ;
    END
  END res_data[4]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.168 94.038 27.192 94.23 ;
    END
  END res_data[5]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.552 94.038 27.576 94.23 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.24 94.038 30.264 94.23 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 94.038 33.672 94.23 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.72 94.038 36.744 94.23 ;
    END
  END res_data[9]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.432 94.038 0.456 94.23 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.792 94.038 63.816 94.23 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.176 94.038 64.2 94.23 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.56 94.038 64.584 94.23 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.944 94.038 64.968 94.23 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.328 94.038 65.352 94.23 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.712 94.038 65.736 94.23 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.096 94.038 66.12 94.23 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.48 94.038 66.504 94.23 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.864 94.038 66.888 94.23 ;
    END
  END scan_out[3]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.96 94.038 6.984 94.23 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.072 94.038 21.096 94.23 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.48 94.038 24.504 94.23 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.68 94.038 7.704 94.23 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.136 94.038 11.16 94.23 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.592 94.038 14.616 94.23 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18 94.038 18.024 94.23 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.456 94.038 21.48 94.23 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.864 94.038 24.888 94.23 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.064 94.038 8.088 94.23 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.52 94.038 11.544 94.23 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.368 94.038 10.392 94.23 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.976 94.038 15 94.23 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.384 94.038 18.408 94.23 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.84 94.038 21.864 94.23 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.248 94.038 25.272 94.23 ;
    END
  END smp_data[23]
  PIN smp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.448 94.038 8.472 94.23 ;
    END
  END smp_data[24]
  PIN smp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.904 94.038 11.928 94.23 ;
    END
  END smp_data[25]
  PIN smp_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.312 94.038 15.336 94.23 ;
    END
  END smp_data[26]
  PIN smp_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.768 94.038 18.792 94.23 ;
    END
  END smp_data[27]
  PIN smp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.224 94.038 22.248 94.23 ;
    END
  END smp_data[28]
  PIN smp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.632 94.038 25.656 94.23 ;
    END
  END smp_data[29]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.824 94.038 13.848 94.23 ;
    END
  END smp_data[2]
  PIN smp_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.832 94.038 8.856 94.23 ;
    END
  END smp_data[30]
  PIN smp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.288 94.038 12.312 94.23 ;
    END
  END smp_data[31]
  PIN smp_data[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.696 94.038 15.72 94.23 ;
    END
  END smp_data[32]
  PIN smp_data[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.152 94.038 19.176 94.23 ;
    END
  END smp_data[33]
  PIN smp_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.608 94.038 22.632 94.23 ;
    END
  END smp_data[34]
  PIN smp_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.016 94.038 26.04 94.23 ;
    END
  END smp_data[35]
  PIN smp_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.216 94.038 9.24 94.23 ;
    END
  END smp_data[36]
  PIN smp_data[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.672 94.038 12.696 94.23 ;
    END
  END smp_data[37]
  PIN smp_data[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.08 94.038 16.104 94.23 ;
    END
  END smp_data[38]
  PIN smp_data[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.536 94.038 19.56 94.23 ;
    END
  END smp_data[39]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.232 94.038 17.256 94.23 ;
    END
  END smp_data[3]
  PIN smp_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.992 94.038 23.016 94.23 ;
    END
  END smp_data[40]
  PIN smp_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.4 94.038 26.424 94.23 ;
    END
  END smp_data[41]
  PIN smp_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.6 94.038 9.624 94.23 ;
    END
  END smp_data[42]
  PIN smp_data[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.056 94.038 13.08 94.23 ;
    END
  END smp_data[43]
  PIN smp_data[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.464 94.038 16.488 94.23 ;
    END
  END smp_data[44]
  PIN smp_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.92 94.038 19.944 94.23 ;
    END
  END smp_data[45]
  PIN smp_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.328 94.038 23.352 94.23 ;
    END
  END smp_data[46]
  PIN smp_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.784 94.038 26.808 94.23 ;
    END
  END smp_data[47]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.688 94.038 20.712 94.23 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.096 94.038 24.12 94.23 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.296 94.038 7.32 94.23 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.752 94.038 10.776 94.23 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.208 94.038 14.232 94.23 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.616 94.038 17.64 94.23 ;
    END
  END smp_data[9]
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.816 94.038 0.84 94.23 ;
    END
  END smp_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.27 92.709 67.068 92.997 ;
        RECT  0.27 87.309 67.068 87.597 ;
        RECT  0.27 81.909 67.068 82.197 ;
        RECT  0.27 76.509 67.068 76.797 ;
        RECT  0.27 71.109 67.068 71.397 ;
        RECT  0.27 65.709 67.068 65.997 ;
        RECT  0.27 60.309 67.068 60.597 ;
        RECT  0.27 54.909 67.068 55.197 ;
        RECT  0.27 49.509 67.068 49.797 ;
        RECT  0.27 44.109 67.068 44.397 ;
        RECT  0.27 38.709 67.068 38.997 ;
        RECT  0.27 33.309 67.068 33.597 ;
        RECT  0.27 27.909 67.068 28.197 ;
        RECT  0.27 22.509 67.068 22.797 ;
        RECT  0.27 17.109 67.068 17.397 ;
        RECT  0.27 11.709 67.068 11.997 ;
        RECT  0.27 6.309 67.068 6.597 ;
        RECT  0.27 0.909 67.068 1.197 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.27 93.093 67.068 93.381 ;
        RECT  0.27 87.693 67.068 87.981 ;
        RECT  0.27 82.293 67.068 82.581 ;
        RECT  0.27 76.893 67.068 77.181 ;
        RECT  0.27 71.493 67.068 71.781 ;
        RECT  0.27 66.093 67.068 66.381 ;
        RECT  0.27 60.693 67.068 60.981 ;
        RECT  0.27 55.293 67.068 55.581 ;
        RECT  0.27 49.893 67.068 50.181 ;
        RECT  0.27 44.493 67.068 44.781 ;
        RECT  0.27 39.093 67.068 39.381 ;
        RECT  0.27 33.693 67.068 33.981 ;
        RECT  0.27 28.293 67.068 28.581 ;
        RECT  0.27 22.893 67.068 23.181 ;
        RECT  0.27 17.493 67.068 17.781 ;
        RECT  0.27 12.093 67.068 12.381 ;
        RECT  0.27 6.693 67.068 6.981 ;
        RECT  0.27 1.293 67.068 1.581 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.27 0.517 67.068 94.23 ;
    LAYER LVTP ;
     RECT  0.27 0.517 67.068 94.23 ;
    LAYER RVTN ;
     RECT  0.27 0.517 67.068 94.23 ;
    LAYER RVTP ;
     RECT  0.27 0.517 67.068 94.23 ;
    LAYER SLVTN ;
     RECT  0.27 0.517 67.068 94.23 ;
    LAYER SLVTP ;
     RECT  0.27 0.517 67.068 94.23 ;
    LAYER M1 ;
     RECT  0.27 0.517 67.068 94.23 ;
    LAYER M2 ;
     RECT  0.27 0.517 67.068 94.23 ;
    LAYER M3 ;
     RECT  0.27 0.517 67.068 94.23 ;
    LAYER M4 ;
     RECT  0.27 0.517 67.068 94.23 ;
    LAYER M5 ;
     RECT  0.27 0.517 67.068 94.23 ;
    LAYER M6 ;
     RECT  0.27 0.517 67.068 94.23 ;
  END
END smd_tile
END LIBRARY
