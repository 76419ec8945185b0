# Die area, rows, macros and pins of release 1.2, written by scripts/outline_extract.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN quadrant ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 696960 945000 ) ;

ROW ROW_0 CoreSite 3360 3780 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 3360 7560 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 3360 11340 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 3360 15120 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 3360 18900 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 3360 22680 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 3360 26460 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 3360 30240 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 3360 34020 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 3360 37800 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 3360 41580 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 3360 45360 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 3360 49140 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 3360 52920 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 3360 56700 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 3360 60480 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 3360 64260 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 3360 68040 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 3360 71820 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 3360 75600 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 3360 79380 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 3360 83160 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 3360 86940 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 3360 90720 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 3360 94500 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 3360 98280 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 3360 102060 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 3360 105840 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 3360 109620 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 3360 113400 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 3360 117180 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 3360 120960 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 3360 124740 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 3360 128520 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 3360 132300 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 3360 136080 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 3360 139860 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 3360 143640 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 3360 147420 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 3360 151200 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 3360 154980 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 3360 158760 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 3360 162540 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 3360 166320 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 3360 170100 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 3360 173880 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 3360 177660 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 3360 181440 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 3360 185220 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 3360 189000 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 3360 192780 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 3360 196560 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 3360 200340 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 3360 204120 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 3360 207900 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 3360 211680 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 3360 215460 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 3360 219240 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 3360 223020 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 3360 226800 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 3360 230580 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 3360 234360 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 3360 238140 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 3360 241920 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 3360 245700 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 3360 249480 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 3360 253260 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 3360 257040 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 3360 260820 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 3360 264600 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 3360 268380 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 3360 272160 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 3360 275940 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 3360 279720 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 3360 283500 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 3360 287280 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 3360 291060 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 3360 294840 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 3360 298620 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 3360 302400 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 3360 306180 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 3360 309960 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 3360 313740 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 3360 317520 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 3360 321300 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 3360 325080 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 3360 328860 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 3360 332640 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 3360 336420 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 3360 340200 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 3360 343980 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 3360 347760 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 3360 351540 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 3360 355320 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 3360 359100 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 3360 362880 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 3360 366660 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 3360 370440 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 3360 374220 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 3360 378000 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 3360 381780 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 3360 385560 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 3360 389340 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 3360 393120 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 3360 396900 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 3360 400680 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 3360 404460 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 3360 408240 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 3360 412020 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 3360 415800 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 3360 419580 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 3360 423360 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 3360 427140 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 3360 430920 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 3360 434700 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 3360 438480 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 3360 442260 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 3360 446040 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 3360 449820 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 3360 453600 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 3360 457380 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 3360 461160 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 3360 464940 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 3360 468720 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 3360 472500 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 3360 476280 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 3360 480060 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 3360 483840 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 3360 487620 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 3360 491400 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 3360 495180 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 3360 498960 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 3360 502740 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 3360 506520 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 3360 510300 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 3360 514080 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 3360 517860 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 3360 521640 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 3360 525420 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 3360 529200 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 3360 532980 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 3360 536760 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 3360 540540 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 3360 544320 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 3360 548100 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 3360 551880 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 3360 555660 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 3360 559440 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 3360 563220 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 3360 567000 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 3360 570780 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 3360 574560 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 3360 578340 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 3360 582120 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 3360 585900 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 3360 589680 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 3360 593460 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 3360 597240 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 3360 601020 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 3360 604800 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 3360 608580 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 3360 612360 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 3360 616140 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 3360 619920 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 3360 623700 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 3360 627480 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 3360 631260 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 3360 635040 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 3360 638820 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 3360 642600 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 3360 646380 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 3360 650160 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 3360 653940 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 3360 657720 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 3360 661500 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 3360 665280 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 3360 669060 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 3360 672840 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 3360 676620 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 3360 680400 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 3360 684180 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 3360 687960 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 3360 691740 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 3360 695520 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 3360 699300 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 3360 703080 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 3360 706860 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 3360 710640 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 3360 714420 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 3360 718200 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 3360 721980 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 3360 725760 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 3360 729540 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 3360 733320 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 3360 737100 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 3360 740880 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 3360 744660 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 3360 748440 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 3360 752220 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 3360 756000 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 3360 759780 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 3360 763560 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 3360 767340 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 3360 771120 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 3360 774900 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 3360 778680 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 3360 782460 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 3360 786240 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 3360 790020 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 3360 793800 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 3360 797580 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 3360 801360 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 3360 805140 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 3360 808920 FS DO 1438 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 3360 812700 N DO 1438 BY 1 STEP 480 0 ;
ROW ROW_216_2 CoreSite 424320 820260 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_217_2 CoreSite 424320 824040 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_218_2 CoreSite 424320 827820 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_219_2 CoreSite 424320 831600 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_220_2 CoreSite 424320 835380 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_221_2 CoreSite 424320 839160 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_222_2 CoreSite 424320 842940 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_223_2 CoreSite 424320 846720 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_224_2 CoreSite 424320 850500 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_225_2 CoreSite 424320 854280 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_226_2 CoreSite 424320 858060 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_227_2 CoreSite 424320 861840 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_228_2 CoreSite 424320 865620 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_229_2 CoreSite 424320 869400 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_230_2 CoreSite 424320 873180 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_231_2 CoreSite 424320 876960 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_232_2 CoreSite 424320 880740 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_233_2 CoreSite 424320 884520 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_234_2 CoreSite 424320 888300 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_235_2 CoreSite 424320 892080 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_236_2 CoreSite 424320 895860 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_237_2 CoreSite 424320 899640 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_238_2 CoreSite 424320 903420 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_239_2 CoreSite 424320 907200 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_240_2 CoreSite 424320 910980 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_241_2 CoreSite 424320 914760 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_242_2 CoreSite 424320 918540 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_243_2 CoreSite 424320 922320 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_244_2 CoreSite 424320 926100 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_245_2 CoreSite 424320 929880 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_246_2 CoreSite 424320 933660 N DO 59 BY 1 STEP 480 0 ;
ROW ROW_247_2 CoreSite 424320 937440 FS DO 59 BY 1 STEP 480 0 ;
ROW ROW_215_2 CoreSite 424320 816480 FS DO 59 BY 1 STEP 480 0 ;

COMPONENTS 2 ;
    - u_code_memory.u_macro RM_IHPSG13_1P_256x16_c2_bm_bist + FIXED ( 456800 822440 ) N ;
    - u_sine_table.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 3360 822440 ) N ;
END COMPONENTS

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
