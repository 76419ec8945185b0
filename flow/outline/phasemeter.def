# Die area and pins of release 1.3, written by scripts/outline_extract.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN phasemeter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2914080 1459080 ) ;

PINS 142 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1453680 -1100 ) ( 1453680 1100 )
        + LAYER TopMetal2 ( -1453680 -51500 ) ( 1453680 -49300 )
        + LAYER TopMetal2 ( -1453680 -101900 ) ( 1453680 -99700 )
        + LAYER TopMetal2 ( -1453680 -152300 ) ( 1453680 -150100 )
        + LAYER TopMetal2 ( -1453680 -202700 ) ( 1453680 -200500 )
        + LAYER TopMetal2 ( -1453680 -253100 ) ( 1453680 -250900 )
        + LAYER TopMetal2 ( -1453680 -303500 ) ( 1453680 -301300 )
        + LAYER TopMetal2 ( -1453680 -353900 ) ( 1453680 -351700 )
        + LAYER TopMetal2 ( -1453680 -404300 ) ( 1453680 -402100 )
        + LAYER TopMetal2 ( -1453680 -454700 ) ( 1453680 -452500 )
        + LAYER TopMetal2 ( -1453680 -505100 ) ( 1453680 -502900 )
        + LAYER TopMetal2 ( -1453680 -555500 ) ( 1453680 -553300 )
        + LAYER TopMetal2 ( -1453680 -605900 ) ( 1453680 -603700 )
        + LAYER TopMetal2 ( -1453680 -656300 ) ( 1453680 -654100 )
        + LAYER TopMetal2 ( -1453680 -706700 ) ( 1453680 -704500 )
        + LAYER TopMetal2 ( -1453680 -757100 ) ( 1453680 -754900 )
        + LAYER TopMetal2 ( -1453680 -807500 ) ( 1453680 -805300 )
        + LAYER TopMetal2 ( -1453680 -857900 ) ( 1453680 -855700 )
        + LAYER TopMetal2 ( -1453680 -908300 ) ( 1453680 -906100 )
        + LAYER TopMetal2 ( -1453680 -958700 ) ( 1453680 -956500 )
        + LAYER TopMetal2 ( -1453680 -1009100 ) ( 1453680 -1006900 )
        + LAYER TopMetal2 ( -1453680 -1059500 ) ( 1453680 -1057300 )
        + LAYER TopMetal2 ( -1453680 -1109900 ) ( 1453680 -1107700 )
        + LAYER TopMetal2 ( -1453680 -1160300 ) ( 1453680 -1158100 )
        + LAYER TopMetal2 ( -1453680 -1210700 ) ( 1453680 -1208500 )
        + LAYER TopMetal2 ( -1453680 -1261100 ) ( 1453680 -1258900 )
        + LAYER TopMetal2 ( -1453680 -1311500 ) ( 1453680 -1309300 )
        + LAYER TopMetal2 ( -1453680 -1361900 ) ( 1453680 -1359700 )
        + LAYER TopMetal2 ( -1453680 -1412300 ) ( 1453680 -1410100 )
        + FIXED ( 1457040 1452780 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1453680 -1100 ) ( 1453680 1100 )
        + LAYER TopMetal2 ( -1453680 -51500 ) ( 1453680 -49300 )
        + LAYER TopMetal2 ( -1453680 -101900 ) ( 1453680 -99700 )
        + LAYER TopMetal2 ( -1453680 -152300 ) ( 1453680 -150100 )
        + LAYER TopMetal2 ( -1453680 -202700 ) ( 1453680 -200500 )
        + LAYER TopMetal2 ( -1453680 -253100 ) ( 1453680 -250900 )
        + LAYER TopMetal2 ( -1453680 -303500 ) ( 1453680 -301300 )
        + LAYER TopMetal2 ( -1453680 -353900 ) ( 1453680 -351700 )
        + LAYER TopMetal2 ( -1453680 -404300 ) ( 1453680 -402100 )
        + LAYER TopMetal2 ( -1453680 -454700 ) ( 1453680 -452500 )
        + LAYER TopMetal2 ( -1453680 -505100 ) ( 1453680 -502900 )
        + LAYER TopMetal2 ( -1453680 -555500 ) ( 1453680 -553300 )
        + LAYER TopMetal2 ( -1453680 -605900 ) ( 1453680 -603700 )
        + LAYER TopMetal2 ( -1453680 -656300 ) ( 1453680 -654100 )
        + LAYER TopMetal2 ( -1453680 -706700 ) ( 1453680 -704500 )
        + LAYER TopMetal2 ( -1453680 -757100 ) ( 1453680 -754900 )
        + LAYER TopMetal2 ( -1453680 -807500 ) ( 1453680 -805300 )
        + LAYER TopMetal2 ( -1453680 -857900 ) ( 1453680 -855700 )
        + LAYER TopMetal2 ( -1453680 -908300 ) ( 1453680 -906100 )
        + LAYER TopMetal2 ( -1453680 -958700 ) ( 1453680 -956500 )
        + LAYER TopMetal2 ( -1453680 -1009100 ) ( 1453680 -1006900 )
        + LAYER TopMetal2 ( -1453680 -1059500 ) ( 1453680 -1057300 )
        + LAYER TopMetal2 ( -1453680 -1109900 ) ( 1453680 -1107700 )
        + LAYER TopMetal2 ( -1453680 -1160300 ) ( 1453680 -1158100 )
        + LAYER TopMetal2 ( -1453680 -1210700 ) ( 1453680 -1208500 )
        + LAYER TopMetal2 ( -1453680 -1261100 ) ( 1453680 -1258900 )
        + LAYER TopMetal2 ( -1453680 -1311500 ) ( 1453680 -1309300 )
        + LAYER TopMetal2 ( -1453680 -1361900 ) ( 1453680 -1359700 )
        + LAYER TopMetal2 ( -1453680 -1412300 ) ( 1453680 -1410100 )
        + FIXED ( 1457040 1427580 ) N ;
    - adc_ch0[0] + NET adc_ch0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 401100 ) N ;
    - adc_ch0[10] + NET adc_ch0[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 323400 ) N ;
    - adc_ch0[11] + NET adc_ch0[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 338100 ) N ;
    - adc_ch0[12] + NET adc_ch0[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 420000 ) N ;
    - adc_ch0[13] + NET adc_ch0[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 363300 ) N ;
    - adc_ch0[1] + NET adc_ch0[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 436800 ) N ;
    - adc_ch0[2] + NET adc_ch0[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 371700 ) N ;
    - adc_ch0[3] + NET adc_ch0[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 434700 ) N ;
    - adc_ch0[4] + NET adc_ch0[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 333900 ) N ;
    - adc_ch0[5] + NET adc_ch0[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 319200 ) N ;
    - adc_ch0[6] + NET adc_ch0[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 365400 ) N ;
    - adc_ch0[7] + NET adc_ch0[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 409500 ) N ;
    - adc_ch0[8] + NET adc_ch0[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 348600 ) N ;
    - adc_ch0[9] + NET adc_ch0[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 396900 ) N ;
    - adc_ch1[0] + NET adc_ch1[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 432600 ) N ;
    - adc_ch1[10] + NET adc_ch1[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 403200 ) N ;
    - adc_ch1[11] + NET adc_ch1[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 340200 ) N ;
    - adc_ch1[12] + NET adc_ch1[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 329700 ) N ;
    - adc_ch1[13] + NET adc_ch1[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 342300 ) N ;
    - adc_ch1[1] + NET adc_ch1[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 428400 ) N ;
    - adc_ch1[2] + NET adc_ch1[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 430500 ) N ;
    - adc_ch1[3] + NET adc_ch1[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 399000 ) N ;
    - adc_ch1[4] + NET adc_ch1[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 413700 ) N ;
    - adc_ch1[5] + NET adc_ch1[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 422100 ) N ;
    - adc_ch1[6] + NET adc_ch1[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 382200 ) N ;
    - adc_ch1[7] + NET adc_ch1[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 417900 ) N ;
    - adc_ch1[8] + NET adc_ch1[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 375900 ) N ;
    - adc_ch1[9] + NET adc_ch1[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 367500 ) N ;
    - adc_ch2[0] + NET adc_ch2[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 336000 ) N ;
    - adc_ch2[10] + NET adc_ch2[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 352800 ) N ;
    - adc_ch2[11] + NET adc_ch2[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 394800 ) N ;
    - adc_ch2[12] + NET adc_ch2[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 386400 ) N ;
    - adc_ch2[13] + NET adc_ch2[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 327600 ) N ;
    - adc_ch2[1] + NET adc_ch2[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 331800 ) N ;
    - adc_ch2[2] + NET adc_ch2[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 344400 ) N ;
    - adc_ch2[3] + NET adc_ch2[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 354900 ) N ;
    - adc_ch2[4] + NET adc_ch2[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 357000 ) N ;
    - adc_ch2[5] + NET adc_ch2[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 350700 ) N ;
    - adc_ch2[6] + NET adc_ch2[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 359100 ) N ;
    - adc_ch2[7] + NET adc_ch2[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 411600 ) N ;
    - adc_ch2[8] + NET adc_ch2[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 361200 ) N ;
    - adc_ch2[9] + NET adc_ch2[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 380100 ) N ;
    - adc_ch3[0] + NET adc_ch3[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 346500 ) N ;
    - adc_ch3[10] + NET adc_ch3[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 388500 ) N ;
    - adc_ch3[11] + NET adc_ch3[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 405300 ) N ;
    - adc_ch3[12] + NET adc_ch3[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 426300 ) N ;
    - adc_ch3[13] + NET adc_ch3[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 407400 ) N ;
    - adc_ch3[1] + NET adc_ch3[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 369600 ) N ;
    - adc_ch3[2] + NET adc_ch3[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 321300 ) N ;
    - adc_ch3[3] + NET adc_ch3[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 424200 ) N ;
    - adc_ch3[4] + NET adc_ch3[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 415800 ) N ;
    - adc_ch3[5] + NET adc_ch3[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 373800 ) N ;
    - adc_ch3[6] + NET adc_ch3[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 390600 ) N ;
    - adc_ch3[7] + NET adc_ch3[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 384300 ) N ;
    - adc_ch3[8] + NET adc_ch3[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 392700 ) N ;
    - adc_ch3[9] + NET adc_ch3[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 378000 ) N ;
    - adc_frame + NET adc_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 325500 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1000 -200 ) ( 1000 200 )
        + FIXED ( 1000 252000 ) N ;
    - clk_link + NET clk_link + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1000 -200 ) ( 1000 200 )
        + FIXED ( 2913080 252000 ) N ;
    - link_rx_data[0] + NET link_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 388500 ) N ;
    - link_rx_data[1] + NET link_rx_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 375900 ) N ;
    - link_rx_data[2] + NET link_rx_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 371700 ) N ;
    - link_rx_data[3] + NET link_rx_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 373800 ) N ;
    - link_rx_data[4] + NET link_rx_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 390600 ) N ;
    - link_rx_data[5] + NET link_rx_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 392700 ) N ;
    - link_rx_data[6] + NET link_rx_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 382200 ) N ;
    - link_rx_data[7] + NET link_rx_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 386400 ) N ;
    - link_rx_ready + NET link_rx_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 357000 ) N ;
    - link_rx_valid + NET link_rx_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 359100 ) N ;
    - link_tx_data[0] + NET link_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 239400 ) N ;
    - link_tx_data[1] + NET link_tx_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 237300 ) N ;
    - link_tx_data[2] + NET link_tx_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 243600 ) N ;
    - link_tx_data[3] + NET link_tx_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 245700 ) N ;
    - link_tx_data[4] + NET link_tx_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 233100 ) N ;
    - link_tx_data[5] + NET link_tx_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 247800 ) N ;
    - link_tx_data[6] + NET link_tx_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 231000 ) N ;
    - link_tx_data[7] + NET link_tx_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 235200 ) N ;
    - link_tx_ready + NET link_tx_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 283500 ) N ;
    - link_tx_valid + NET link_tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 281400 ) N ;
    - lock_error[0] + NET lock_error[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 464100 ) N ;
    - lock_error[10] + NET lock_error[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 459900 ) N ;
    - lock_error[11] + NET lock_error[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 457800 ) N ;
    - lock_error[12] + NET lock_error[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 470400 ) N ;
    - lock_error[13] + NET lock_error[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 466200 ) N ;
    - lock_error[14] + NET lock_error[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 468300 ) N ;
    - lock_error[15] + NET lock_error[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 472500 ) N ;
    - lock_error[1] + NET lock_error[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 449400 ) N ;
    - lock_error[2] + NET lock_error[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 451500 ) N ;
    - lock_error[3] + NET lock_error[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 443100 ) N ;
    - lock_error[4] + NET lock_error[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 441000 ) N ;
    - lock_error[5] + NET lock_error[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 445200 ) N ;
    - lock_error[6] + NET lock_error[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 453600 ) N ;
    - lock_error[7] + NET lock_error[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 447300 ) N ;
    - lock_error[8] + NET lock_error[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 455700 ) N ;
    - lock_error[9] + NET lock_error[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 462000 ) N ;
    - lock_valid + NET lock_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 495600 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 317100 ) N ;
    - rst_link_n + NET rst_link_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2913720 289800 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 312900 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 16800 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 504000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 501900 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 499800 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 497700 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 495600 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 493500 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 491400 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 489300 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 487200 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 485100 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 14700 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 12600 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 10500 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 483000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 480900 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 478800 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 476700 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 474600 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 472500 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 315000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 197400 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 470400 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 468300 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 466200 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 464100 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 462000 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 459900 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 457800 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 455700 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 453600 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 451500 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 199500 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 203700 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 201600 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 449400 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 447300 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 445200 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 443100 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 441000 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 438900 ) N ;
END PINS

END DESIGN
