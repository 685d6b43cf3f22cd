VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wigeon_demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1940000 1310000 ) ;
ROW ROW_1_1 CoreSite 29760 34020 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_2_1 CoreSite 29760 37800 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_3_1 CoreSite 29760 41580 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_4_1 CoreSite 29760 45360 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_5_1 CoreSite 29760 49140 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_6_1 CoreSite 29760 52920 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_7_1 CoreSite 29760 56700 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_8_1 CoreSite 29760 60480 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_9_1 CoreSite 29760 64260 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_10_1 CoreSite 29760 68040 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_11_1 CoreSite 29760 71820 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_12_1 CoreSite 29760 75600 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_13_1 CoreSite 29760 79380 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_14_1 CoreSite 29760 83160 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_15_1 CoreSite 29760 86940 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_16_1 CoreSite 29760 90720 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_17_1 CoreSite 29760 94500 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_18_1 CoreSite 29760 98280 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_19_1 CoreSite 29760 102060 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_20_1 CoreSite 29760 105840 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_21_1 CoreSite 29760 109620 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_22_1 CoreSite 29760 113400 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_23_1 CoreSite 29760 117180 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_24_1 CoreSite 29760 120960 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_25_1 CoreSite 29760 124740 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_26_1 CoreSite 29760 128520 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_27_1 CoreSite 29760 132300 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_28_1 CoreSite 29760 136080 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_29_1 CoreSite 29760 139860 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_30_1 CoreSite 29760 143640 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_31_1 CoreSite 29760 147420 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_32_1 CoreSite 29760 151200 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_33_1 CoreSite 29760 154980 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_34_1 CoreSite 29760 158760 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_35_1 CoreSite 29760 162540 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_36_1 CoreSite 29760 166320 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_171_1 CoreSite 29760 676620 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 29760 170100 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 29760 173880 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 29760 177660 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 29760 181440 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 29760 185220 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 29760 189000 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 29760 192780 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 29760 196560 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 29760 200340 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 29760 204120 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 29760 207900 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 29760 211680 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 29760 215460 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 29760 219240 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 29760 223020 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 29760 226800 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 29760 230580 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 29760 234360 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 29760 238140 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 29760 241920 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 29760 245700 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 29760 249480 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 29760 253260 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 29760 257040 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 29760 260820 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 29760 264600 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 29760 268380 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 29760 272160 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 29760 275940 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 29760 279720 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 29760 283500 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 29760 287280 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 29760 291060 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 29760 294840 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 29760 298620 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 29760 302400 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 29760 306180 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 29760 309960 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 29760 313740 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 29760 317520 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 29760 321300 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 29760 325080 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 29760 328860 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 29760 332640 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 29760 336420 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 29760 340200 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 29760 343980 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 29760 347760 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 29760 351540 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 29760 355320 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 29760 359100 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 29760 362880 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 29760 366660 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 29760 370440 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 29760 374220 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 29760 378000 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 29760 381780 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 29760 385560 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 29760 389340 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 29760 393120 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 29760 396900 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 29760 400680 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 29760 404460 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 29760 408240 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 29760 412020 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 29760 415800 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 29760 419580 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 29760 423360 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 29760 427140 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 29760 430920 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 29760 434700 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 29760 438480 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 29760 442260 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 29760 446040 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 29760 449820 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 29760 453600 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 29760 457380 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 29760 461160 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 29760 464940 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 29760 468720 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 29760 472500 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 29760 476280 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 29760 480060 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 29760 483840 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 29760 487620 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 29760 491400 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 29760 495180 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 29760 498960 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 29760 502740 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 29760 506520 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 29760 510300 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 29760 514080 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 29760 517860 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 29760 521640 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 29760 525420 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 29760 529200 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 29760 532980 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 29760 536760 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 29760 540540 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 29760 544320 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 29760 548100 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 29760 551880 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 29760 555660 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 29760 559440 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 29760 563220 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 29760 567000 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 29760 570780 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 29760 574560 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 29760 578340 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 29760 582120 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 29760 585900 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 29760 589680 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 29760 593460 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 29760 597240 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 29760 601020 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 29760 604800 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 29760 608580 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 29760 612360 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 29760 616140 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 29760 619920 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 29760 623700 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 29760 627480 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 29760 631260 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 29760 635040 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 29760 638820 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 29760 642600 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 29760 646380 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 29760 650160 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 29760 653940 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 29760 657720 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 29760 661500 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 29760 665280 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 29760 669060 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 29760 672840 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_172_1 CoreSite 29760 680400 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_173_1 CoreSite 29760 684180 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_174_1 CoreSite 29760 687960 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_175_1 CoreSite 29760 691740 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_176_1 CoreSite 29760 695520 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_177_1 CoreSite 29760 699300 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_178_1 CoreSite 29760 703080 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_179_1 CoreSite 29760 706860 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_180_1 CoreSite 29760 710640 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_181_1 CoreSite 29760 714420 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_182_1 CoreSite 29760 718200 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_183_1 CoreSite 29760 721980 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_184_1 CoreSite 29760 725760 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_185_1 CoreSite 29760 729540 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_186_1 CoreSite 29760 733320 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_187_1 CoreSite 29760 737100 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_188_1 CoreSite 29760 740880 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_189_1 CoreSite 29760 744660 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_190_1 CoreSite 29760 748440 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_191_1 CoreSite 29760 752220 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_192_1 CoreSite 29760 756000 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_193_1 CoreSite 29760 759780 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_194_1 CoreSite 29760 763560 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_195_1 CoreSite 29760 767340 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_196_1 CoreSite 29760 771120 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_197_1 CoreSite 29760 774900 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_198_1 CoreSite 29760 778680 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_199_1 CoreSite 29760 782460 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_200_1 CoreSite 29760 786240 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_201_1 CoreSite 29760 790020 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_202_1 CoreSite 29760 793800 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_203_1 CoreSite 29760 797580 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_204_1 CoreSite 29760 801360 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_205_1 CoreSite 29760 805140 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_206_1 CoreSite 29760 808920 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_207_1 CoreSite 29760 812700 FS DO 2239 BY 1 STEP 480 0 ;
ROW ROW_208_1 CoreSite 29760 816480 N DO 2239 BY 1 STEP 480 0 ;
ROW ROW_209_3 CoreSite 903360 820260 FS DO 419 BY 1 STEP 480 0 ;
ROW ROW_210_3 CoreSite 903360 824040 N DO 419 BY 1 STEP 480 0 ;
ROW ROW_211_3 CoreSite 903360 827820 FS DO 419 BY 1 STEP 480 0 ;
ROW ROW_212_3 CoreSite 903360 831600 N DO 419 BY 1 STEP 480 0 ;
ROW ROW_213_3 CoreSite 903360 835380 FS DO 419 BY 1 STEP 480 0 ;
ROW ROW_214_3 CoreSite 903360 839160 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_215_3 CoreSite 903360 842940 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_216_3 CoreSite 903360 846720 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_217_3 CoreSite 903360 850500 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_218_3 CoreSite 903360 854280 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_219_3 CoreSite 903360 858060 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_220_3 CoreSite 903360 861840 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_221_3 CoreSite 903360 865620 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_222_3 CoreSite 903360 869400 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_223_3 CoreSite 903360 873180 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_224_3 CoreSite 903360 876960 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_225_3 CoreSite 903360 880740 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_226_3 CoreSite 903360 884520 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_227_3 CoreSite 903360 888300 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_228_3 CoreSite 903360 892080 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_229_3 CoreSite 903360 895860 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_230_3 CoreSite 903360 899640 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_231_3 CoreSite 903360 903420 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_232_3 CoreSite 903360 907200 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_233_3 CoreSite 903360 910980 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_234_3 CoreSite 903360 914760 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_235_3 CoreSite 903360 918540 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_236_3 CoreSite 903360 922320 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_237_3 CoreSite 903360 926100 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_238_3 CoreSite 903360 929880 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_239_3 CoreSite 903360 933660 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_240_3 CoreSite 903360 937440 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_241_3 CoreSite 903360 941220 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_242_3 CoreSite 903360 945000 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_243_3 CoreSite 903360 948780 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_244_3 CoreSite 903360 952560 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_245_3 CoreSite 903360 956340 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_246_3 CoreSite 903360 960120 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_247_3 CoreSite 903360 963900 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_248_3 CoreSite 903360 967680 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_249_3 CoreSite 903360 971460 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_250_3 CoreSite 903360 975240 N DO 2097 BY 1 STEP 480 0 ;
ROW ROW_251_3 CoreSite 903360 979020 FS DO 2097 BY 1 STEP 480 0 ;
ROW ROW_266_1 CoreSite 29760 1035720 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 29760 982800 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 29760 986580 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 29760 990360 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 29760 994140 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 29760 997920 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 29760 1001700 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 29760 1005480 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 29760 1009260 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 29760 1013040 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 29760 1016820 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 29760 1020600 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 29760 1024380 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 29760 1028160 N DO 3917 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 29760 1031940 FS DO 3917 BY 1 STEP 480 0 ;
ROW ROW_267_1 CoreSite 29760 1039500 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_268_1 CoreSite 29760 1043280 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_269_1 CoreSite 29760 1047060 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_270_1 CoreSite 29760 1050840 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_271_1 CoreSite 29760 1054620 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_272_1 CoreSite 29760 1058400 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_273_1 CoreSite 29760 1062180 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_274_1 CoreSite 29760 1065960 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_275_1 CoreSite 29760 1069740 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_276_1 CoreSite 29760 1073520 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_277_1 CoreSite 29760 1077300 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_278_1 CoreSite 29760 1081080 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_279_1 CoreSite 29760 1084860 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_280_1 CoreSite 29760 1088640 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_281_1 CoreSite 29760 1092420 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_282_1 CoreSite 29760 1096200 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_283_1 CoreSite 29760 1099980 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_284_1 CoreSite 29760 1103760 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_285_1 CoreSite 29760 1107540 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_286_1 CoreSite 29760 1111320 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_287_1 CoreSite 29760 1115100 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_288_1 CoreSite 29760 1118880 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_289_1 CoreSite 29760 1122660 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_290_1 CoreSite 29760 1126440 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_291_1 CoreSite 29760 1130220 FS DO 2446 BY 1 STEP 480 0 ;
ROW ROW_292_1 CoreSite 29760 1134000 N DO 2446 BY 1 STEP 480 0 ;
ROW ROW_293_3 CoreSite 903360 1137780 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_294_3 CoreSite 903360 1141560 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_295_3 CoreSite 903360 1145340 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_296_3 CoreSite 903360 1149120 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_297_3 CoreSite 903360 1152900 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_298_3 CoreSite 903360 1156680 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_299_3 CoreSite 903360 1160460 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_300_3 CoreSite 903360 1164240 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_301_3 CoreSite 903360 1168020 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_302_3 CoreSite 903360 1171800 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_303_3 CoreSite 903360 1175580 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_304_3 CoreSite 903360 1179360 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_305_3 CoreSite 903360 1183140 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_306_3 CoreSite 903360 1186920 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_307_3 CoreSite 903360 1190700 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_308_3 CoreSite 903360 1194480 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_309_3 CoreSite 903360 1198260 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_310_3 CoreSite 903360 1202040 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_311_3 CoreSite 903360 1205820 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_312_3 CoreSite 903360 1209600 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_313_3 CoreSite 903360 1213380 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_314_3 CoreSite 903360 1217160 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_315_3 CoreSite 903360 1220940 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_316_3 CoreSite 903360 1224720 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_317_3 CoreSite 903360 1228500 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_318_3 CoreSite 903360 1232280 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_319_3 CoreSite 903360 1236060 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_320_3 CoreSite 903360 1239840 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_321_3 CoreSite 903360 1243620 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_322_3 CoreSite 903360 1247400 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_323_3 CoreSite 903360 1251180 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_324_3 CoreSite 903360 1254960 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_325_3 CoreSite 903360 1258740 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_326_3 CoreSite 903360 1262520 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_327_3 CoreSite 903360 1266300 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_328_3 CoreSite 903360 1270080 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_329_3 CoreSite 903360 1273860 FS DO 626 BY 1 STEP 480 0 ;
ROW ROW_330_3 CoreSite 903360 1277640 N DO 626 BY 1 STEP 480 0 ;
ROW ROW_0_1 CoreSite 29760 30240 N DO 2239 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_deint.bank0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 29760 842940 ) FS ;
    - u_deint.bank1.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 466560 842940 ) W ;
    - u_deint.bank2.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 29760 1160460 ) N ;
    - u_deint.bank3.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 466560 1160460 ) N ;
    - u_outbuf.ram.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1224000 1058400 ) N ;
    - u_viterbi.survivor0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1124640 699300 ) N ;
    - u_viterbi.survivor1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1124640 30240 ) FS ;
END COMPONENTS
PINS 143 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -625810 ) ( 1100 625810 )
        + LAYER TopMetal1 ( -76700 -625810 ) ( -74500 625810 )
        + LAYER TopMetal1 ( -152300 -625810 ) ( -150100 625810 )
        + LAYER TopMetal1 ( -227900 -625810 ) ( -225700 625810 )
        + LAYER TopMetal1 ( -303500 -625810 ) ( -301300 625810 )
        + LAYER TopMetal1 ( -379100 -625810 ) ( -376900 625810 )
        + LAYER TopMetal1 ( -454700 -625810 ) ( -452500 625810 )
        + LAYER TopMetal1 ( -530300 -625810 ) ( -528100 625810 )
        + LAYER TopMetal1 ( -605900 -625810 ) ( -603700 625810 )
        + LAYER TopMetal1 ( -681500 -625810 ) ( -679300 625810 )
        + LAYER TopMetal1 ( -757100 -625810 ) ( -754900 626220 )
        + LAYER TopMetal1 ( -832700 -625810 ) ( -830500 626220 )
        + LAYER TopMetal1 ( -908300 -625810 ) ( -906100 626220 )
        + LAYER TopMetal1 ( -983900 -625810 ) ( -981700 626220 )
        + LAYER TopMetal1 ( -1059500 -625810 ) ( -1057300 625810 )
        + LAYER TopMetal1 ( -1135100 -625810 ) ( -1132900 625810 )
        + LAYER TopMetal1 ( -1210700 -625810 ) ( -1208500 625810 )
        + LAYER TopMetal1 ( -1286300 -625810 ) ( -1284100 625810 )
        + LAYER TopMetal1 ( -1361900 -625810 ) ( -1359700 625810 )
        + LAYER TopMetal1 ( -1437500 -625810 ) ( -1435300 625810 )
        + LAYER TopMetal1 ( -1513100 -625810 ) ( -1510900 625810 )
        + LAYER TopMetal1 ( -1588700 -625810 ) ( -1586500 625810 )
        + LAYER TopMetal1 ( -1664300 -625810 ) ( -1662100 625810 )
        + LAYER TopMetal1 ( -1739900 -625810 ) ( -1737700 625810 )
        + LAYER TopMetal1 ( -1815500 -625810 ) ( -1813300 625810 )
        + FIXED ( 1895560 655830 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -625810 ) ( 1100 625810 )
        + LAYER TopMetal1 ( -76700 -625810 ) ( -74500 625810 )
        + LAYER TopMetal1 ( -152300 -625810 ) ( -150100 625810 )
        + LAYER TopMetal1 ( -227900 -625810 ) ( -225700 625810 )
        + LAYER TopMetal1 ( -303500 -625810 ) ( -301300 625810 )
        + LAYER TopMetal1 ( -379100 -625810 ) ( -376900 625810 )
        + LAYER TopMetal1 ( -454700 -625810 ) ( -452500 625810 )
        + LAYER TopMetal1 ( -530300 -625810 ) ( -528100 625810 )
        + LAYER TopMetal1 ( -605900 -625810 ) ( -603700 625810 )
        + LAYER TopMetal1 ( -681500 -625810 ) ( -679300 625810 )
        + LAYER TopMetal1 ( -757100 -626220 ) ( -754900 625810 )
        + LAYER TopMetal1 ( -832700 -626220 ) ( -830500 625810 )
        + LAYER TopMetal1 ( -908300 -626220 ) ( -906100 625810 )
        + LAYER TopMetal1 ( -983900 -626220 ) ( -981700 625810 )
        + LAYER TopMetal1 ( -1059500 -626220 ) ( -1057300 625810 )
        + LAYER TopMetal1 ( -1135100 -626220 ) ( -1132900 625810 )
        + LAYER TopMetal1 ( -1210700 -626220 ) ( -1208500 625810 )
        + LAYER TopMetal1 ( -1286300 -626220 ) ( -1284100 625810 )
        + LAYER TopMetal1 ( -1361900 -626220 ) ( -1359700 625810 )
        + LAYER TopMetal1 ( -1437500 -626220 ) ( -1435300 625810 )
        + LAYER TopMetal1 ( -1513100 -626220 ) ( -1510900 625810 )
        + LAYER TopMetal1 ( -1588700 -626220 ) ( -1586500 625810 )
        + LAYER TopMetal1 ( -1664300 -626220 ) ( -1662100 625810 )
        + LAYER TopMetal1 ( -1739900 -626220 ) ( -1737700 625810 )
        + LAYER TopMetal1 ( -1815500 -626220 ) ( -1813300 625810 )
        + FIXED ( 1857760 655830 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1029600 360 ) N ;
    - clk_out + NET clk_out + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1109760 360 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1080000 360 ) N ;
    - clk_sample + NET clk_sample + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 69600 360 ) N ;
    - out_channel[0] + NET out_channel[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1023540 ) N ;
    - out_channel[1] + NET out_channel[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1026060 ) N ;
    - out_channel[2] + NET out_channel[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1020180 ) N ;
    - out_channel[3] + NET out_channel[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1027740 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1028580 ) N ;
    - out_data[1] + NET out_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1021020 ) N ;
    - out_data[2] + NET out_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1024380 ) N ;
    - out_data[3] + NET out_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1017660 ) N ;
    - out_data[4] + NET out_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1022700 ) N ;
    - out_data[5] + NET out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1018500 ) N ;
    - out_data[6] + NET out_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1021860 ) N ;
    - out_data[7] + NET out_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1029420 ) N ;
    - out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1019340 ) N ;
    - out_sop + NET out_sop + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1015980 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1939640 1016820 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 700320 360 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 891360 1309640 ) N ;
    - reg_addr[10] + NET reg_addr[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1142880 1309640 ) N ;
    - reg_addr[11] + NET reg_addr[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1141920 1309640 ) N ;
    - reg_addr[1] + NET reg_addr[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 890400 1309640 ) N ;
    - reg_addr[2] + NET reg_addr[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1121760 1309640 ) N ;
    - reg_addr[3] + NET reg_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1120800 1309640 ) N ;
    - reg_addr[4] + NET reg_addr[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1122720 1309640 ) N ;
    - reg_addr[5] + NET reg_addr[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1125600 1309640 ) N ;
    - reg_addr[6] + NET reg_addr[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1116960 1309640 ) N ;
    - reg_addr[7] + NET reg_addr[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1138080 1309640 ) N ;
    - reg_addr[8] + NET reg_addr[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1140000 1309640 ) N ;
    - reg_addr[9] + NET reg_addr[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1140960 1309640 ) N ;
    - reg_rdata[0] + NET reg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1133280 1309640 ) N ;
    - reg_rdata[10] + NET reg_rdata[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1086240 1309640 ) N ;
    - reg_rdata[11] + NET reg_rdata[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1145760 1309640 ) N ;
    - reg_rdata[12] + NET reg_rdata[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1176480 1309640 ) N ;
    - reg_rdata[13] + NET reg_rdata[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1110240 1309640 ) N ;
    - reg_rdata[14] + NET reg_rdata[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1116000 1309640 ) N ;
    - reg_rdata[15] + NET reg_rdata[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 999840 1309640 ) N ;
    - reg_rdata[16] + NET reg_rdata[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 976800 1309640 ) N ;
    - reg_rdata[17] + NET reg_rdata[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 977760 1309640 ) N ;
    - reg_rdata[18] + NET reg_rdata[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 980640 1309640 ) N ;
    - reg_rdata[19] + NET reg_rdata[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1082400 1309640 ) N ;
    - reg_rdata[1] + NET reg_rdata[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1164960 1309640 ) N ;
    - reg_rdata[20] + NET reg_rdata[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1076640 1309640 ) N ;
    - reg_rdata[21] + NET reg_rdata[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1077600 1309640 ) N ;
    - reg_rdata[22] + NET reg_rdata[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1065120 1309640 ) N ;
    - reg_rdata[23] + NET reg_rdata[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1066080 1309640 ) N ;
    - reg_rdata[24] + NET reg_rdata[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1055520 1309640 ) N ;
    - reg_rdata[25] + NET reg_rdata[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 969120 1309640 ) N ;
    - reg_rdata[26] + NET reg_rdata[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 982560 1309640 ) N ;
    - reg_rdata[27] + NET reg_rdata[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1014240 1309640 ) N ;
    - reg_rdata[28] + NET reg_rdata[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1013280 1309640 ) N ;
    - reg_rdata[29] + NET reg_rdata[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1068000 1309640 ) N ;
    - reg_rdata[2] + NET reg_rdata[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1180320 1309640 ) N ;
    - reg_rdata[30] + NET reg_rdata[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1096800 1309640 ) N ;
    - reg_rdata[31] + NET reg_rdata[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1182240 1309640 ) N ;
    - reg_rdata[3] + NET reg_rdata[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1187040 1309640 ) N ;
    - reg_rdata[4] + NET reg_rdata[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1194720 1309640 ) N ;
    - reg_rdata[5] + NET reg_rdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1165920 1309640 ) N ;
    - reg_rdata[6] + NET reg_rdata[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1160160 1309640 ) N ;
    - reg_rdata[7] + NET reg_rdata[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1144800 1309640 ) N ;
    - reg_rdata[8] + NET reg_rdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1064160 1309640 ) N ;
    - reg_rdata[9] + NET reg_rdata[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1078560 1309640 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1105440 1309640 ) N ;
    - reg_wdata[0] + NET reg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1088160 1309640 ) N ;
    - reg_wdata[10] + NET reg_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1004640 1309640 ) N ;
    - reg_wdata[11] + NET reg_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1168800 1309640 ) N ;
    - reg_wdata[12] + NET reg_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1164000 1309640 ) N ;
    - reg_wdata[13] + NET reg_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1026720 1309640 ) N ;
    - reg_wdata[14] + NET reg_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1093920 1309640 ) N ;
    - reg_wdata[15] + NET reg_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 996000 1309640 ) N ;
    - reg_wdata[16] + NET reg_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 921120 1309640 ) N ;
    - reg_wdata[17] + NET reg_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 966240 1309640 ) N ;
    - reg_wdata[18] + NET reg_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 920160 1309640 ) N ;
    - reg_wdata[19] + NET reg_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1094880 1309640 ) N ;
    - reg_wdata[1] + NET reg_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1107360 1309640 ) N ;
    - reg_wdata[20] + NET reg_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 995040 1309640 ) N ;
    - reg_wdata[21] + NET reg_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1015200 1309640 ) N ;
    - reg_wdata[22] + NET reg_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1018080 1309640 ) N ;
    - reg_wdata[23] + NET reg_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1042080 1309640 ) N ;
    - reg_wdata[24] + NET reg_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1034400 1309640 ) N ;
    - reg_wdata[25] + NET reg_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1188000 1309640 ) N ;
    - reg_wdata[26] + NET reg_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 942240 1309640 ) N ;
    - reg_wdata[27] + NET reg_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 983520 1309640 ) N ;
    - reg_wdata[28] + NET reg_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 974880 1309640 ) N ;
    - reg_wdata[29] + NET reg_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1195680 1309640 ) N ;
    - reg_wdata[2] + NET reg_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1143840 1309640 ) N ;
    - reg_wdata[30] + NET reg_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1192800 1309640 ) N ;
    - reg_wdata[31] + NET reg_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1163040 1309640 ) N ;
    - reg_wdata[3] + NET reg_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1171680 1309640 ) N ;
    - reg_wdata[4] + NET reg_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1150560 1309640 ) N ;
    - reg_wdata[5] + NET reg_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1157280 1309640 ) N ;
    - reg_wdata[6] + NET reg_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1190880 1309640 ) N ;
    - reg_wdata[7] + NET reg_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1083360 1309640 ) N ;
    - reg_wdata[8] + NET reg_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 993120 1309640 ) N ;
    - reg_wdata[9] + NET reg_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1127520 1309640 ) N ;
    - reg_write + NET reg_write + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1108320 1309640 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1013760 360 ) N ;
    - rst_out_n + NET rst_out_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1099680 360 ) N ;
    - rst_reg_n + NET rst_reg_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1069920 360 ) N ;
    - rst_sample_n + NET rst_sample_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 85920 360 ) N ;
    - sample_i[0] + NET sample_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 260820 ) N ;
    - sample_i[1] + NET sample_i[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 253260 ) N ;
    - sample_i[2] + NET sample_i[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 261660 ) N ;
    - sample_i[3] + NET sample_i[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 269220 ) N ;
    - sample_i[4] + NET sample_i[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 264180 ) N ;
    - sample_i[5] + NET sample_i[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 265860 ) N ;
    - sample_i[6] + NET sample_i[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 255780 ) N ;
    - sample_i[7] + NET sample_i[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 270060 ) N ;
    - sample_i[8] + NET sample_i[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 267540 ) N ;
    - sample_i[9] + NET sample_i[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 257460 ) N ;
    - sample_q[0] + NET sample_q[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 258300 ) N ;
    - sample_q[1] + NET sample_q[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 259980 ) N ;
    - sample_q[2] + NET sample_q[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 249900 ) N ;
    - sample_q[3] + NET sample_q[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 268380 ) N ;
    - sample_q[4] + NET sample_q[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 266700 ) N ;
    - sample_q[5] + NET sample_q[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 265020 ) N ;
    - sample_q[6] + NET sample_q[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 252420 ) N ;
    - sample_q[7] + NET sample_q[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 263340 ) N ;
    - sample_q[8] + NET sample_q[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 262500 ) N ;
    - sample_q[9] + NET sample_q[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 259140 ) N ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 256620 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 150240 360 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 151200 360 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 152160 360 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 153120 360 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 154080 360 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 155040 360 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 156000 360 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 156960 360 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 157920 360 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 821280 360 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 822240 360 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 824160 360 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 825120 360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 827040 360 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 828000 360 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 828960 360 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 826080 360 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 784800 360 ) N ;
END PINS
END DESIGN
