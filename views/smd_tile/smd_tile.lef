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
  SIZE 66.582 BY 94.23 ;
  SYMMETRY X ;
  PIN cfg_combine[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.336 94.038 6.36 94.23 ;
    END
  END cfg_combine[0]
  PIN cfg_combine[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.72 94.038 6.744 94.23 ;
    END
  END cfg_combine[1]
  PIN cfg_phase[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.184 94.038 5.208 94.23 ;
    END
  END cfg_phase[0]
  PIN cfg_phase[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.568 94.038 5.592 94.23 ;
    END
  END cfg_phase[1]
  PIN cfg_phase[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.952 94.038 5.976 94.23 ;
    END
  END cfg_phase[2]
  PIN cfg_template[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.648 94.038 27.672 94.23 ;
    END
  END cfg_template[0]
  PIN cfg_template[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.776 94.038 31.8 94.23 ;
    END
  END cfg_template[10]
  PIN cfg_template[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.16 94.038 32.184 94.23 ;
    END
  END cfg_template[11]
  PIN cfg_template[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.544 94.038 32.568 94.23 ;
    END
  END cfg_template[12]
  PIN cfg_template[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  32.928 94.038 32.952 94.23 ;
    END
  END cfg_template[13]
  PIN cfg_template[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.032 94.038 34.056 94.23 ;
    END
  END cfg_template[14]
  PIN cfg_template[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.416 94.038 34.44 94.23 ;
    END
  END cfg_template[15]
  PIN cfg_template[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.8 94.038 34.824 94.23 ;
    END
  END cfg_template[16]
  PIN cfg_template[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.136 94.038 35.16 94.23 ;
    END
  END cfg_template[17]
  PIN cfg_template[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.52 94.038 35.544 94.23 ;
    END
  END cfg_template[18]
  PIN cfg_template[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.904 94.038 35.928 94.23 ;
    END
  END cfg_template[19]
  PIN cfg_template[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.032 94.038 28.056 94.23 ;
    END
  END cfg_template[1]
  PIN cfg_template[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.624 94.038 36.648 94.23 ;
    END
  END cfg_template[20]
  PIN cfg_template[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.008 94.038 37.032 94.23 ;
    END
  END cfg_template[21]
  PIN cfg_template[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.392 94.038 37.416 94.23 ;
    END
  END cfg_template[22]
  PIN cfg_template[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.776 94.038 37.8 94.23 ;
    END
  END cfg_template[23]
  PIN cfg_template[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.16 94.038 38.184 94.23 ;
    END
  END cfg_template[24]
  PIN cfg_template[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.496 94.038 38.52 94.23 ;
    END
  END cfg_template[25]
  PIN cfg_template[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  38.88 94.038 38.904 94.23 ;
    END
  END cfg_template[26]
  PIN cfg_template[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.264 94.038 39.288 94.23 ;
    END
  END cfg_template[27]
  PIN cfg_template[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.032 94.038 40.056 94.23 ;
    END
  END cfg_template[28]
  PIN cfg_template[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.368 94.038 40.392 94.23 ;
    END
  END cfg_template[29]
  PIN cfg_template[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.416 94.038 28.44 94.23 ;
    END
  END cfg_template[2]
  PIN cfg_template[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.752 94.038 40.776 94.23 ;
    END
  END cfg_template[30]
  PIN cfg_template[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.136 94.038 41.16 94.23 ;
    END
  END cfg_template[31]
  PIN cfg_template[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.52 94.038 41.544 94.23 ;
    END
  END cfg_template[32]
  PIN cfg_template[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.904 94.038 41.928 94.23 ;
    END
  END cfg_template[33]
  PIN cfg_template[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.24 94.038 42.264 94.23 ;
    END
  END cfg_template[34]
  PIN cfg_template[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.624 94.038 42.648 94.23 ;
    END
  END cfg_template[35]
  PIN cfg_template[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.392 94.038 43.416 94.23 ;
    END
  END cfg_template[36]
  PIN cfg_template[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.776 94.038 43.8 94.23 ;
    END
  END cfg_template[37]
  PIN cfg_template[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.112 94.038 44.136 94.23 ;
    END
  END cfg_template[38]
  PIN cfg_template[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.496 94.038 44.52 94.23 ;
    END
  END cfg_template[39]
  PIN cfg_template[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.8 94.038 28.824 94.23 ;
    END
  END cfg_template[3]
  PIN cfg_template[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  44.88 94.038 44.904 94.23 ;
    END
  END cfg_template[40]
  PIN cfg_template[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.264 94.038 45.288 94.23 ;
    END
  END cfg_template[41]
  PIN cfg_template[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.984 94.038 46.008 94.23 ;
    END
  END cfg_template[42]
  PIN cfg_template[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.368 94.038 46.392 94.23 ;
    END
  END cfg_template[43]
  PIN cfg_template[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.752 94.038 46.776 94.23 ;
    END
  END cfg_template[44]
  PIN cfg_template[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.136 94.038 47.16 94.23 ;
    END
  END cfg_template[45]
  PIN cfg_template[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.52 94.038 47.544 94.23 ;
    END
  END cfg_template[46]
  PIN cfg_template[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.856 94.038 47.88 94.23 ;
    END
  END cfg_template[47]
  PIN cfg_template[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.24 94.038 48.264 94.23 ;
    END
  END cfg_template[48]
  PIN cfg_template[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.624 94.038 48.648 94.23 ;
    END
  END cfg_template[49]
  PIN cfg_template[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.184 94.038 29.208 94.23 ;
    END
  END cfg_template[4]
  PIN cfg_template[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.392 94.038 49.416 94.23 ;
    END
  END cfg_template[50]
  PIN cfg_template[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.728 94.038 49.752 94.23 ;
    END
  END cfg_template[51]
  PIN cfg_template[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.112 94.038 50.136 94.23 ;
    END
  END cfg_template[52]
  PIN cfg_template[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.496 94.038 50.52 94.23 ;
    END
  END cfg_template[53]
  PIN cfg_template[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.88 94.038 50.904 94.23 ;
    END
  END cfg_template[54]
  PIN cfg_template[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.264 94.038 51.288 94.23 ;
    END
  END cfg_template[55]
  PIN cfg_template[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.6 94.038 51.624 94.23 ;
    END
  END cfg_template[56]
  PIN cfg_template[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.984 94.038 52.008 94.23 ;
    END
  END cfg_template[57]
  PIN cfg_template[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.752 94.038 52.776 94.23 ;
    END
  END cfg_template[58]
  PIN cfg_template[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.136 94.038 53.16 94.23 ;
    END
  END cfg_template[59]
  PIN cfg_template[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.52 94.038 29.544 94.23 ;
    END
  END cfg_template[5]
  PIN cfg_template[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.472 94.038 53.496 94.23 ;
    END
  END cfg_template[60]
  PIN cfg_template[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.856 94.038 53.88 94.23 ;
    END
  END cfg_template[61]
  PIN cfg_template[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.24 94.038 54.264 94.23 ;
    END
  END cfg_template[62]
  PIN cfg_template[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.624 94.038 54.648 94.23 ;
    END
  END cfg_template[63]
  PIN cfg_template[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.344 94.038 55.368 94.23 ;
    END
  END cfg_template[64]
  PIN cfg_template[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.728 94.038 55.752 94.23 ;
    END
  END cfg_template[65]
  PIN cfg_template[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.112 94.038 56.136 94.23 ;
    END
  END cfg_template[66]
  PIN cfg_template[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.496 94.038 56.52 94.23 ;
    END
  END cfg_template[67]
  PIN cfg_template[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  56.88 94.038 56.904 94.23 ;
    END
  END cfg_template[68]
  PIN cfg_template[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.216 94.038 57.24 94.23 ;
    END
  END cfg_template[69]
  PIN cfg_template[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.288 94.038 30.312 94.23 ;
    END
  END cfg_template[6]
  PIN cfg_template[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.6 94.038 57.624 94.23 ;
    END
  END cfg_template[70]
  PIN cfg_template[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.984 94.038 58.008 94.23 ;
    END
  END cfg_template[71]
  PIN cfg_template[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.752 94.038 58.776 94.23 ;
    END
  END cfg_template[72]
  PIN cfg_template[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.088 94.038 59.112 94.23 ;
    END
  END cfg_template[73]
  PIN cfg_template[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.472 94.038 59.496 94.23 ;
    END
  END cfg_template[74]
  PIN cfg_template[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.856 94.038 59.88 94.23 ;
    END
  END cfg_template[75]
  PIN cfg_template[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.24 94.038 60.264 94.23 ;
    END
  END cfg_template[76]
  PIN cfg_template[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.624 94.038 60.648 94.23 ;
    END
  END cfg_template[77]
  PIN cfg_template[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.96 94.038 60.984 94.23 ;
    END
  END cfg_template[78]
  PIN cfg_template[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.344 94.038 61.368 94.23 ;
    END
  END cfg_template[79]
  PIN cfg_template[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.672 94.038 30.696 94.23 ;
    END
  END cfg_template[7]
  PIN cfg_template[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.056 94.038 31.08 94.23 ;
    END
  END cfg_template[8]
  PIN cfg_template[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.392 94.038 31.416 94.23 ;
    END
  END cfg_template[9]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.648 94.038 33.672 94.23 ;
    END
  END core_clk
  PIN ctl_arm
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.976 94.038 3 94.23 ;
    END
  END ctl_arm
  PIN ctl_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.44 94.038 1.464 94.23 ;
    END
  END ctl_first
  PIN ctl_res_sel[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.696 94.038 3.72 94.23 ;
    END
  END ctl_res_sel[0]
  PIN ctl_res_sel[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.08 94.038 4.104 94.23 ;
    END
  END ctl_res_sel[1]
  PIN ctl_res_sel[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.464 94.038 4.488 94.23 ;
    END
  END ctl_res_sel[2]
  PIN ctl_res_sel[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.848 94.038 4.872 94.23 ;
    END
  END ctl_res_sel[3]
  PIN ctl_search
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.312 94.038 3.336 94.23 ;
    END
  END ctl_search
  PIN ctl_win_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.824 94.038 1.848 94.23 ;
    END
  END ctl_win_start
  PIN ctl_window[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.208 94.038 2.232 94.23 ;
    END
  END ctl_window[0]
  PIN ctl_window[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.592 94.038 2.616 94.23 ;
    END
  END ctl_window[1]
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.08 94.038 10.104 94.23 ;
    END
  END res_data[0]
  PIN res_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.648 94.038 39.672 94.23 ;
    END
  END res_data[10]
  PIN res_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.008 94.038 43.032 94.23 ;
    END
  END res_data[11]
  PIN res_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.648 94.038 45.672 94.23 ;
    END
  END res_data[12]
  PIN res_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.008 94.038 49.032 94.23 ;
    END
  END res_data[13]
  PIN res_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.368 94.038 52.392 94.23 ;
    END
  END res_data[14]
  PIN res_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.008 94.038 55.032 94.23 ;
    END
  END res_data[15]
  PIN res_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.368 94.038 58.392 94.23 ;
    END
  END res_data[16]
  PIN res_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.728 94.038 61.752 94.23 ;
    END
  END res_data[17]
  PIN res_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.112 94.038 62.136 94.23 ;
    END
  END res_data[18]
  PIN res_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.496 94.038 62.52 94.23 ;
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
        RECT  16.8 94.038 16.824 94.23 ;
    END
  END res_data[2]
  PIN res_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.16 94.038 20.184 94.23 ;
    END
  END res_data[3]
  PIN res_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.568 94.038 23.592 94.23 ;
    END
  END res_data[4]
  PIN res_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.928 94.038 26.952 94.23 ;
    END
  END res_data[5]
  PIN res_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.312 94.038 27.336 94.23 ;
    END
  END res_data[6]
  PIN res_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.904 94.038 29.928 94.23 ;
    END
  END res_data[7]
  PIN res_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.264 94.038 33.288 94.23 ;
    END
  END res_data[8]
  PIN res_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.288 94.038 36.312 94.23 ;
    END
  END res_data[9]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.72 94.038 0.744 94.23 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  62.832 94.038 62.856 94.23 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.216 94.038 63.24 94.23 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.6 94.038 63.624 94.23 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.984 94.038 64.008 94.23 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.368 94.038 64.392 94.23 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.704 94.038 64.728 94.23 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.088 94.038 65.112 94.23 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.472 94.038 65.496 94.23 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.856 94.038 65.88 94.23 ;
    END
  END scan_out[3]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.056 94.038 7.08 94.23 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.928 94.038 20.952 94.23 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.288 94.038 24.312 94.23 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.824 94.038 7.848 94.23 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.184 94.038 11.208 94.23 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.544 94.038 14.568 94.23 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.952 94.038 17.976 94.23 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.312 94.038 21.336 94.23 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.672 94.038 24.696 94.23 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.208 94.038 8.232 94.23 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.568 94.038 11.592 94.23 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.464 94.038 10.488 94.23 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.928 94.038 14.952 94.23 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.288 94.038 18.312 94.23 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.696 94.038 21.72 94.23 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.056 94.038 25.08 94.23 ;
    END
  END smp_data[23]
  PIN smp_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.592 94.038 8.616 94.23 ;
    END
  END smp_data[24]
  PIN smp_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.952 94.038 11.976 94.23 ;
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
        RECT  18.672 94.038 18.696 94.23 ;
    END
  END smp_data[27]
  PIN smp_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.032 94.038 22.056 94.23 ;
    END
  END smp_data[28]
  PIN smp_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.44 94.038 25.464 94.23 ;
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
        RECT  8.928 94.038 8.952 94.23 ;
    END
  END smp_data[30]
  PIN smp_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.336 94.038 12.36 94.23 ;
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
        RECT  19.056 94.038 19.08 94.23 ;
    END
  END smp_data[33]
  PIN smp_data[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.416 94.038 22.44 94.23 ;
    END
  END smp_data[34]
  PIN smp_data[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.776 94.038 25.8 94.23 ;
    END
  END smp_data[35]
  PIN smp_data[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.312 94.038 9.336 94.23 ;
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
        RECT  19.44 94.038 19.464 94.23 ;
    END
  END smp_data[39]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.184 94.038 17.208 94.23 ;
    END
  END smp_data[3]
  PIN smp_data[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.8 94.038 22.824 94.23 ;
    END
  END smp_data[40]
  PIN smp_data[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.16 94.038 26.184 94.23 ;
    END
  END smp_data[41]
  PIN smp_data[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.696 94.038 9.72 94.23 ;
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
        RECT  16.416 94.038 16.44 94.23 ;
    END
  END smp_data[44]
  PIN smp_data[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.824 94.038 19.848 94.23 ;
    END
  END smp_data[45]
  PIN smp_data[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.184 94.038 23.208 94.23 ;
    END
  END smp_data[46]
  PIN smp_data[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.544 94.038 26.568 94.23 ;
    END
  END smp_data[47]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  20.544 94.038 20.568 94.23 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.904 94.038 23.928 94.23 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.44 94.038 7.464 94.23 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.8 94.038 10.824 94.23 ;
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
        RECT  17.568 94.038 17.592 94.23 ;
    END
  END smp_data[9]
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.104 94.038 1.128 94.23 ;
    END
  END smp_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0.54 92.709 66.042 92.997 ;
        RECT  0.54 87.309 66.042 87.597 ;
        RECT  0.54 81.909 66.042 82.197 ;
        RECT  0.54 76.509 66.042 76.797 ;
        RECT  0.54 71.109 66.042 71.397 ;
        RECT  0.54 65.709 66.042 65.997 ;
        RECT  0.54 60.309 66.042 60.597 ;
        RECT  0.54 54.909 66.042 55.197 ;
        RECT  0.54 49.509 66.042 49.797 ;
        RECT  0.54 44.109 66.042 44.397 ;
        RECT  0.54 38.709 66.042 38.997 ;
        RECT  0.54 33.309 66.042 33.597 ;
        RECT  0.54 27.909 66.042 28.197 ;
        RECT  0.54 22.509 66.042 22.797 ;
        RECT  0.54 17.109 66.042 17.397 ;
        RECT  0.54 11.709 66.042 11.997 ;
        RECT  0.54 6.309 66.042 6.597 ;
        RECT  0.54 0.909 66.042 1.197 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0.54 93.093 66.042 93.381 ;
        RECT  0.54 87.693 66.042 87.981 ;
        RECT  0.54 82.293 66.042 82.581 ;
        RECT  0.54 76.893 66.042 77.181 ;
        RECT  0.54 71.493 66.042 71.781 ;
        RECT  0.54 66.093 66.042 66.381 ;
        RECT  0.54 60.693 66.042 60.981 ;
        RECT  0.54 55.293 66.042 55.581 ;
        RECT  0.54 49.893 66.042 50.181 ;
        RECT  0.54 44.493 66.042 44.781 ;
        RECT  0.54 39.093 66.042 39.381 ;
        RECT  0.54 33.693 66.042 33.981 ;
        RECT  0.54 28.293 66.042 28.581 ;
        RECT  0.54 22.893 66.042 23.181 ;
        RECT  0.54 17.493 66.042 17.781 ;
        RECT  0.54 12.093 66.042 12.381 ;
        RECT  0.54 6.693 66.042 6.981 ;
        RECT  0.54 1.293 66.042 1.581 ;
    END
  END VDD
  OBS
    LAYER LVTN ;
     RECT  0.535 0.517 66.083 94.23 ;
    LAYER LVTP ;
     RECT  0.535 0.517 66.083 94.23 ;
    LAYER RVTN ;
     RECT  0.535 0.517 66.083 94.23 ;
    LAYER RVTP ;
     RECT  0.535 0.517 66.083 94.23 ;
    LAYER SLVTN ;
     RECT  0.535 0.517 66.083 94.23 ;
    LAYER SLVTP ;
     RECT  0.535 0.517 66.083 94.23 ;
    LAYER M1 ;
     RECT  0.535 0.517 66.083 94.23 ;
    LAYER M2 ;
     RECT  0.535 0.517 66.083 94.23 ;
    LAYER M3 ;
     RECT  0.535 0.517 66.083 94.23 ;
    LAYER M4 ;
     RECT  0.535 0.517 66.083 94.23 ;
    LAYER M5 ;
     RECT  0.535 0.517 66.083 94.23 ;
    LAYER M6 ;
     RECT  0.535 0.517 66.083 94.23 ;
  END
END smd_tile
END LIBRARY
