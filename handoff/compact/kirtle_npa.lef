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
  SIZE 136.296 BY 105.84 ;
  PIN aclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  68.64 105.54 68.664 105.84 ;
    END
  END aclk
  PIN rclk0
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.472 0.3 77.496 ;
    END
  END rclk0
  PIN rclk1
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.976 0.3 57 ;
    END
  END rclk1
  PIN rclkc
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.2 0.3 67.224 ;
    END
  END rclkc
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.632 105.54 67.656 105.84 ;
    END
  END rst_n
  PIN rx0_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.128 0.3 70.152 ;
    END
  END rx0_data[0]
  PIN rx0_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.736 0.3 74.76 ;
    END
  END rx0_data[10]
  PIN rx0_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.168 0.3 75.192 ;
    END
  END rx0_data[11]
  PIN rx0_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 75.648 0.3 75.672 ;
    END
  END rx0_data[12]
  PIN rx0_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.08 0.3 76.104 ;
    END
  END rx0_data[13]
  PIN rx0_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 76.56 0.3 76.584 ;
    END
  END rx0_data[14]
  PIN rx0_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.04 0.3 77.064 ;
    END
  END rx0_data[15]
  PIN rx0_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 77.952 0.3 77.976 ;
    END
  END rx0_data[16]
  PIN rx0_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.384 0.3 78.408 ;
    END
  END rx0_data[17]
  PIN rx0_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 78.864 0.3 78.888 ;
    END
  END rx0_data[18]
  PIN rx0_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.296 0.3 79.32 ;
    END
  END rx0_data[19]
  PIN rx0_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 70.608 0.3 70.632 ;
    END
  END rx0_data[1]
  PIN rx0_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 79.776 0.3 79.8 ;
    END
  END rx0_data[20]
  PIN rx0_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.208 0.3 80.232 ;
    END
  END rx0_data[21]
  PIN rx0_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 80.688 0.3 80.712 ;
    END
  END rx0_data[22]
  PIN rx0_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.12 0.3 81.144 ;
    END
  END rx0_data[23]
  PIN rx0_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 81.6 0.3 81.624 ;
    END
  END rx0_data[24]
  PIN rx0_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.08 0.3 82.104 ;
    END
  END rx0_data[25]
  PIN rx0_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.512 0.3 82.536 ;
    END
  END rx0_data[26]
  PIN rx0_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 82.992 0.3 83.016 ;
    END
  END rx0_data[27]
  PIN rx0_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.424 0.3 83.448 ;
    END
  END rx0_data[28]
  PIN rx0_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 83.904 0.3 83.928 ;
    END
  END rx0_data[29]
  PIN rx0_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.04 0.3 71.064 ;
    END
  END rx0_data[2]
  PIN rx0_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.336 0.3 84.36 ;
    END
  END rx0_data[30]
  PIN rx0_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 84.816 0.3 84.84 ;
    END
  END rx0_data[31]
  PIN rx0_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 71.52 0.3 71.544 ;
    END
  END rx0_data[3]
  PIN rx0_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72 0.3 72.024 ;
    END
  END rx0_data[4]
  PIN rx0_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.432 0.3 72.456 ;
    END
  END rx0_data[5]
  PIN rx0_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.912 0.3 72.936 ;
    END
  END rx0_data[6]
  PIN rx0_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.344 0.3 73.368 ;
    END
  END rx0_data[7]
  PIN rx0_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 73.824 0.3 73.848 ;
    END
  END rx0_data[8]
  PIN rx0_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 74.256 0.3 74.28 ;
    END
  END rx0_data[9]
  PIN rx1_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 49.632 0.3 49.656 ;
    END
  END rx1_data[0]
  PIN rx1_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.192 0.3 54.216 ;
    END
  END rx1_data[10]
  PIN rx1_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 54.672 0.3 54.696 ;
    END
  END rx1_data[11]
  PIN rx1_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.104 0.3 55.128 ;
    END
  END rx1_data[12]
  PIN rx1_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 55.584 0.3 55.608 ;
    END
  END rx1_data[13]
  PIN rx1_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.064 0.3 56.088 ;
    END
  END rx1_data[14]
  PIN rx1_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 56.496 0.3 56.52 ;
    END
  END rx1_data[15]
  PIN rx1_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.408 0.3 57.432 ;
    END
  END rx1_data[16]
  PIN rx1_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 57.888 0.3 57.912 ;
    END
  END rx1_data[17]
  PIN rx1_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.32 0.3 58.344 ;
    END
  END rx1_data[18]
  PIN rx1_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 58.8 0.3 58.824 ;
    END
  END rx1_data[19]
  PIN rx1_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.064 0.3 50.088 ;
    END
  END rx1_data[1]
  PIN rx1_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.232 0.3 59.256 ;
    END
  END rx1_data[20]
  PIN rx1_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 59.712 0.3 59.736 ;
    END
  END rx1_data[21]
  PIN rx1_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.144 0.3 60.168 ;
    END
  END rx1_data[22]
  PIN rx1_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 60.624 0.3 60.648 ;
    END
  END rx1_data[23]
  PIN rx1_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.104 0.3 61.128 ;
    END
  END rx1_data[24]
  PIN rx1_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 61.536 0.3 61.56 ;
    END
  END rx1_data[25]
  PIN rx1_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.016 0.3 62.04 ;
    END
  END rx1_data[26]
  PIN rx1_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.448 0.3 62.472 ;
    END
  END rx1_data[27]
  PIN rx1_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 62.928 0.3 62.952 ;
    END
  END rx1_data[28]
  PIN rx1_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.36 0.3 63.384 ;
    END
  END rx1_data[29]
  PIN rx1_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 50.544 0.3 50.568 ;
    END
  END rx1_data[2]
  PIN rx1_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 63.84 0.3 63.864 ;
    END
  END rx1_data[30]
  PIN rx1_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.272 0.3 64.296 ;
    END
  END rx1_data[31]
  PIN rx1_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.024 0.3 51.048 ;
    END
  END rx1_data[3]
  PIN rx1_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.456 0.3 51.48 ;
    END
  END rx1_data[4]
  PIN rx1_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 51.936 0.3 51.96 ;
    END
  END rx1_data[5]
  PIN rx1_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.368 0.3 52.392 ;
    END
  END rx1_data[6]
  PIN rx1_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 52.848 0.3 52.872 ;
    END
  END rx1_data[7]
  PIN rx1_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.28 0.3 53.304 ;
    END
  END rx1_data[8]
  PIN rx1_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 53.76 0.3 53.784 ;
    END
  END rx1_data[9]
  PIN rxc_pkt
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.696 0.3 69.72 ;
    END
  END rxc_pkt
  PIN rxc_tbit[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 64.752 0.3 64.776 ;
    END
  END rxc_tbit[0]
  PIN rxc_tbit[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.232 0.3 65.256 ;
    END
  END rxc_tbit[1]
  PIN rxc_tbit[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 65.76 0.3 65.784 ;
    END
  END rxc_tbit[2]
  PIN rxc_tbit[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.24 0.3 66.264 ;
    END
  END rxc_tbit[3]
  PIN rxc_tbit[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 66.72 0.3 66.744 ;
    END
  END rxc_tbit[4]
  PIN rxc_tbit[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 67.728 0.3 67.752 ;
    END
  END rxc_tbit[5]
  PIN rxc_tbit[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.208 0.3 68.232 ;
    END
  END rxc_tbit[6]
  PIN rxc_tbit[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 68.688 0.3 68.712 ;
    END
  END rxc_tbit[7]
  PIN rxc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.168 0.3 69.192 ;
    END
  END rxc_valid
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.648 105.54 69.672 105.84 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.888 105.54 9.912 105.84 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  26.4 105.54 26.424 105.84 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.912 105.54 42.936 105.84 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.376 105.54 59.4 105.84 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.888 105.54 75.912 105.84 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.4 105.54 92.424 105.84 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.864 105.54 108.888 105.84 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.376 105.54 125.4 105.84 ;
    END
  END scan_in[7]
  PIN scan_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.624 105.54 66.648 105.84 ;
    END
  END scan_mode
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.896 105.54 10.92 105.84 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.408 105.54 27.432 105.84 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.872 105.54 43.896 105.84 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.384 105.54 60.408 105.84 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.896 105.54 76.92 105.84 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.36 105.54 93.384 105.84 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.872 105.54 109.896 105.84 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.384 105.54 126.408 105.84 ;
    END
  END scan_out[7]
  PIN tclk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 86.928 136.296 86.952 ;
    END
  END tclk
  PIN tx_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 77.232 136.296 77.256 ;
    END
  END tx_data[0]
  PIN tx_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 89.088 136.296 89.112 ;
    END
  END tx_data[10]
  PIN tx_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 90.192 136.296 90.216 ;
    END
  END tx_data[11]
  PIN tx_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 91.248 136.296 91.272 ;
    END
  END tx_data[12]
  PIN tx_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 92.352 136.296 92.376 ;
    END
  END tx_data[13]
  PIN tx_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 93.408 136.296 93.432 ;
    END
  END tx_data[14]
  PIN tx_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 94.512 136.296 94.536 ;
    END
  END tx_data[15]
  PIN tx_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 78.288 136.296 78.312 ;
    END
  END tx_data[1]
  PIN tx_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 79.392 136.296 79.416 ;
    END
  END tx_data[2]
  PIN tx_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 80.448 136.296 80.472 ;
    END
  END tx_data[3]
  PIN tx_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 81.552 136.296 81.576 ;
    END
  END tx_data[4]
  PIN tx_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 82.608 136.296 82.632 ;
    END
  END tx_data[5]
  PIN tx_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 83.712 136.296 83.736 ;
    END
  END tx_data[6]
  PIN tx_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 84.768 136.296 84.792 ;
    END
  END tx_data[7]
  PIN tx_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 85.872 136.296 85.896 ;
    END
  END tx_data[8]
  PIN tx_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 88.032 136.296 88.056 ;
    END
  END tx_data[9]
  PIN tx_resp
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 96.624 136.296 96.648 ;
    END
  END tx_resp
  PIN tx_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  135.996 95.568 136.296 95.592 ;
    END
  END tx_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  125.524 105.8 127.124 105.84 ;
        RECT  125.524 0 127.124 0.04 ;
        RECT  125.524 0 127.124 105.84 ;
        RECT  106.668 105.8 108.268 105.84 ;
        RECT  106.668 0 108.268 0.04 ;
        RECT  106.668 0 108.268 105.84 ;
        RECT  87.812 105.8 89.412 105.84 ;
        RECT  87.812 0 89.412 0.04 ;
        RECT  87.812 0 89.412 105.84 ;
        RECT  68.956 105.8 70.556 105.84 ;
        RECT  68.956 0 70.556 0.04 ;
        RECT  68.956 0 70.556 105.84 ;
        RECT  50.1 105.8 51.7 105.84 ;
        RECT  50.1 0 51.7 0.04 ;
        RECT  50.1 0 51.7 105.84 ;
        RECT  31.244 105.8 32.844 105.84 ;
        RECT  31.244 0 32.844 0.04 ;
        RECT  31.244 0 32.844 105.84 ;
        RECT  12.388 105.8 13.988 105.84 ;
        RECT  12.388 0 13.988 0.04 ;
        RECT  12.388 0 13.988 105.84 ;
      LAYER M8 ;
        RECT  136.256 93.96 136.296 95.56 ;
        RECT  0 93.96 0.04 95.56 ;
        RECT  136.256 72.36 136.296 73.96 ;
        RECT  0 72.36 0.04 73.96 ;
        RECT  136.256 50.76 136.296 52.36 ;
        RECT  0 50.76 0.04 52.36 ;
        RECT  136.256 29.16 136.296 30.76 ;
        RECT  0 29.16 0.04 30.76 ;
        RECT  136.256 7.56 136.296 9.16 ;
        RECT  0 7.56 0.04 9.16 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  122.324 105.8 123.924 105.84 ;
        RECT  122.324 0 123.924 0.04 ;
        RECT  122.324 0 123.924 105.84 ;
        RECT  103.468 105.8 105.068 105.84 ;
        RECT  103.468 0 105.068 0.04 ;
        RECT  103.468 0 105.068 105.84 ;
        RECT  84.612 105.8 86.212 105.84 ;
        RECT  84.612 0 86.212 0.04 ;
        RECT  84.612 0 86.212 105.84 ;
        RECT  65.756 105.8 67.356 105.84 ;
        RECT  65.756 0 67.356 0.04 ;
        RECT  65.756 0 67.356 105.84 ;
        RECT  46.9 105.8 48.5 105.84 ;
        RECT  46.9 0 48.5 0.04 ;
        RECT  46.9 0 48.5 105.84 ;
        RECT  28.044 105.8 29.644 105.84 ;
        RECT  28.044 0 29.644 0.04 ;
        RECT  28.044 0 29.644 105.84 ;
        RECT  9.188 105.8 10.788 105.84 ;
        RECT  9.188 0 10.788 0.04 ;
        RECT  9.188 0 10.788 105.84 ;
      LAYER M8 ;
        RECT  136.256 90.76 136.296 92.36 ;
        RECT  0 90.76 0.04 92.36 ;
        RECT  136.256 69.16 136.296 70.76 ;
        RECT  0 69.16 0.04 70.76 ;
        RECT  136.256 47.56 136.296 49.16 ;
        RECT  0 47.56 0.04 49.16 ;
        RECT  136.256 25.96 136.296 27.56 ;
        RECT  0 25.96 0.04 27.56 ;
        RECT  136.256 4.36 136.296 5.96 ;
        RECT  0 4.36 0.04 5.96 ;
    END
  END VSS
  OBS
    LAYER LVTN ;
     RECT  0 0 136.296 105.84 ;
    LAYER LVTP ;
     RECT  0 0 136.296 105.84 ;
    LAYER RVTN ;
     RECT  0 0 136.296 105.84 ;
    LAYER RVTP ;
     RECT  0 0 136.296 105.84 ;
    LAYER SLVTN ;
     RECT  0 0 136.296 105.84 ;
    LAYER SLVTP ;
     RECT  0 0 136.296 105.84 ;
    LAYER M1 ;
     RECT  0 0 136.296 105.84 ;
    LAYER M2 ;
     RECT  0 0 136.296 105.84 ;
    LAYER M3 ;
     RECT  0 0 136.296 105.84 ;
    LAYER M4 ;
     RECT  0 0 136.296 105.84 ;
    LAYER M5 ;
     RECT  0 0 136.296 105.84 ;
    LAYER M6 ;
     RECT  0 0 136.296 105.84 ;
    LAYER M7 ;
     RECT  0 0 136.296 105.84 ;
    LAYER M8 ;
     RECT  0 0 136.296 105.84 ;
    LAYER M9 ;
     RECT  0 0 136.296 105.84 ;
  END
END kirtle_npa
END LIBRARY
