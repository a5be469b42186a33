VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mvr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1500000 1000000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 86940 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 90720 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 94500 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 98280 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 102060 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 105840 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 10080 109620 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 10080 113400 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 10080 117180 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 10080 120960 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 10080 124740 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 10080 128520 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 10080 132300 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 10080 136080 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 10080 139860 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 10080 143640 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 10080 147420 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 10080 151200 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 10080 154980 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 10080 158760 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 10080 162540 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 10080 166320 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 10080 170100 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 10080 173880 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 10080 177660 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 10080 181440 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 10080 185220 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 10080 189000 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 10080 192780 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 10080 196560 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 10080 200340 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 10080 204120 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 10080 207900 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 10080 211680 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 10080 215460 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 10080 219240 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 10080 223020 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 10080 226800 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 10080 230580 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 10080 234360 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 10080 238140 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 10080 241920 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 10080 245700 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 10080 249480 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 10080 253260 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 10080 257040 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 10080 260820 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 10080 264600 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 10080 268380 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 10080 272160 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 10080 275940 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 10080 279720 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 10080 283500 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 10080 287280 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 10080 291060 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 10080 294840 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 10080 298620 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 10080 302400 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 10080 306180 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 10080 309960 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 10080 313740 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 10080 317520 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 10080 321300 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 10080 325080 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 10080 328860 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 10080 332640 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 10080 336420 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 10080 340200 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 10080 343980 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 10080 347760 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 10080 351540 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 10080 355320 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 10080 359100 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 10080 362880 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 10080 366660 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 10080 370440 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 10080 374220 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 10080 378000 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 10080 381780 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 10080 385560 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 10080 389340 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 10080 393120 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 10080 396900 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 10080 400680 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 10080 404460 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 10080 408240 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 10080 412020 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 10080 415800 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 10080 419580 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 10080 423360 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 10080 427140 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 10080 430920 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 10080 434700 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 10080 438480 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 10080 442260 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 10080 446040 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 10080 449820 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 10080 453600 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 10080 457380 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 10080 461160 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 10080 464940 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 10080 468720 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 10080 472500 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 10080 476280 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 10080 480060 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 10080 483840 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 10080 487620 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 10080 491400 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 10080 495180 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 10080 498960 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 10080 502740 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 10080 506520 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 10080 510300 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 10080 514080 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 10080 517860 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 10080 521640 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 10080 525420 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 10080 529200 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 10080 532980 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 10080 536760 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 10080 540540 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 10080 544320 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 10080 548100 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 10080 551880 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 10080 555660 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 10080 559440 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 10080 563220 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 10080 567000 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 10080 570780 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 10080 574560 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 10080 578340 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 10080 582120 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 10080 585900 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 10080 589680 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 10080 593460 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 10080 597240 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 10080 601020 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 10080 604800 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 10080 608580 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 10080 612360 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 10080 616140 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 10080 619920 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 10080 623700 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 10080 627480 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 10080 631260 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 10080 635040 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 10080 638820 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 10080 642600 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 10080 646380 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 10080 650160 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 10080 653940 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 10080 657720 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 10080 661500 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 10080 665280 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 10080 669060 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 10080 672840 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 10080 676620 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 10080 680400 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 10080 684180 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 10080 687960 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 10080 691740 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 10080 695520 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 10080 699300 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 10080 703080 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 10080 706860 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 10080 710640 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 10080 714420 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 10080 718200 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 10080 721980 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 10080 725760 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 10080 729540 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 10080 733320 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 10080 737100 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 10080 740880 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 10080 744660 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 10080 748440 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 10080 752220 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 10080 756000 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 10080 759780 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 10080 763560 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 10080 767340 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 10080 771120 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 10080 774900 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 10080 778680 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 10080 782460 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 10080 786240 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 10080 790020 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 10080 793800 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 10080 797580 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 10080 801360 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 10080 805140 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 10080 808920 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 10080 812700 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 10080 816480 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 10080 820260 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 10080 824040 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 10080 827820 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 10080 831600 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 10080 835380 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 10080 839160 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 10080 842940 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 10080 846720 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 10080 850500 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 10080 854280 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 10080 858060 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 10080 861840 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 10080 865620 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 10080 869400 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 10080 873180 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 10080 876960 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 10080 880740 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 10080 884520 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 10080 888300 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 10080 892080 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 10080 895860 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 10080 899640 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 10080 903420 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 10080 907200 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 10080 910980 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 10080 914760 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 10080 918540 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 10080 922320 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 10080 926100 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 10080 929880 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 10080 933660 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 10080 937440 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 10080 941220 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 10080 945000 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 10080 948780 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 10080 952560 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 10080 956340 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 10080 960120 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 10080 963900 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 10080 967680 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 10080 971460 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 10080 975240 FS DO 3083 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 10080 979020 N DO 3083 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 10080 982800 FS DO 3083 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
- u_lane_0.u_window.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 10080 105840 ) E ;
- u_lane_1.u_window.u_sram RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 600000 105840 ) W ;
END COMPONENTS
PINS 4 ;
- north_ref_valid + NET north_ref_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + PLACED ( 750000 500 ) N ;
- south_valid + NET south_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal2 ( -150 -500 ) ( 150 500 ) + PLACED ( 760080 500 ) N ;
- pass_w_valid + NET pass_w_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 20160 ) N ;
- pass_e_valid + NET pass_e_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -500 -150 ) ( 500 150 ) + PLACED ( 1499500 20580 ) N ;
END PINS
NETS 4 ;
- north_ref_valid ( PIN north_ref_valid ) ;
- south_valid ( PIN south_valid ) ;
- pass_w_valid ( PIN pass_w_valid ) ;
- pass_e_valid ( PIN pass_e_valid ) ;
END NETS
END DESIGN
