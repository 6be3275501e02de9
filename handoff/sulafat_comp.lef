# sulafat_comp abstract
# written by views/abstract.tcl (make views, copied to handoff/ by make release_views)
# from the layout database finish.odb
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sulafat_comp
  FOREIGN sulafat_comp 0 0 ;
  CLASS BLOCK ;
  SIZE 215.04 BY 301.056 ;
  PIN chain_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 194.16 0.192 194.184 ;
    END
  END chain_in_data[0]
  PIN chain_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198 0.192 198.024 ;
    END
  END chain_in_data[10]
  PIN chain_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.384 0.192 198.408 ;
    END
  END chain_in_data[11]
  PIN chain_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 198.768 0.192 198.792 ;
    END
  END chain_in_data[12]
  PIN chain_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.152 0.192 199.176 ;
    END
  END chain_in_data[13]
  PIN chain_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.536 0.192 199.56 ;
    END
  END chain_in_data[14]
  PIN chain_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 199.92 0.192 199.944 ;
    END
  END chain_in_data[15]
  PIN chain_in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 200.304 0.192 200.328 ;
    END
  END chain_in_data[16]
  PIN chain_in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 200.688 0.192 200.712 ;
    END
  END chain_in_data[17]
  PIN chain_in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 201.072 0.192 201.096 ;
    END
  END chain_in_data[18]
  PIN chain_in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 201.456 0.192 201.48 ;
    END
  END chain_in_data[19]
  PIN chain_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 194.544 0.192 194.568 ;
    END
  END chain_in_data[1]
  PIN chain_in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 201.84 0.192 201.864 ;
    END
  END chain_in_data[20]
  PIN chain_in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 202.224 0.192 202.248 ;
    END
  END chain_in_data[21]
  PIN chain_in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 202.608 0.192 202.632 ;
    END
  END chain_in_data[22]
  PIN chain_in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 202.992 0.192 203.016 ;
    END
  END chain_in_data[23]
  PIN chain_in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 203.376 0.192 203.4 ;
    END
  END chain_in_data[24]
  PIN chain_in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 203.76 0.192 203.784 ;
    END
  END chain_in_data[25]
  PIN chain_in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 204.144 0.192 204.168 ;
    END
  END chain_in_data[26]
  PIN chain_in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 204.528 0.192 204.552 ;
    END
  END chain_in_data[27]
  PIN chain_in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 204.912 0.192 204.936 ;
    END
  END chain_in_data[28]
  PIN chain_in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 205.296 0.192 205.32 ;
    END
  END chain_in_data[29]
  PIN chain_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 194.928 0.192 194.952 ;
    END
  END chain_in_data[2]
  PIN chain_in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 205.68 0.192 205.704 ;
    END
  END chain_in_data[30]
  PIN chain_in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 206.064 0.192 206.088 ;
    END
  END chain_in_data[31]
  PIN chain_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 195.312 0.192 195.336 ;
    END
  END chain_in_data[3]
  PIN chain_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 195.696 0.192 195.72 ;
    END
  END chain_in_data[4]
  PIN chain_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.08 0.192 196.104 ;
    END
  END chain_in_data[5]
  PIN chain_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.464 0.192 196.488 ;
    END
  END chain_in_data[6]
  PIN chain_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 196.848 0.192 196.872 ;
    END
  END chain_in_data[7]
  PIN chain_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.232 0.192 197.256 ;
    END
  END chain_in_data[8]
  PIN chain_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 197.616 0.192 197.64 ;
    END
  END chain_in_data[9]
  PIN chain_in_eol
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 207.6 0.192 207.624 ;
    END
  END chain_in_eol
  PIN chain_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 206.832 0.192 206.856 ;
    END
  END chain_in_ready
  PIN chain_in_sof
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 207.216 0.192 207.24 ;
    END
  END chain_in_sof
  PIN chain_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 206.448 0.192 206.472 ;
    END
  END chain_in_valid
  PIN chain_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 194.16 215.04 194.184 ;
    END
  END chain_out_data[0]
  PIN chain_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 198 215.04 198.024 ;
    END
  END chain_out_data[10]
  PIN chain_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 198.384 215.04 198.408 ;
    END
  END chain_out_data[11]
  PIN chain_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 198.768 215.04 198.792 ;
    END
  END chain_out_data[12]
  PIN chain_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 199.152 215.04 199.176 ;
    END
  END chain_out_data[13]
  PIN chain_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 199.536 215.04 199.56 ;
    END
  END chain_out_data[14]
  PIN chain_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 199.92 215.04 199.944 ;
    END
  END chain_out_data[15]
  PIN chain_out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 200.304 215.04 200.328 ;
    END
  END chain_out_data[16]
  PIN chain_out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 200.688 215.04 200.712 ;
    END
  END chain_out_data[17]
  PIN chain_out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 201.072 215.04 201.096 ;
    END
  END chain_out_data[18]
  PIN chain_out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 201.456 215.04 201.48 ;
    END
  END chain_out_data[19]
  PIN chain_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 194.544 215.04 194.568 ;
    END
  END chain_out_data[1]
  PIN chain_out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 201.84 215.04 201.864 ;
    END
  END chain_out_data[20]
  PIN chain_out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 202.224 215.04 202.248 ;
    END
  END chain_out_data[21]
  PIN chain_out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 202.608 215.04 202.632 ;
    END
  END chain_out_data[22]
  PIN chain_out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 202.992 215.04 203.016 ;
    END
  END chain_out_data[23]
  PIN chain_out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 203.376 215.04 203.4 ;
    END
  END chain_out_data[24]
  PIN chain_out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 203.76 215.04 203.784 ;
    END
  END chain_out_data[25]
  PIN chain_out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 204.144 215.04 204.168 ;
    END
  END chain_out_data[26]
  PIN chain_out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 204.528 215.04 204.552 ;
    END
  END chain_out_data[27]
  PIN chain_out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 204.912 215.04 204.936 ;
    END
  END chain_out_data[28]
  PIN chain_out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 205.296 215.04 205.32 ;
    END
  END chain_out_data[29]
  PIN chain_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 194.928 215.04 194.952 ;
    END
  END chain_out_data[2]
  PIN chain_out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 205.68 215.04 205.704 ;
    END
  END chain_out_data[30]
  PIN chain_out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 206.064 215.04 206.088 ;
    END
  END chain_out_data[31]
  PIN chain_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 195.312 215.04 195.336 ;
    END
  END chain_out_data[3]
  PIN chain_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 195.696 215.04 195.72 ;
    END
  END chain_out_data[4]
  PIN chain_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 196.08 215.04 196.104 ;
    END
  END chain_out_data[5]
  PIN chain_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 196.464 215.04 196.488 ;
    END
  END chain_out_data[6]
  PIN chain_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 196.848 215.04 196.872 ;
    END
  END chain_out_data[7]
  PIN chain_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 197.232 215.04 197.256 ;
    END
  END chain_out_data[8]
  PIN chain_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 197.616 215.04 197.64 ;
    END
  END chain_out_data[9]
  PIN chain_out_eol
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 207.6 215.04 207.624 ;
    END
  END chain_out_eol
  PIN chain_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 206.832 215.04 206.856 ;
    END
  END chain_out_ready
  PIN chain_out_sof
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 207.216 215.04 207.24 ;
    END
  END chain_out_sof
  PIN chain_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 206.448 215.04 206.472 ;
    END
  END chain_out_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  107.52 0 107.544 0.192 ;
    END
  END clk
  PIN frame_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  183.12 0 183.144 0.192 ;
    END
  END frame_start
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  25.92 0 25.944 0.192 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 207.984 0.192 208.008 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 208.368 0.192 208.392 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 208.752 0.192 208.776 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 209.136 0.192 209.16 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 209.52 0.192 209.544 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 209.904 0.192 209.928 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 210.288 0.192 210.312 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 210.672 0.192 210.696 ;
    END
  END ring_in_data[7]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 211.056 0.192 211.08 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 207.984 215.04 208.008 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 208.368 215.04 208.392 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 208.752 215.04 208.776 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 209.136 215.04 209.16 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 209.52 215.04 209.544 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 209.904 215.04 209.928 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 210.288 215.04 210.312 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 210.672 215.04 210.696 ;
    END
  END ring_out_data[7]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  214.848 211.056 215.04 211.08 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  27.12 0 27.144 0.192 ;
    END
  END ring_rst_n
  PIN row_credit
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  190.32 0 190.344 0.192 ;
    END
  END row_credit
  PIN row_restart
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  191.52 0 191.544 0.192 ;
    END
  END row_restart
  PIN row_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  181.92 0 181.944 0.192 ;
    END
  END row_tdata[0]
  PIN row_tdata[100]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.72 0 60.744 0.192 ;
    END
  END row_tdata[100]
  PIN row_tdata[101]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  59.52 0 59.544 0.192 ;
    END
  END row_tdata[101]
  PIN row_tdata[102]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  58.32 0 58.344 0.192 ;
    END
  END row_tdata[102]
  PIN row_tdata[103]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  57.12 0 57.144 0.192 ;
    END
  END row_tdata[103]
  PIN row_tdata[104]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  55.92 0 55.944 0.192 ;
    END
  END row_tdata[104]
  PIN row_tdata[105]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  54.72 0 54.744 0.192 ;
    END
  END row_tdata[105]
  PIN row_tdata[106]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  53.52 0 53.544 0.192 ;
    END
  END row_tdata[106]
  PIN row_tdata[107]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  52.32 0 52.344 0.192 ;
    END
  END row_tdata[107]
  PIN row_tdata[108]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.12 0 51.144 0.192 ;
    END
  END row_tdata[108]
  PIN row_tdata[109]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  49.92 0 49.944 0.192 ;
    END
  END row_tdata[109]
  PIN row_tdata[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  169.92 0 169.944 0.192 ;
    END
  END row_tdata[10]
  PIN row_tdata[110]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.72 0 48.744 0.192 ;
    END
  END row_tdata[110]
  PIN row_tdata[111]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  47.52 0 47.544 0.192 ;
    END
  END row_tdata[111]
  PIN row_tdata[112]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  46.32 0 46.344 0.192 ;
    END
  END row_tdata[112]
  PIN row_tdata[113]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  45.12 0 45.144 0.192 ;
    END
  END row_tdata[113]
  PIN row_tdata[114]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  43.92 0 43.944 0.192 ;
    END
  END row_tdata[114]
  PIN row_tdata[115]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  42.72 0 42.744 0.192 ;
    END
  END row_tdata[115]
  PIN row_tdata[116]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.52 0 41.544 0.192 ;
    END
  END row_tdata[116]
  PIN row_tdata[117]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.32 0 40.344 0.192 ;
    END
  END row_tdata[117]
  PIN row_tdata[118]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  39.12 0 39.144 0.192 ;
    END
  END row_tdata[118]
  PIN row_tdata[119]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  37.92 0 37.944 0.192 ;
    END
  END row_tdata[119]
  PIN row_tdata[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  168.72 0 168.744 0.192 ;
    END
  END row_tdata[11]
  PIN row_tdata[120]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  36.72 0 36.744 0.192 ;
    END
  END row_tdata[120]
  PIN row_tdata[121]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  35.52 0 35.544 0.192 ;
    END
  END row_tdata[121]
  PIN row_tdata[122]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  34.32 0 34.344 0.192 ;
    END
  END row_tdata[122]
  PIN row_tdata[123]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  33.12 0 33.144 0.192 ;
    END
  END row_tdata[123]
  PIN row_tdata[124]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  31.92 0 31.944 0.192 ;
    END
  END row_tdata[124]
  PIN row_tdata[125]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  30.72 0 30.744 0.192 ;
    END
  END row_tdata[125]
  PIN row_tdata[126]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  29.52 0 29.544 0.192 ;
    END
  END row_tdata[126]
  PIN row_tdata[127]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  28.32 0 28.344 0.192 ;
    END
  END row_tdata[127]
  PIN row_tdata[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  167.52 0 167.544 0.192 ;
    END
  END row_tdata[12]
  PIN row_tdata[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  166.32 0 166.344 0.192 ;
    END
  END row_tdata[13]
  PIN row_tdata[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  165.12 0 165.144 0.192 ;
    END
  END row_tdata[14]
  PIN row_tdata[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  163.92 0 163.944 0.192 ;
    END
  END row_tdata[15]
  PIN row_tdata[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  162.72 0 162.744 0.192 ;
    END
  END row_tdata[16]
  PIN row_tdata[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  161.52 0 161.544 0.192 ;
    END
  END row_tdata[17]
  PIN row_tdata[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  160.32 0 160.344 0.192 ;
    END
  END row_tdata[18]
  PIN row_tdata[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  159.12 0 159.144 0.192 ;
    END
  END row_tdata[19]
  PIN row_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  180.72 0 180.744 0.192 ;
    END
  END row_tdata[1]
  PIN row_tdata[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  157.92 0 157.944 0.192 ;
    END
  END row_tdata[20]
  PIN row_tdata[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  156.72 0 156.744 0.192 ;
    END
  END row_tdata[21]
  PIN row_tdata[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  155.52 0 155.544 0.192 ;
    END
  END row_tdata[22]
  PIN row_tdata[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  154.32 0 154.344 0.192 ;
    END
  END row_tdata[23]
  PIN row_tdata[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.12 0 153.144 0.192 ;
    END
  END row_tdata[24]
  PIN row_tdata[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.92 0 151.944 0.192 ;
    END
  END row_tdata[25]
  PIN row_tdata[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.72 0 150.744 0.192 ;
    END
  END row_tdata[26]
  PIN row_tdata[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  149.52 0 149.544 0.192 ;
    END
  END row_tdata[27]
  PIN row_tdata[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  148.32 0 148.344 0.192 ;
    END
  END row_tdata[28]
  PIN row_tdata[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  147.12 0 147.144 0.192 ;
    END
  END row_tdata[29]
  PIN row_tdata[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  179.52 0 179.544 0.192 ;
    END
  END row_tdata[2]
  PIN row_tdata[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  145.92 0 145.944 0.192 ;
    END
  END row_tdata[30]
  PIN row_tdata[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.72 0 144.744 0.192 ;
    END
  END row_tdata[31]
  PIN row_tdata[32]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  143.52 0 143.544 0.192 ;
    END
  END row_tdata[32]
  PIN row_tdata[33]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.32 0 142.344 0.192 ;
    END
  END row_tdata[33]
  PIN row_tdata[34]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  141.12 0 141.144 0.192 ;
    END
  END row_tdata[34]
  PIN row_tdata[35]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  139.92 0 139.944 0.192 ;
    END
  END row_tdata[35]
  PIN row_tdata[36]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  138.72 0 138.744 0.192 ;
    END
  END row_tdata[36]
  PIN row_tdata[37]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  137.52 0 137.544 0.192 ;
    END
  END row_tdata[37]
  PIN row_tdata[38]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  136.32 0 136.344 0.192 ;
    END
  END row_tdata[38]
  PIN row_tdata[39]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  135.12 0 135.144 0.192 ;
    END
  END row_tdata[39]
  PIN row_tdata[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  178.32 0 178.344 0.192 ;
    END
  END row_tdata[3]
  PIN row_tdata[40]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  133.92 0 133.944 0.192 ;
    END
  END row_tdata[40]
  PIN row_tdata[41]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  132.72 0 132.744 0.192 ;
    END
  END row_tdata[41]
  PIN row_tdata[42]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  131.52 0 131.544 0.192 ;
    END
  END row_tdata[42]
  PIN row_tdata[43]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  130.32 0 130.344 0.192 ;
    END
  END row_tdata[43]
  PIN row_tdata[44]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  129.12 0 129.144 0.192 ;
    END
  END row_tdata[44]
  PIN row_tdata[45]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  127.92 0 127.944 0.192 ;
    END
  END row_tdata[45]
  PIN row_tdata[46]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  126.72 0 126.744 0.192 ;
    END
  END row_tdata[46]
  PIN row_tdata[47]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  125.52 0 125.544 0.192 ;
    END
  END row_tdata[47]
  PIN row_tdata[48]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  124.32 0 124.344 0.192 ;
    END
  END row_tdata[48]
  PIN row_tdata[49]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  123.12 0 123.144 0.192 ;
    END
  END row_tdata[49]
  PIN row_tdata[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  177.12 0 177.144 0.192 ;
    END
  END row_tdata[4]
  PIN row_tdata[50]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  121.92 0 121.944 0.192 ;
    END
  END row_tdata[50]
  PIN row_tdata[51]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.72 0 120.744 0.192 ;
    END
  END row_tdata[51]
  PIN row_tdata[52]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  119.52 0 119.544 0.192 ;
    END
  END row_tdata[52]
  PIN row_tdata[53]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  118.32 0 118.344 0.192 ;
    END
  END row_tdata[53]
  PIN row_tdata[54]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  117.12 0 117.144 0.192 ;
    END
  END row_tdata[54]
  PIN row_tdata[55]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  115.92 0 115.944 0.192 ;
    END
  END row_tdata[55]
  PIN row_tdata[56]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  114.72 0 114.744 0.192 ;
    END
  END row_tdata[56]
  PIN row_tdata[57]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  113.52 0 113.544 0.192 ;
    END
  END row_tdata[57]
  PIN row_tdata[58]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.32 0 112.344 0.192 ;
    END
  END row_tdata[58]
  PIN row_tdata[59]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  111.12 0 111.144 0.192 ;
    END
  END row_tdata[59]
  PIN row_tdata[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  175.92 0 175.944 0.192 ;
    END
  END row_tdata[5]
  PIN row_tdata[60]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  109.92 0 109.944 0.192 ;
    END
  END row_tdata[60]
  PIN row_tdata[61]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  108.72 0 108.744 0.192 ;
    END
  END row_tdata[61]
  PIN row_tdata[62]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  106.32 0 106.344 0.192 ;
    END
  END row_tdata[62]
  PIN row_tdata[63]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  105.12 0 105.144 0.192 ;
    END
  END row_tdata[63]
  PIN row_tdata[64]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  103.92 0 103.944 0.192 ;
    END
  END row_tdata[64]
  PIN row_tdata[65]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  102.72 0 102.744 0.192 ;
    END
  END row_tdata[65]
  PIN row_tdata[66]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  101.52 0 101.544 0.192 ;
    END
  END row_tdata[66]
  PIN row_tdata[67]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  100.32 0 100.344 0.192 ;
    END
  END row_tdata[67]
  PIN row_tdata[68]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  99.12 0 99.144 0.192 ;
    END
  END row_tdata[68]
  PIN row_tdata[69]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  97.92 0 97.944 0.192 ;
    END
  END row_tdata[69]
  PIN row_tdata[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  174.72 0 174.744 0.192 ;
    END
  END row_tdata[6]
  PIN row_tdata[70]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  96.72 0 96.744 0.192 ;
    END
  END row_tdata[70]
  PIN row_tdata[71]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  95.52 0 95.544 0.192 ;
    END
  END row_tdata[71]
  PIN row_tdata[72]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  94.32 0 94.344 0.192 ;
    END
  END row_tdata[72]
  PIN row_tdata[73]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  93.12 0 93.144 0.192 ;
    END
  END row_tdata[73]
  PIN row_tdata[74]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  91.92 0 91.944 0.192 ;
    END
  END row_tdata[74]
  PIN row_tdata[75]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.72 0 90.744 0.192 ;
    END
  END row_tdata[75]
  PIN row_tdata[76]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  89.52 0 89.544 0.192 ;
    END
  END row_tdata[76]
  PIN row_tdata[77]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.32 0 88.344 0.192 ;
    END
  END row_tdata[77]
  PIN row_tdata[78]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.12 0 87.144 0.192 ;
    END
  END row_tdata[78]
  PIN row_tdata[79]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  85.92 0 85.944 0.192 ;
    END
  END row_tdata[79]
  PIN row_tdata[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  173.52 0 173.544 0.192 ;
    END
  END row_tdata[7]
  PIN row_tdata[80]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  84.72 0 84.744 0.192 ;
    END
  END row_tdata[80]
  PIN row_tdata[81]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  83.52 0 83.544 0.192 ;
    END
  END row_tdata[81]
  PIN row_tdata[82]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  82.32 0 82.344 0.192 ;
    END
  END row_tdata[82]
  PIN row_tdata[83]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.12 0 81.144 0.192 ;
    END
  END row_tdata[83]
  PIN row_tdata[84]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.92 0 79.944 0.192 ;
    END
  END row_tdata[84]
  PIN row_tdata[85]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  78.72 0 78.744 0.192 ;
    END
  END row_tdata[85]
  PIN row_tdata[86]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  77.52 0 77.544 0.192 ;
    END
  END row_tdata[86]
  PIN row_tdata[87]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.32 0 76.344 0.192 ;
    END
  END row_tdata[87]
  PIN row_tdata[88]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  75.12 0 75.144 0.192 ;
    END
  END row_tdata[88]
  PIN row_tdata[89]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  73.92 0 73.944 0.192 ;
    END
  END row_tdata[89]
  PIN row_tdata[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  172.32 0 172.344 0.192 ;
    END
  END row_tdata[8]
  PIN row_tdata[90]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  72.72 0 72.744 0.192 ;
    END
  END row_tdata[90]
  PIN row_tdata[91]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  71.52 0 71.544 0.192 ;
    END
  END row_tdata[91]
  PIN row_tdata[92]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  70.32 0 70.344 0.192 ;
    END
  END row_tdata[92]
  PIN row_tdata[93]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  69.12 0 69.144 0.192 ;
    END
  END row_tdata[93]
  PIN row_tdata[94]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  67.92 0 67.944 0.192 ;
    END
  END row_tdata[94]
  PIN row_tdata[95]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  66.72 0 66.744 0.192 ;
    END
  END row_tdata[95]
  PIN row_tdata[96]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.52 0 65.544 0.192 ;
    END
  END row_tdata[96]
  PIN row_tdata[97]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.32 0 64.344 0.192 ;
    END
  END row_tdata[97]
  PIN row_tdata[98]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  63.12 0 63.144 0.192 ;
    END
  END row_tdata[98]
  PIN row_tdata[99]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.92 0 61.944 0.192 ;
    END
  END row_tdata[99]
  PIN row_tdata[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.12 0 171.144 0.192 ;
    END
  END row_tdata[9]
  PIN row_tlast
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  186.72 0 186.744 0.192 ;
    END
  END row_tlast
  PIN row_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  189.12 0 189.144 0.192 ;
    END
  END row_tready
  PIN row_tuser
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  187.92 0 187.944 0.192 ;
    END
  END row_tuser
  PIN row_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  185.52 0 185.544 0.192 ;
    END
  END row_tvalid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.32 0 184.344 0.192 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  23.52 0 23.544 0.192 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  22.32 0 22.344 0.192 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  21.12 0 21.144 0.192 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  19.92 0 19.944 0.192 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  18.72 0 18.744 0.192 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.52 0 17.544 0.192 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.32 0 16.344 0.192 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.12 0 15.144 0.192 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.92 0 13.944 0.192 ;
    END
  END scan_in[7]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  201.12 0 201.144 0.192 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  199.92 0 199.944 0.192 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  198.72 0 198.744 0.192 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  197.52 0 197.544 0.192 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  196.32 0 196.344 0.192 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  195.12 0 195.144 0.192 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  193.92 0 193.944 0.192 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  192.72 0 192.744 0.192 ;
    END
  END scan_out[7]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  24.72 0 24.744 0.192 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  22.912 207.729 23.456 298.899 ;
        RECT  201.936 2.151 202.48 298.899 ;
        RECT  189.648 2.151 190.192 298.899 ;
        RECT  177.36 2.151 177.904 298.899 ;
        RECT  165.072 2.151 165.616 298.899 ;
        RECT  152.784 2.151 153.328 298.899 ;
        RECT  140.496 2.151 141.04 298.899 ;
        RECT  128.208 2.151 128.752 298.899 ;
        RECT  115.92 2.151 116.464 298.899 ;
        RECT  103.632 2.151 104.176 298.899 ;
        RECT  91.344 2.151 91.888 298.899 ;
        RECT  79.056 2.151 79.6 298.899 ;
        RECT  66.768 2.151 67.312 298.899 ;
        RECT  54.48 2.151 55.024 298.899 ;
        RECT  42.192 2.151 42.736 298.899 ;
        RECT  29.904 2.151 30.448 298.899 ;
        RECT  17.616 2.151 18.16 298.899 ;
        RECT  5.328 2.151 5.872 298.899 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  23.872 207.729 24.416 298.899 ;
        RECT  200.976 2.151 201.52 298.899 ;
        RECT  188.688 2.151 189.232 298.899 ;
        RECT  176.4 2.151 176.944 298.899 ;
        RECT  164.112 2.151 164.656 298.899 ;
        RECT  151.824 2.151 152.368 298.899 ;
        RECT  139.536 2.151 140.08 298.899 ;
        RECT  127.248 2.151 127.792 298.899 ;
        RECT  114.96 2.151 115.504 298.899 ;
        RECT  102.672 2.151 103.216 298.899 ;
        RECT  90.384 2.151 90.928 298.899 ;
        RECT  78.096 2.151 78.64 298.899 ;
        RECT  65.808 2.151 66.352 298.899 ;
        RECT  53.52 2.151 54.064 298.899 ;
        RECT  41.232 2.151 41.776 298.899 ;
        RECT  28.944 2.151 29.488 298.899 ;
        RECT  16.656 2.151 17.2 298.899 ;
        RECT  4.368 2.151 4.912 298.899 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 215.04 301.056 ;
    LAYER M2 ;
     RECT  0 0 215.04 301.056 ;
    LAYER M3 ;
     RECT  0 0 215.04 301.056 ;
    LAYER M4 ;
     RECT  0 0 215.04 301.056 ;
    LAYER M5 ;
     RECT  0 0 215.04 301.056 ;
    LAYER M6 ;
     RECT  0 0 215.04 301.056 ;
    LAYER M7 ;
     RECT  1.024 0.000 3.040 301.056 ;
     RECT  4.096 0.000 4.368 301.056 ;
     RECT  4.368 0.000 4.912 2.151 ;
     RECT  4.368 298.899 4.912 301.056 ;
     RECT  4.912 0.000 5.328 301.056 ;
     RECT  5.328 0.000 5.872 2.151 ;
     RECT  5.328 298.899 5.872 301.056 ;
     RECT  5.872 0.000 6.112 301.056 ;
     RECT  7.168 0.000 9.184 301.056 ;
     RECT  10.240 0.000 12.256 301.056 ;
     RECT  13.312 0.000 15.328 301.056 ;
     RECT  16.384 0.000 16.656 301.056 ;
     RECT  16.656 0.000 17.200 2.151 ;
     RECT  16.656 298.899 17.200 301.056 ;
     RECT  17.200 0.000 17.616 301.056 ;
     RECT  17.616 0.000 18.160 2.151 ;
     RECT  17.616 298.899 18.160 301.056 ;
     RECT  18.160 0.000 18.400 301.056 ;
     RECT  19.456 0.000 21.472 301.056 ;
     RECT  22.528 0.000 22.912 301.056 ;
     RECT  22.912 0.000 23.456 207.729 ;
     RECT  22.912 298.899 23.456 301.056 ;
     RECT  23.456 0.000 23.872 301.056 ;
     RECT  23.872 0.000 24.416 207.729 ;
     RECT  23.872 298.899 24.416 301.056 ;
     RECT  24.416 0.000 24.544 301.056 ;
     RECT  25.600 0.000 27.616 301.056 ;
     RECT  28.672 0.000 28.944 301.056 ;
     RECT  28.944 0.000 29.488 2.151 ;
     RECT  28.944 298.899 29.488 301.056 ;
     RECT  29.488 0.000 29.904 301.056 ;
     RECT  29.904 0.000 30.448 2.151 ;
     RECT  29.904 298.899 30.448 301.056 ;
     RECT  30.448 0.000 30.688 301.056 ;
     RECT  31.744 0.000 33.760 301.056 ;
     RECT  34.816 0.000 36.832 301.056 ;
     RECT  37.888 0.000 39.904 301.056 ;
     RECT  40.960 0.000 41.232 301.056 ;
     RECT  41.232 0.000 41.776 2.151 ;
     RECT  41.232 298.899 41.776 301.056 ;
     RECT  41.776 0.000 42.192 301.056 ;
     RECT  42.192 0.000 42.736 2.151 ;
     RECT  42.192 298.899 42.736 301.056 ;
     RECT  42.736 0.000 42.976 301.056 ;
     RECT  44.032 0.000 46.048 301.056 ;
     RECT  47.104 0.000 49.120 301.056 ;
     RECT  50.176 0.000 52.192 301.056 ;
     RECT  53.248 0.000 53.520 301.056 ;
     RECT  53.520 0.000 54.064 2.151 ;
     RECT  53.520 298.899 54.064 301.056 ;
     RECT  54.064 0.000 54.480 301.056 ;
     RECT  54.480 0.000 55.024 2.151 ;
     RECT  54.480 298.899 55.024 301.056 ;
     RECT  55.024 0.000 55.264 301.056 ;
     RECT  56.320 0.000 58.336 301.056 ;
     RECT  59.392 0.000 61.408 301.056 ;
     RECT  62.464 0.000 64.480 301.056 ;
     RECT  65.536 0.000 65.808 301.056 ;
     RECT  65.808 0.000 66.352 2.151 ;
     RECT  65.808 298.899 66.352 301.056 ;
     RECT  66.352 0.000 66.768 301.056 ;
     RECT  66.768 0.000 67.312 2.151 ;
     RECT  66.768 298.899 67.312 301.056 ;
     RECT  67.312 0.000 67.552 301.056 ;
     RECT  68.608 0.000 70.624 301.056 ;
     RECT  71.680 0.000 73.696 301.056 ;
     RECT  74.752 0.000 76.768 301.056 ;
     RECT  77.824 0.000 78.096 301.056 ;
     RECT  78.096 0.000 78.640 2.151 ;
     RECT  78.096 298.899 78.640 301.056 ;
     RECT  78.640 0.000 79.056 301.056 ;
     RECT  79.056 0.000 79.600 2.151 ;
     RECT  79.056 298.899 79.600 301.056 ;
     RECT  79.600 0.000 79.840 301.056 ;
     RECT  80.896 0.000 82.912 301.056 ;
     RECT  83.968 0.000 85.984 301.056 ;
     RECT  87.040 0.000 89.056 301.056 ;
     RECT  90.112 0.000 90.384 301.056 ;
     RECT  90.384 0.000 90.928 2.151 ;
     RECT  90.384 298.899 90.928 301.056 ;
     RECT  90.928 0.000 91.344 301.056 ;
     RECT  91.344 0.000 91.888 2.151 ;
     RECT  91.344 298.899 91.888 301.056 ;
     RECT  91.888 0.000 92.128 301.056 ;
     RECT  93.184 0.000 95.200 301.056 ;
     RECT  96.256 0.000 98.272 301.056 ;
     RECT  99.328 0.000 101.344 301.056 ;
     RECT  102.400 0.000 102.672 301.056 ;
     RECT  102.672 0.000 103.216 2.151 ;
     RECT  102.672 298.899 103.216 301.056 ;
     RECT  103.216 0.000 103.632 301.056 ;
     RECT  103.632 0.000 104.176 2.151 ;
     RECT  103.632 298.899 104.176 301.056 ;
     RECT  104.176 0.000 104.416 301.056 ;
     RECT  105.472 0.000 107.488 301.056 ;
     RECT  108.544 0.000 110.560 301.056 ;
     RECT  111.616 0.000 113.632 301.056 ;
     RECT  114.688 0.000 114.960 301.056 ;
     RECT  114.960 0.000 115.504 2.151 ;
     RECT  114.960 298.899 115.504 301.056 ;
     RECT  115.504 0.000 115.920 301.056 ;
     RECT  115.920 0.000 116.464 2.151 ;
     RECT  115.920 298.899 116.464 301.056 ;
     RECT  116.464 0.000 116.704 301.056 ;
     RECT  117.760 0.000 119.776 301.056 ;
     RECT  120.832 0.000 122.848 301.056 ;
     RECT  123.904 0.000 125.920 301.056 ;
     RECT  126.976 0.000 127.248 301.056 ;
     RECT  127.248 0.000 127.792 2.151 ;
     RECT  127.248 298.899 127.792 301.056 ;
     RECT  127.792 0.000 128.208 301.056 ;
     RECT  128.208 0.000 128.752 2.151 ;
     RECT  128.208 298.899 128.752 301.056 ;
     RECT  128.752 0.000 128.992 301.056 ;
     RECT  130.048 0.000 132.064 301.056 ;
     RECT  133.120 0.000 135.136 301.056 ;
     RECT  136.192 0.000 138.208 301.056 ;
     RECT  139.264 0.000 139.536 301.056 ;
     RECT  139.536 0.000 140.080 2.151 ;
     RECT  139.536 298.899 140.080 301.056 ;
     RECT  140.080 0.000 140.496 301.056 ;
     RECT  140.496 0.000 141.040 2.151 ;
     RECT  140.496 298.899 141.040 301.056 ;
     RECT  141.040 0.000 141.280 301.056 ;
     RECT  142.336 0.000 144.352 301.056 ;
     RECT  145.408 0.000 147.424 301.056 ;
     RECT  148.480 0.000 150.496 301.056 ;
     RECT  151.552 0.000 151.824 301.056 ;
     RECT  151.824 0.000 152.368 2.151 ;
     RECT  151.824 298.899 152.368 301.056 ;
     RECT  152.368 0.000 152.784 301.056 ;
     RECT  152.784 0.000 153.328 2.151 ;
     RECT  152.784 298.899 153.328 301.056 ;
     RECT  153.328 0.000 153.568 301.056 ;
     RECT  154.624 0.000 156.640 301.056 ;
     RECT  157.696 0.000 159.712 301.056 ;
     RECT  160.768 0.000 162.784 301.056 ;
     RECT  163.840 0.000 164.112 301.056 ;
     RECT  164.112 0.000 164.656 2.151 ;
     RECT  164.112 298.899 164.656 301.056 ;
     RECT  164.656 0.000 165.072 301.056 ;
     RECT  165.072 0.000 165.616 2.151 ;
     RECT  165.072 298.899 165.616 301.056 ;
     RECT  165.616 0.000 165.856 301.056 ;
     RECT  166.912 0.000 168.928 301.056 ;
     RECT  169.984 0.000 172.000 301.056 ;
     RECT  173.056 0.000 175.072 301.056 ;
     RECT  176.128 0.000 176.400 301.056 ;
     RECT  176.400 0.000 176.944 2.151 ;
     RECT  176.400 298.899 176.944 301.056 ;
     RECT  176.944 0.000 177.360 301.056 ;
     RECT  177.360 0.000 177.904 2.151 ;
     RECT  177.360 298.899 177.904 301.056 ;
     RECT  177.904 0.000 178.144 301.056 ;
     RECT  179.200 0.000 181.216 301.056 ;
     RECT  182.272 0.000 184.288 301.056 ;
     RECT  185.344 0.000 187.360 301.056 ;
     RECT  188.416 0.000 188.688 301.056 ;
     RECT  188.688 0.000 189.232 2.151 ;
     RECT  188.688 298.899 189.232 301.056 ;
     RECT  189.232 0.000 189.648 301.056 ;
     RECT  189.648 0.000 190.192 2.151 ;
     RECT  189.648 298.899 190.192 301.056 ;
     RECT  190.192 0.000 190.432 301.056 ;
     RECT  191.488 0.000 193.504 301.056 ;
     RECT  194.560 0.000 196.576 301.056 ;
     RECT  197.632 0.000 199.648 301.056 ;
     RECT  200.704 0.000 200.976 301.056 ;
     RECT  200.976 0.000 201.520 2.151 ;
     RECT  200.976 298.899 201.520 301.056 ;
     RECT  201.520 0.000 201.936 301.056 ;
     RECT  201.936 0.000 202.480 2.151 ;
     RECT  201.936 298.899 202.480 301.056 ;
     RECT  202.480 0.000 202.720 301.056 ;
     RECT  203.776 0.000 205.792 301.056 ;
     RECT  206.848 0.000 208.864 301.056 ;
     RECT  209.920 0.000 211.936 301.056 ;
     RECT  212.992 0.000 215.008 301.056 ;
  END
END sulafat_comp
END LIBRARY
