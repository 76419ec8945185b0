# Die area and pins of release 1.2, written by scripts/outline_extract.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quadrant ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 696960 945000 ) ;

PINS 171 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -468940 ) ( 1100 468940 )
        + LAYER TopMetal1 ( -51500 -468940 ) ( -49300 468940 )
        + LAYER TopMetal1 ( -101900 -468940 ) ( -99700 468940 )
        + LAYER TopMetal1 ( -152300 -468940 ) ( -150100 468940 )
        + LAYER TopMetal1 ( -202700 -468940 ) ( -200500 468940 )
        + LAYER TopMetal1 ( -253100 -468940 ) ( -250900 468940 )
        + LAYER TopMetal1 ( -303500 -468940 ) ( -301300 468940 )
        + LAYER TopMetal1 ( -353900 -468940 ) ( -351700 468940 )
        + LAYER TopMetal1 ( -404300 -468940 ) ( -402100 468940 )
        + LAYER TopMetal1 ( -454700 -468940 ) ( -452500 468940 )
        + LAYER TopMetal1 ( -505100 -468940 ) ( -502900 468940 )
        + LAYER TopMetal1 ( -555500 -468940 ) ( -553300 468940 )
        + LAYER TopMetal1 ( -605900 -468940 ) ( -603700 468940 )
        + FIXED ( 645960 472500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -64890 ) ( 1100 64890 )
        + LAYER TopMetal1 ( 232180 -873810 ) ( 234380 64480 )
        + LAYER TopMetal1 ( 181780 -873810 ) ( 183980 64480 )
        + LAYER TopMetal1 ( 131380 -873810 ) ( 133580 64480 )
        + LAYER TopMetal1 ( 80980 -873810 ) ( 83180 64480 )
        + LAYER TopMetal1 ( 30580 -873810 ) ( 32780 64480 )
        + LAYER TopMetal1 ( -19820 -873810 ) ( -17620 64480 )
        + LAYER TopMetal1 ( -70220 -873810 ) ( -68020 64480 )
        + LAYER TopMetal1 ( -120620 -873810 ) ( -118420 64480 )
        + LAYER TopMetal1 ( -171020 -873810 ) ( -168820 64480 )
        + LAYER TopMetal1 ( -221420 -873810 ) ( -219220 64480 )
        + LAYER TopMetal1 ( -271820 -873810 ) ( -269620 64480 )
        + LAYER TopMetal1 ( -322220 -873810 ) ( -320020 64480 )
        + LAYER TopMetal1 ( -372620 -873810 ) ( -370420 64480 )
        + LAYER TopMetal1 ( -423020 -873810 ) ( -420820 64480 )
        + FIXED ( 437880 876960 ) N ;
    - beat_run + NET beat_run + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 167520 360 ) N ;
    - beat_valid + NET beat_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 163200 360 ) N ;
    - cfg_addr[0] + NET cfg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 470400 360 ) N ;
    - cfg_addr[1] + NET cfg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 474720 360 ) N ;
    - cfg_addr[2] + NET cfg_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 478560 360 ) N ;
    - cfg_addr[3] + NET cfg_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 482400 360 ) N ;
    - cfg_addr[4] + NET cfg_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 486240 360 ) N ;
    - cfg_addr[5] + NET cfg_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 490080 360 ) N ;
    - cfg_addr[6] + NET cfg_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 494400 360 ) N ;
    - cfg_addr[7] + NET cfg_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 498240 360 ) N ;
    - cfg_addr[8] + NET cfg_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 502080 360 ) N ;
    - cfg_addr[9] + NET cfg_addr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 505920 360 ) N ;
    - cfg_done + NET cfg_done + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 643680 360 ) N ;
    - cfg_error + NET cfg_error + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 647520 360 ) N ;
    - cfg_read + NET cfg_read + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 639840 360 ) N ;
    - cfg_wdata[0] + NET cfg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 509760 360 ) N ;
    - cfg_wdata[10] + NET cfg_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 549120 360 ) N ;
    - cfg_wdata[11] + NET cfg_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 553440 360 ) N ;
    - cfg_wdata[12] + NET cfg_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 557280 360 ) N ;
    - cfg_wdata[13] + NET cfg_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 561120 360 ) N ;
    - cfg_wdata[14] + NET cfg_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 564960 360 ) N ;
    - cfg_wdata[15] + NET cfg_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 568800 360 ) N ;
    - cfg_wdata[16] + NET cfg_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 572640 360 ) N ;
    - cfg_wdata[17] + NET cfg_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 576960 360 ) N ;
    - cfg_wdata[18] + NET cfg_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 580800 360 ) N ;
    - cfg_wdata[19] + NET cfg_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 584640 360 ) N ;
    - cfg_wdata[1] + NET cfg_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 514080 360 ) N ;
    - cfg_wdata[20] + NET cfg_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 588480 360 ) N ;
    - cfg_wdata[21] + NET cfg_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 592320 360 ) N ;
    - cfg_wdata[22] + NET cfg_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 596640 360 ) N ;
    - cfg_wdata[23] + NET cfg_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 600480 360 ) N ;
    - cfg_wdata[24] + NET cfg_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 604320 360 ) N ;
    - cfg_wdata[25] + NET cfg_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 608160 360 ) N ;
    - cfg_wdata[26] + NET cfg_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 612000 360 ) N ;
    - cfg_wdata[27] + NET cfg_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 616320 360 ) N ;
    - cfg_wdata[28] + NET cfg_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 620160 360 ) N ;
    - cfg_wdata[29] + NET cfg_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 624000 360 ) N ;
    - cfg_wdata[2] + NET cfg_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 517920 360 ) N ;
    - cfg_wdata[30] + NET cfg_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 627840 360 ) N ;
    - cfg_wdata[31] + NET cfg_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 631680 360 ) N ;
    - cfg_wdata[3] + NET cfg_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 521760 360 ) N ;
    - cfg_wdata[4] + NET cfg_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 525600 360 ) N ;
    - cfg_wdata[5] + NET cfg_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 529440 360 ) N ;
    - cfg_wdata[6] + NET cfg_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 533760 360 ) N ;
    - cfg_wdata[7] + NET cfg_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 537600 360 ) N ;
    - cfg_wdata[8] + NET cfg_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 541440 360 ) N ;
    - cfg_wdata[9] + NET cfg_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 545280 360 ) N ;
    - cfg_write + NET cfg_write + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 636000 360 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -200 -1000 ) ( 200 1000 )
        + FIXED ( 348480 1000 ) N ;
    - error[0] + NET error[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 100320 360 ) N ;
    - error[10] + NET error[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 139680 360 ) N ;
    - error[11] + NET error[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 143520 360 ) N ;
    - error[12] + NET error[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 147840 360 ) N ;
    - error[13] + NET error[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 151680 360 ) N ;
    - error[14] + NET error[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 155520 360 ) N ;
    - error[15] + NET error[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 159360 360 ) N ;
    - error[1] + NET error[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 104640 360 ) N ;
    - error[2] + NET error[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 108480 360 ) N ;
    - error[3] + NET error[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 112320 360 ) N ;
    - error[4] + NET error[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 116160 360 ) N ;
    - error[5] + NET error[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 120000 360 ) N ;
    - error[6] + NET error[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 124320 360 ) N ;
    - error[7] + NET error[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 128160 360 ) N ;
    - error[8] + NET error[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 132000 360 ) N ;
    - error[9] + NET error[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 135840 360 ) N ;
    - phase[0] + NET phase[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 171360 360 ) N ;
    - phase[10] + NET phase[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 210720 360 ) N ;
    - phase[11] + NET phase[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 214560 360 ) N ;
    - phase[12] + NET phase[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 218400 360 ) N ;
    - phase[13] + NET phase[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 222240 360 ) N ;
    - phase[14] + NET phase[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 226560 360 ) N ;
    - phase[15] + NET phase[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 230400 360 ) N ;
    - phase[16] + NET phase[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 234240 360 ) N ;
    - phase[17] + NET phase[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 238080 360 ) N ;
    - phase[18] + NET phase[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 241920 360 ) N ;
    - phase[19] + NET phase[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 246240 360 ) N ;
    - phase[1] + NET phase[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 175200 360 ) N ;
    - phase[20] + NET phase[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 250080 360 ) N ;
    - phase[21] + NET phase[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 253920 360 ) N ;
    - phase[22] + NET phase[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 257760 360 ) N ;
    - phase[23] + NET phase[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 261600 360 ) N ;
    - phase[24] + NET phase[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 265920 360 ) N ;
    - phase[25] + NET phase[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 269760 360 ) N ;
    - phase[26] + NET phase[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 273600 360 ) N ;
    - phase[27] + NET phase[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 277440 360 ) N ;
    - phase[28] + NET phase[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 281280 360 ) N ;
    - phase[29] + NET phase[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 285600 360 ) N ;
    - phase[2] + NET phase[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 179040 360 ) N ;
    - phase[30] + NET phase[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 289440 360 ) N ;
    - phase[31] + NET phase[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 293280 360 ) N ;
    - phase[3] + NET phase[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 182880 360 ) N ;
    - phase[4] + NET phase[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 187200 360 ) N ;
    - phase[5] + NET phase[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 191040 360 ) N ;
    - phase[6] + NET phase[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 194880 360 ) N ;
    - phase[7] + NET phase[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 198720 360 ) N ;
    - phase[8] + NET phase[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 202560 360 ) N ;
    - phase[9] + NET phase[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 206880 360 ) N ;
    - ratio_code[0] + NET ratio_code[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300960 360 ) N ;
    - ratio_code[1] + NET ratio_code[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 305280 360 ) N ;
    - ratio_code[2] + NET ratio_code[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 309120 360 ) N ;
    - ratio_code[3] + NET ratio_code[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 312960 360 ) N ;
    - ratio_code[4] + NET ratio_code[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 316800 360 ) N ;
    - readout_data[0] + NET readout_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 320640 360 ) N ;
    - readout_data[10] + NET readout_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 380160 360 ) N ;
    - readout_data[11] + NET readout_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 384000 360 ) N ;
    - readout_data[12] + NET readout_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 387840 360 ) N ;
    - readout_data[13] + NET readout_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 391680 360 ) N ;
    - readout_data[14] + NET readout_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 396000 360 ) N ;
    - readout_data[15] + NET readout_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 399840 360 ) N ;
    - readout_data[16] + NET readout_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 403680 360 ) N ;
    - readout_data[17] + NET readout_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 407520 360 ) N ;
    - readout_data[18] + NET readout_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 411360 360 ) N ;
    - readout_data[19] + NET readout_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 415680 360 ) N ;
    - readout_data[1] + NET readout_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 324480 360 ) N ;
    - readout_data[20] + NET readout_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 419520 360 ) N ;
    - readout_data[21] + NET readout_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 423360 360 ) N ;
    - readout_data[22] + NET readout_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 427200 360 ) N ;
    - readout_data[23] + NET readout_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 431040 360 ) N ;
    - readout_data[24] + NET readout_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 435360 360 ) N ;
    - readout_data[25] + NET readout_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 439200 360 ) N ;
    - readout_data[26] + NET readout_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 443040 360 ) N ;
    - readout_data[27] + NET readout_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 446880 360 ) N ;
    - readout_data[28] + NET readout_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 450720 360 ) N ;
    - readout_data[29] + NET readout_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 455040 360 ) N ;
    - readout_data[2] + NET readout_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 328800 360 ) N ;
    - readout_data[30] + NET readout_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 458880 360 ) N ;
    - readout_data[31] + NET readout_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 462720 360 ) N ;
    - readout_data[3] + NET readout_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 332640 360 ) N ;
    - readout_data[4] + NET readout_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 336480 360 ) N ;
    - readout_data[5] + NET readout_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 360480 360 ) N ;
    - readout_data[6] + NET readout_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 364320 360 ) N ;
    - readout_data[7] + NET readout_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 368160 360 ) N ;
    - readout_data[8] + NET readout_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 372480 360 ) N ;
    - readout_data[9] + NET readout_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 376320 360 ) N ;
    - readout_strobe + NET readout_strobe + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 297120 360 ) N ;
    - readout_valid + NET readout_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 466560 360 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 33600 360 ) N ;
    - sample[0] + NET sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 37440 360 ) N ;
    - sample[10] + NET sample[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 76800 360 ) N ;
    - sample[11] + NET sample[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 80640 360 ) N ;
    - sample[12] + NET sample[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 84960 360 ) N ;
    - sample[13] + NET sample[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 88800 360 ) N ;
    - sample[1] + NET sample[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 41280 360 ) N ;
    - sample[2] + NET sample[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 45600 360 ) N ;
    - sample[3] + NET sample[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 49440 360 ) N ;
    - sample[4] + NET sample[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 53280 360 ) N ;
    - sample[5] + NET sample[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 57120 360 ) N ;
    - sample[6] + NET sample[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 60960 360 ) N ;
    - sample[7] + NET sample[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 65280 360 ) N ;
    - sample[8] + NET sample[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 69120 360 ) N ;
    - sample[9] + NET sample[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 72960 360 ) N ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 92640 360 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 10080 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 17760 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 21600 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 25920 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 29760 360 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 13920 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 675360 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 679200 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 683040 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 686880 360 ) N ;
    - slot + NET slot + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 96480 360 ) N ;
    - status[0] + NET status[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 651360 360 ) N ;
    - status[1] + NET status[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 655680 360 ) N ;
    - status[2] + NET status[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 659520 360 ) N ;
    - status[3] + NET status[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 663360 360 ) N ;
    - status[4] + NET status[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 667200 360 ) N ;
    - status[5] + NET status[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 671040 360 ) N ;
END PINS

END DESIGN
