# ============================================================================
# kirtle_npa.lef
# LEF abstract of the routed block
# ============================================================================
# Written by make handoff from the routed layout. Every layer in use is
# blocked over the whole block.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kirtle_npa
  FOREIGN kirtle_npa 0 0 ;
  CLASS BLOCK ;
  SIZE 145.638 BY 113.13 ;
  PIN aclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.296 112.83 73.32 113.13 ;
    END
  END aclk
  PIN rclk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.264 0.3 81.288 ;
    END
  END rclk0
  PIN rclk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.72 0.3 60.744 ;
    END
  END rclk1
  PIN rclkc
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.992 0.3 71.016 ;
    END
  END rclkc
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.288 112.83 72.312 113.13 ;
    END
  END rst_n
  PIN rx0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.92 0.3 73.944 ;
    END
  END rx0_data[0]
  PIN rx0_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.528 0.3 78.552 ;
    END
  END rx0_data[10]
  PIN rx0_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.96 0.3 78.984 ;
    END
  END rx0_data[11]
  PIN rx0_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.44 0.3 79.464 ;
    END
  END rx0_data[12]
  PIN rx0_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.872 0.3 79.896 ;
    END
  END rx0_data[13]
  PIN rx0_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.352 0.3 80.376 ;
    END
  END rx0_data[14]
  PIN rx0_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.784 0.3 80.808 ;
    END
  END rx0_data[15]
  PIN rx0_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.696 0.3 81.72 ;
    END
  END rx0_data[16]
  PIN rx0_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.176 0.3 82.2 ;
    END
  END rx0_data[17]
  PIN rx0_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.656 0.3 82.68 ;
    END
  END rx0_data[18]
  PIN rx0_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.088 0.3 83.112 ;
    END
  END rx0_data[19]
  PIN rx0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.4 0.3 74.424 ;
    END
  END rx0_data[1]
  PIN rx0_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.568 0.3 83.592 ;
    END
  END rx0_data[20]
  PIN rx0_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84 0.3 84.024 ;
    END
  END rx0_data[21]
  PIN rx0_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.48 0.3 84.504 ;
    END
  END rx0_data[22]
  PIN rx0_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.912 0.3 84.936 ;
    END
  END rx0_data[23]
  PIN rx0_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.392 0.3 85.416 ;
    END
  END rx0_data[24]
  PIN rx0_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 85.824 0.3 85.848 ;
    END
  END rx0_data[25]
  PIN rx0_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.304 0.3 86.328 ;
    END
  END rx0_data[26]
  PIN rx0_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 86.736 0.3 86.76 ;
    END
  END rx0_data[27]
  PIN rx0_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.216 0.3 87.24 ;
    END
  END rx0_data[28]
  PIN rx0_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 87.696 0.3 87.72 ;
    END
  END rx0_data[29]
  PIN rx0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.832 0.3 74.856 ;
    END
  END rx0_data[2]
  PIN rx0_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.128 0.3 88.152 ;
    END
  END rx0_data[30]
  PIN rx0_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.608 0.3 88.632 ;
    END
  END rx0_data[31]
  PIN rx0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.312 0.3 75.336 ;
    END
  END rx0_data[3]
  PIN rx0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.744 0.3 75.768 ;
    END
  END rx0_data[4]
  PIN rx0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.224 0.3 76.248 ;
    END
  END rx0_data[5]
  PIN rx0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.656 0.3 76.68 ;
    END
  END rx0_data[6]
  PIN rx0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.136 0.3 77.16 ;
    END
  END rx0_data[7]
  PIN rx0_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.616 0.3 77.64 ;
    END
  END rx0_data[8]
  PIN rx0_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.048 0.3 78.072 ;
    END
  END rx0_data[9]
  PIN rx1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.424 0.3 53.448 ;
    END
  END rx1_data[0]
  PIN rx1_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.984 0.3 58.008 ;
    END
  END rx1_data[10]
  PIN rx1_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.464 0.3 58.488 ;
    END
  END rx1_data[11]
  PIN rx1_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.896 0.3 58.92 ;
    END
  END rx1_data[12]
  PIN rx1_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.376 0.3 59.4 ;
    END
  END rx1_data[13]
  PIN rx1_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.808 0.3 59.832 ;
    END
  END rx1_data[14]
  PIN rx1_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.288 0.3 60.312 ;
    END
  END rx1_data[15]
  PIN rx1_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.2 0.3 61.224 ;
    END
  END rx1_data[16]
  PIN rx1_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.632 0.3 61.656 ;
    END
  END rx1_data[17]
  PIN rx1_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.112 0.3 62.136 ;
    END
  END rx1_data[18]
  PIN rx1_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.592 0.3 62.616 ;
    END
  END rx1_data[19]
  PIN rx1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.856 0.3 53.88 ;
    END
  END rx1_data[1]
  PIN rx1_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.024 0.3 63.048 ;
    END
  END rx1_data[20]
  PIN rx1_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.504 0.3 63.528 ;
    END
  END rx1_data[21]
  PIN rx1_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.936 0.3 63.96 ;
    END
  END rx1_data[22]
  PIN rx1_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.416 0.3 64.44 ;
    END
  END rx1_data[23]
  PIN rx1_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.848 0.3 64.872 ;
    END
  END rx1_data[24]
  PIN rx1_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.328 0.3 65.352 ;
    END
  END rx1_data[25]
  PIN rx1_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.76 0.3 65.784 ;
    END
  END rx1_data[26]
  PIN rx1_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.24 0.3 66.264 ;
    END
  END rx1_data[27]
  PIN rx1_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.672 0.3 66.696 ;
    END
  END rx1_data[28]
  PIN rx1_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.152 0.3 67.176 ;
    END
  END rx1_data[29]
  PIN rx1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.336 0.3 54.36 ;
    END
  END rx1_data[2]
  PIN rx1_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.632 0.3 67.656 ;
    END
  END rx1_data[30]
  PIN rx1_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.064 0.3 68.088 ;
    END
  END rx1_data[31]
  PIN rx1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.768 0.3 54.792 ;
    END
  END rx1_data[3]
  PIN rx1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.248 0.3 55.272 ;
    END
  END rx1_data[4]
  PIN rx1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.68 0.3 55.704 ;
    END
  END rx1_data[5]
  PIN rx1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.16 0.3 56.184 ;
    END
  END rx1_data[6]
  PIN rx1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.592 0.3 56.616 ;
    END
  END rx1_data[7]
  PIN rx1_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.072 0.3 57.096 ;
    END
  END rx1_data[8]
  PIN rx1_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.552 0.3 57.576 ;
    END
  END rx1_data[9]
  PIN rxc_pkt
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.44 0.3 73.464 ;
    END
  END rxc_pkt
  PIN rxc_tbit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.544 0.3 68.568 ;
    END
  END rxc_tbit[0]
  PIN rxc_tbit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.024 0.3 69.048 ;
    END
  END rxc_tbit[1]
  PIN rxc_tbit[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.504 0.3 69.528 ;
    END
  END rxc_tbit[2]
  PIN rxc_tbit[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.032 0.3 70.056 ;
    END
  END rxc_tbit[3]
  PIN rxc_tbit[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.512 0.3 70.536 ;
    END
  END rxc_tbit[4]
  PIN rxc_tbit[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.472 0.3 71.496 ;
    END
  END rxc_tbit[5]
  PIN rxc_tbit[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72 0.3 72.024 ;
    END
  END rxc_tbit[6]
  PIN rxc_tbit[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.48 0.3 72.504 ;
    END
  END rxc_tbit[7]
  PIN rxc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.96 0.3 72.984 ;
    END
  END rxc_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  74.304 112.83 74.328 113.13 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.464 112.83 10.488 113.13 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.128 112.83 28.152 113.13 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.792 112.83 45.816 113.13 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.456 112.83 63.48 113.13 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 112.83 81.144 113.13 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  98.784 112.83 98.808 113.13 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  116.448 112.83 116.472 113.13 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  134.112 112.83 134.136 113.13 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.328 112.83 71.352 113.13 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.472 112.83 11.496 113.13 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.136 112.83 29.16 113.13 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.8 112.83 46.824 113.13 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.464 112.83 64.488 113.13 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.128 112.83 82.152 113.13 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.792 112.83 99.816 113.13 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.456 112.83 117.48 113.13 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.12 112.83 135.144 113.13 ;
    END
  END scan_out[7]
  PIN tclk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 91.632 145.638 91.656 ;
    END
  END tclk
  PIN tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 81.792 145.638 81.816 ;
    END
  END tx_data[0]
  PIN tx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 93.84 145.638 93.864 ;
    END
  END tx_data[10]
  PIN tx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 94.944 145.638 94.968 ;
    END
  END tx_data[11]
  PIN tx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 96.048 145.638 96.072 ;
    END
  END tx_data[12]
  PIN tx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 97.104 145.638 97.128 ;
    END
  END tx_data[13]
  PIN tx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 98.208 145.638 98.232 ;
    END
  END tx_data[14]
  PIN tx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 99.312 145.638 99.336 ;
    END
  END tx_data[15]
  PIN tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 82.896 145.638 82.92 ;
    END
  END tx_data[1]
  PIN tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 84 145.638 84.024 ;
    END
  END tx_data[2]
  PIN tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 85.104 145.638 85.128 ;
    END
  END tx_data[3]
  PIN tx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 86.16 145.638 86.184 ;
    END
  END tx_data[4]
  PIN tx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 87.264 145.638 87.288 ;
    END
  END tx_data[5]
  PIN tx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 88.368 145.638 88.392 ;
    END
  END tx_data[6]
  PIN tx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 89.472 145.638 89.496 ;
    END
  END tx_data[7]
  PIN tx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 90.576 145.638 90.6 ;
    END
  END tx_data[8]
  PIN tx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 92.736 145.638 92.76 ;
    END
  END tx_data[9]
  PIN tx_resp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 101.52 145.638 101.544 ;
    END
  END tx_resp
  PIN tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  145.338 100.416 145.638 100.44 ;
    END
  END tx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  137.16 113.09 138.76 113.13 ;
        RECT  137.16 0 138.76 0.04 ;
        RECT  137.16 0 138.76 113.13 ;
        RECT  115.56 113.09 117.16 113.13 ;
        RECT  115.56 0 117.16 0.04 ;
        RECT  115.56 0 117.16 113.13 ;
        RECT  93.96 113.09 95.56 113.13 ;
        RECT  93.96 0 95.56 0.04 ;
        RECT  93.96 0 95.56 113.13 ;
        RECT  72.36 113.09 73.96 113.13 ;
        RECT  72.36 0 73.96 0.04 ;
        RECT  72.36 0 73.96 113.13 ;
        RECT  50.76 113.09 52.36 113.13 ;
        RECT  50.76 0 52.36 0.04 ;
        RECT  50.76 0 52.36 113.13 ;
        RECT  29.16 113.09 30.76 113.13 ;
        RECT  29.16 0 30.76 0.04 ;
        RECT  29.16 0 30.76 113.13 ;
        RECT  7.56 113.09 9.16 113.13 ;
        RECT  7.56 0 9.16 0.04 ;
        RECT  7.56 0 9.16 113.13 ;
      LAYER M8 ;
        RECT  145.598 93.96 145.638 95.56 ;
        RECT  0 93.96 0.04 95.56 ;
        RECT  145.598 72.36 145.638 73.96 ;
        RECT  0 72.36 0.04 73.96 ;
        RECT  145.598 50.76 145.638 52.36 ;
        RECT  0 50.76 0.04 52.36 ;
        RECT  145.598 29.16 145.638 30.76 ;
        RECT  0 29.16 0.04 30.76 ;
        RECT  145.598 7.56 145.638 9.16 ;
        RECT  0 7.56 0.04 9.16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  133.96 113.09 135.56 113.13 ;
        RECT  133.96 0 135.56 0.04 ;
        RECT  133.96 0 135.56 113.13 ;
        RECT  112.36 113.09 113.96 113.13 ;
        RECT  112.36 0 113.96 0.04 ;
        RECT  112.36 0 113.96 113.13 ;
        RECT  90.76 113.09 92.36 113.13 ;
        RECT  90.76 0 92.36 0.04 ;
        RECT  90.76 0 92.36 113.13 ;
        RECT  69.16 113.09 70.76 113.13 ;
        RECT  69.16 0 70.76 0.04 ;
        RECT  69.16 0 70.76 113.13 ;
        RECT  47.56 113.09 49.16 113.13 ;
        RECT  47.56 0 49.16 0.04 ;
        RECT  47.56 0 49.16 113.13 ;
        RECT  25.96 113.09 27.56 113.13 ;
        RECT  25.96 0 27.56 0.04 ;
        RECT  25.96 0 27.56 113.13 ;
        RECT  4.36 113.09 5.96 113.13 ;
        RECT  4.36 0 5.96 0.04 ;
        RECT  4.36 0 5.96 113.13 ;
      LAYER M8 ;
        RECT  145.598 90.76 145.638 92.36 ;
        RECT  0 90.76 0.04 92.36 ;
        RECT  145.598 69.16 145.638 70.76 ;
        RECT  0 69.16 0.04 70.76 ;
        RECT  145.598 47.56 145.638 49.16 ;
        RECT  0 47.56 0.04 49.16 ;
        RECT  145.598 25.96 145.638 27.56 ;
        RECT  0 25.96 0.04 27.56 ;
        RECT  145.598 4.36 145.638 5.96 ;
        RECT  0 4.36 0.04 5.96 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 145.638 113.13 ;
    LAYER LVTP ;
     RECT  0 0 145.638 113.13 ;
    LAYER RVTN ;
     RECT  0 0 145.638 113.13 ;
    LAYER RVTP ;
     RECT  0 0 145.638 113.13 ;
    LAYER SLVTN ;
     RECT  0 0 145.638 113.13 ;
    LAYER SLVTP ;
     RECT  0 0 145.638 113.13 ;
    LAYER M1 ;
     RECT  0 0 145.638 113.13 ;
    LAYER M2 ;
     RECT  0 0 145.638 113.13 ;
    LAYER M3 ;
     RECT  0 0 145.638 113.13 ;
    LAYER M4 ;
     RECT  0 0 145.638 113.13 ;
    LAYER M5 ;
     RECT  0 0 145.638 113.13 ;
    LAYER M6 ;
     RECT  0 0 145.638 113.13 ;
    LAYER M7 ;
     RECT  0 0 145.638 113.13 ;
    LAYER M8 ;
     RECT  0 0 145.638 113.13 ;
    LAYER M9 ;
     RECT  0 0 145.638 113.13 ;
  END
END kirtle_npa
END LIBRARY
