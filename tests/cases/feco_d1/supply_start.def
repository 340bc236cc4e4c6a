# Cut of derivative D1's start DEF for the supply-wire check's bad cases (scripts/cut_supply_def.py)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bosham_bas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 161676 200880 ) ;
VIAS 27 ;
    - via1_2_36882_18_1_1024_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1024  ;
    - via1_2_53730_18_1_1492_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 1492  ;
    - via1_2_72360_18_1_2010_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2010  ;
    - via1_2_157356_18_1_4371_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 4371  ;
    - via1_2_30996_18_1_861_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 861  ;
    - via1_2_16632_18_1_462_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 462  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via7_8_544_2000_26_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 9  + ROWCOL 26 7  ;
    - via7_8_544_288_4_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 11  + ROWCOL 4 7  ;
    - via7_8_544_1328_17_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 24  + ROWCOL 17 7  ;
    - via7_8_544_592_8_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 7  + ROWCOL 8 7  ;
    - via8_9_1600_2000_17_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 68 39 20  + ROWCOL 17 14  ;
    - VIA56_2_2_66_58 + RECT M5 ( -60 -60 ) ( 60 60 ) + RECT M6 ( -52 -73 ) ( 52 73 ) + RECT V5 ( 17 17 ) ( 41 49 ) + RECT V5 ( -41 17 ) ( -17 49 ) + RECT V5 ( 17 -49 ) ( 41 -17 ) + RECT V5 ( -41 -49 ) ( -17 -17 ) ;
    - via6_7_544_147_2_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 18 22 11  + ROWCOL 2 7  ;
    - VIA56_1_2_66_58 + RECT M5 ( -60 -27 ) ( 60 27 ) + RECT M6 ( -52 -34 ) ( 52 34 ) + RECT V5 ( 17 -16 ) ( 41 16 ) + RECT V5 ( -41 -16 ) ( -17 16 ) ;
    - via6_7_544_69_1_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 18 22 11  + ROWCOL 1 7  ;
    - via7_8_544_600_8_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 11  + ROWCOL 8 7  ;
    - via7_8_544_1336_17_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 28  + ROWCOL 17 7  ;
    - VIA56_3_2_66_58 + RECT M5 ( -60 -93 ) ( 60 93 ) + RECT M6 ( -52 -115 ) ( 52 115 ) + RECT V5 ( 17 50 ) ( 41 82 ) + RECT V5 ( -41 50 ) ( -17 82 ) + RECT V5 ( 17 -16 ) ( 41 16 ) + RECT V5 ( -41 -16 ) ( -17 16 ) + RECT V5 ( 17 -82 ) ( 41 -50 )
       + RECT V5 ( -41 -82 ) ( -17 -50 ) ;
    - via6_7_544_231_3_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 21 22 11  + ROWCOL 3 7  ;
    - via7_8_544_1304_17_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 12  + ROWCOL 17 7  ;
    - via5_6_88_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6  + CUTSPACING 34 34  + ENCLOSURE 3 0 0 0  + ROWCOL 1 2  ;
    - via7_8_544_1640_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 24  + ROWCOL 21 7  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 54918 2913 ) ( 54918 43701 )
      NEW M7 544 + SHAPE STRIPE ( 52218 2913 ) ( 52218 43701 )
      NEW M7 544 + SHAPE STRIPE ( 49518 2913 ) ( 49518 43701 )
      NEW M6 288 + SHAPE STRIPE ( 41526 43557 ) ( 57846 43557 )
      NEW M6 288 + SHAPE STRIPE ( 41526 42207 ) ( 57846 42207 )
      NEW M6 288 + SHAPE STRIPE ( 41526 40857 ) ( 57814 40857 )
      NEW M5 120 + SHAPE STRIPE ( 57786 2544 ) ( 57786 44112 )
      NEW M5 120 + SHAPE STRIPE ( 56706 2544 ) ( 56706 44112 )
      NEW M5 120 + SHAPE STRIPE ( 55626 2544 ) ( 55626 44112 )
      NEW M7 0 + SHAPE STRIPE ( 54918 38160 ) via7_8_544_2000_26_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 54918 30960 ) via7_8_544_2000_26_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 54918 23760 ) via7_8_544_2000_26_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 54918 43557 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 54918 42207 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 54918 40857 ) via6_7_544_288_4_7_78_78
      NEW M5 0 + SHAPE STRIPE ( 57786 43557 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 57786 42207 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 57770 40857 ) via5_6_88_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 57786 39507 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 57770 35457 ) via5_6_88_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 57770 30057 ) via5_6_88_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 56706 44064 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 56706 43296 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 56706 42528 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 140755 54864 ) VIA45
      NEW M4 0 + SHAPE STRIPE ( 140755 54096 ) VIA45
      NEW M4 0 + SHAPE STRIPE ( 140755 53328 ) VIA45
      NEW M7 0 + SHAPE STRIPE ( 134676 146492 ) via7_8_544_1336_17_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 90396 146492 ) via7_8_544_1336_17_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 79596 146492 ) via7_8_544_1336_17_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 156384 49066 ) via6_7_544_69_1_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 156276 48887 ) via6_7_544_147_2_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 145584 49066 ) via6_7_544_69_1_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 145476 48887 ) via6_7_544_147_2_7_78_78
      NEW M5 0 + SHAPE STRIPE ( 159252 49066 ) VIA56_1_2_66_58
      NEW M5 0 + SHAPE STRIPE ( 159144 48887 ) VIA56_2_2_66_58
      NEW M5 0 + SHAPE STRIPE ( 158064 48887 ) VIA56_2_2_66_58
      NEW M5 0 + SHAPE STRIPE ( 156984 48887 ) VIA56_2_2_66_58
      NEW M5 0 + SHAPE STRIPE ( 153852 49066 ) VIA56_1_2_66_58
      NEW M5 0 + SHAPE STRIPE ( 148452 49066 ) VIA56_1_2_66_58
      NEW M6 0 + SHAPE STRIPE ( 69984 49066 ) via6_7_544_69_1_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 69066 48887 ) via6_7_544_147_2_7_78_78
      NEW M9 1600 + SHAPE STRIPE ( 138960 2151 ) ( 138960 198729 )
      NEW M9 1600 + SHAPE STRIPE ( 117360 2151 ) ( 117360 198729 )
      NEW M9 1600 + SHAPE STRIPE ( 95760 2151 ) ( 95760 198729 )
      NEW M8 2000 + SHAPE STRIPE ( 4912 196560 ) ( 159248 196560 )
      NEW M8 2000 + SHAPE STRIPE ( 4912 189360 ) ( 159248 189360 )
      NEW M8 2000 + SHAPE STRIPE ( 4912 182160 ) ( 159248 182160 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142884 149850 ) ( 159516 149850 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142884 149310 ) ( 159516 149310 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142884 148770 ) ( 159516 148770 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 149850 ) ( 159516 149850 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 149310 ) ( 159516 149310 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 148770 ) ( 159516 148770 )
      NEW M8 0 + SHAPE STRIPE ( 138960 196560 ) via8_9_1600_2000_17_14_114_114
      NEW M8 0 + SHAPE STRIPE ( 138960 189360 ) via8_9_1600_2000_17_14_114_114
      NEW M8 0 + SHAPE STRIPE ( 138960 182160 ) via8_9_1600_2000_17_14_114_114
      NEW M7 0 + SHAPE STRIPE ( 134784 145456 ) via7_8_544_592_8_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 80784 145456 ) via7_8_544_592_8_7_78_78
      NEW M3 34 + SHAPE DRCFILL ( 159207 149850 ) ( 159297 149850 )
      NEW M3 0 + SHAPE STRIPE ( 159252 149850 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 159252 149850 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 159207 149310 ) ( 159297 149310 )
      NEW M3 0 + SHAPE STRIPE ( 159252 149310 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 159252 149310 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 159207 148770 ) ( 159297 148770 )
      NEW M3 0 + SHAPE STRIPE ( 159252 148770 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 159252 148770 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 151200 149850 ) via1_2_16632_18_1_462_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 151200 149310 ) via1_2_16632_18_1_462_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 151200 148770 ) via1_2_16632_18_1_462_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108702 198450 ) via1_2_30996_18_1_861_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108702 197910 ) via1_2_30996_18_1_861_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108702 197370 ) via1_2_30996_18_1_861_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 20601 198450 ) via1_2_36882_18_1_1024_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 20601 197910 ) via1_2_36882_18_1_1024_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 20601 197370 ) via1_2_36882_18_1_1024_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 29025 154710 ) via1_2_53730_18_1_1492_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 29025 154170 ) via1_2_53730_18_1_1492_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 29025 153630 ) via1_2_53730_18_1_1492_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 38340 149850 ) via1_2_72360_18_1_2010_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 38340 149310 ) via1_2_72360_18_1_2010_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 38340 148770 ) via1_2_72360_18_1_2010_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 80838 143370 ) via1_2_157356_18_1_4371_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 80838 142830 ) via1_2_157356_18_1_4371_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 80838 142290 ) via1_2_157356_18_1_4371_36_36 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 56594 2529 ) ( 56594 43317 )
      NEW M7 544 + SHAPE STRIPE ( 53894 2529 ) ( 53894 43317 )
      NEW M7 544 + SHAPE STRIPE ( 51194 2529 ) ( 51194 43317 )
      NEW M6 288 + SHAPE STRIPE ( 41334 43173 ) ( 57654 43173 )
      NEW M6 288 + SHAPE STRIPE ( 41334 41823 ) ( 57654 41823 )
      NEW M6 288 + SHAPE STRIPE ( 41334 40473 ) ( 57654 40473 )
      NEW M5 120 + SHAPE STRIPE ( 57594 2160 ) ( 57594 43728 )
      NEW M5 120 + SHAPE STRIPE ( 56514 2160 ) ( 56514 43728 )
      NEW M5 120 + SHAPE STRIPE ( 55434 2160 ) ( 55434 43728 )
      NEW M7 0 + SHAPE STRIPE ( 56594 42160 ) via7_8_544_2000_26_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 56594 34960 ) via7_8_544_2000_26_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 56594 27760 ) via7_8_544_2000_26_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 56594 43173 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 56594 41823 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 56594 40473 ) via6_7_544_288_4_7_78_78
      NEW M5 0 + SHAPE STRIPE ( 57594 43173 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 57594 41823 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 57594 40473 ) via5_6_120_288_1_2_58_322
      NEW M4 0 + SHAPE STRIPE ( 57594 43680 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 57594 42912 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 57594 42144 ) VIA45_1_2_58_58
      NEW M7 0 + SHAPE STRIPE ( 48494 157540 ) via7_8_544_1640_21_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 139052 49708 ) via7_8_544_1304_17_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 136352 49708 ) via7_8_544_1304_17_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 133652 49708 ) via7_8_544_1304_17_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 133652 54941 ) via6_7_544_231_3_7_78_78
      NEW M5 0 + SHAPE STRIPE ( 140592 54941 ) VIA56_3_2_66_58
      NEW M5 0 + SHAPE STRIPE ( 139512 54941 ) VIA56_3_2_66_58
      NEW M5 0 + SHAPE STRIPE ( 138432 54941 ) VIA56_3_2_66_58
      NEW M6 0 + SHAPE STRIPE ( 81272 54941 ) via6_7_544_231_3_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 155252 48660 ) via7_8_544_600_8_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 144452 48660 ) via7_8_544_600_8_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 139052 48660 ) via7_8_544_600_8_7_78_78
      NEW M9 1600 + SHAPE STRIPE ( 157360 2151 ) ( 157360 198729 )
      NEW M9 1600 + SHAPE STRIPE ( 135760 2151 ) ( 135760 198729 )
      NEW M9 1600 + SHAPE STRIPE ( 114160 2151 ) ( 114160 198729 )
      NEW M8 2000 + SHAPE STRIPE ( 3888 193360 ) ( 158224 193360 )
      NEW M8 2000 + SHAPE STRIPE ( 3888 186160 ) ( 158224 186160 )
      NEW M8 2000 + SHAPE STRIPE ( 3888 178960 ) ( 158224 178960 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142800 149580 ) ( 159516 149580 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142800 149040 ) ( 159516 149040 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142800 148500 ) ( 159516 148500 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 149580 ) ( 159516 149580 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 149040 ) ( 159516 149040 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 148500 ) ( 159516 148500 )
      NEW M8 0 + SHAPE STRIPE ( 157360 193360 ) via8_9_1600_2000_17_14_114_114
      NEW M8 0 + SHAPE STRIPE ( 157360 186160 ) via8_9_1600_2000_17_14_114_114
      NEW M8 0 + SHAPE STRIPE ( 157360 178960 ) via8_9_1600_2000_17_14_114_114
      NEW M7 0 + SHAPE STRIPE ( 155360 49696 ) via7_8_544_1328_17_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 144560 49696 ) via7_8_544_1328_17_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 68960 49696 ) via7_8_544_1328_17_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 47360 156504 ) via7_8_544_288_4_7_78_78
      NEW M3 34 + SHAPE DRCFILL ( 159015 149580 ) ( 159105 149580 )
      NEW M3 0 + SHAPE STRIPE ( 159060 149580 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 159060 149580 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 159015 149040 ) ( 159105 149040 )
      NEW M3 0 + SHAPE STRIPE ( 159060 149040 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 159060 149040 ) VIA23_1_3_36_36
      NEW M3 34 + SHAPE DRCFILL ( 159015 148500 ) ( 159105 148500 )
      NEW M3 0 + SHAPE STRIPE ( 159060 148500 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 159060 148500 ) VIA23_1_3_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 151200 149580 ) via1_2_16632_18_1_462_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 151200 149040 ) via1_2_16632_18_1_462_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 151200 148500 ) via1_2_16632_18_1_462_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108702 198720 ) via1_2_30996_18_1_861_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108702 198180 ) via1_2_30996_18_1_861_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 108702 197640 ) via1_2_30996_18_1_861_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 20601 198720 ) via1_2_36882_18_1_1024_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 20601 198180 ) via1_2_36882_18_1_1024_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 20601 197640 ) via1_2_36882_18_1_1024_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 29025 154440 ) via1_2_53730_18_1_1492_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 29025 153900 ) via1_2_53730_18_1_1492_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 29025 153360 ) via1_2_53730_18_1_1492_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 38340 149580 ) via1_2_72360_18_1_2010_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 38340 149040 ) via1_2_72360_18_1_2010_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 38340 148500 ) via1_2_72360_18_1_2010_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 80838 143640 ) via1_2_157356_18_1_4371_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 80838 143100 ) via1_2_157356_18_1_4371_36_36
      NEW M1 0 + SHAPE FOLLOWPIN ( 80838 142560 ) via1_2_157356_18_1_4371_36_36 ;
END SPECIALNETS
END DESIGN
