# Cut of the start DEF of the functional ECO for the supply-wire check's bad cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bosham_bas ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 161676 200880 ) ;
VIAS 13 ;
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
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M4 0 + SHAPE STRIPE ( 56652 44064 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 56652 43296 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 56652 42528 ) VIA45_1_2_58_58
      NEW M9 1600 + SHAPE STRIPE ( 138960 2151 ) ( 138960 198729 )
      NEW M9 1600 + SHAPE STRIPE ( 117360 2151 ) ( 117360 198729 )
      NEW M9 1600 + SHAPE STRIPE ( 95760 2151 ) ( 95760 198729 )
      NEW M8 1600 + SHAPE STRIPE ( 4912 182160 ) ( 156656 182160 )
      NEW M8 1600 + SHAPE STRIPE ( 4912 160560 ) ( 156656 160560 )
      NEW M8 1600 + SHAPE STRIPE ( 4912 138960 ) ( 156656 138960 )
      NEW M7 544 + SHAPE STRIPE ( 156384 2913 ) ( 156384 197601 )
      NEW M7 544 + SHAPE STRIPE ( 145584 2913 ) ( 145584 197601 )
      NEW M7 544 + SHAPE STRIPE ( 134784 2913 ) ( 134784 197601 )
      NEW M6 288 + SHAPE STRIPE ( 2592 197457 ) ( 159312 197457 )
      NEW M6 288 + SHAPE STRIPE ( 2592 192057 ) ( 159312 192057 )
      NEW M6 288 + SHAPE STRIPE ( 2592 186657 ) ( 159312 186657 )
      NEW M5 120 + SHAPE STRIPE ( 159252 2544 ) ( 159252 198480 )
      NEW M5 120 + SHAPE STRIPE ( 153852 2544 ) ( 153852 198480 )
      NEW M5 120 + SHAPE STRIPE ( 148452 2544 ) ( 148452 198480 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142884 149850 ) ( 159516 149850 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142884 149310 ) ( 159516 149310 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142884 148770 ) ( 159516 148770 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 149850 ) ( 159516 149850 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 149310 ) ( 159516 149310 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 148770 ) ( 159516 148770 )
      NEW M8 0 + SHAPE STRIPE ( 138960 182160 ) via8_9_1600_1600_14_14_114_114
      NEW M8 0 + SHAPE STRIPE ( 138960 160560 ) via8_9_1600_1600_14_14_114_114
      NEW M8 0 + SHAPE STRIPE ( 138960 138960 ) via8_9_1600_1600_14_14_114_114
      NEW M7 0 + SHAPE STRIPE ( 156384 182160 ) via7_8_544_1600_21_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 156384 160560 ) via7_8_544_1600_21_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 156384 138960 ) via7_8_544_1600_21_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 156384 197457 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 156384 192057 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 156384 186657 ) via6_7_544_288_4_7_78_78
      NEW M5 0 + SHAPE STRIPE ( 159252 197457 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 159252 192057 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 159252 186657 ) via5_6_120_288_1_2_58_322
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
      + ROUTED M4 0 + SHAPE STRIPE ( 56460 43680 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 56460 42912 ) VIA45_1_2_58_58
      NEW M4 0 + SHAPE STRIPE ( 56460 42144 ) VIA45_1_2_58_58
      NEW M9 1600 + SHAPE STRIPE ( 157360 2151 ) ( 157360 198729 )
      NEW M9 1600 + SHAPE STRIPE ( 135760 2151 ) ( 135760 198729 )
      NEW M9 1600 + SHAPE STRIPE ( 114160 2151 ) ( 114160 198729 )
      NEW M8 1600 + SHAPE STRIPE ( 3888 178960 ) ( 158160 178960 )
      NEW M8 1600 + SHAPE STRIPE ( 3888 157360 ) ( 158160 157360 )
      NEW M8 1600 + SHAPE STRIPE ( 3888 135760 ) ( 158160 135760 )
      NEW M7 544 + SHAPE STRIPE ( 155360 2529 ) ( 155360 197217 )
      NEW M7 544 + SHAPE STRIPE ( 144560 2529 ) ( 144560 197217 )
      NEW M7 544 + SHAPE STRIPE ( 133760 2529 ) ( 133760 197217 )
      NEW M6 288 + SHAPE STRIPE ( 2400 197073 ) ( 159120 197073 )
      NEW M6 288 + SHAPE STRIPE ( 2400 191673 ) ( 159120 191673 )
      NEW M6 288 + SHAPE STRIPE ( 2400 186273 ) ( 159120 186273 )
      NEW M5 120 + SHAPE STRIPE ( 159060 2160 ) ( 159060 198096 )
      NEW M5 120 + SHAPE STRIPE ( 153660 2160 ) ( 153660 198096 )
      NEW M5 120 + SHAPE STRIPE ( 148260 2160 ) ( 148260 198096 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142884 149580 ) ( 159516 149580 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142884 149040 ) ( 159516 149040 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 142884 148500 ) ( 159516 148500 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 149580 ) ( 159516 149580 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 149040 ) ( 159516 149040 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 142884 148500 ) ( 159516 148500 )
      NEW M8 0 + SHAPE STRIPE ( 157360 178960 ) via8_9_1600_1600_14_14_114_114
      NEW M8 0 + SHAPE STRIPE ( 157360 157360 ) via8_9_1600_1600_14_14_114_114
      NEW M8 0 + SHAPE STRIPE ( 157360 135760 ) via8_9_1600_1600_14_14_114_114
      NEW M7 0 + SHAPE STRIPE ( 155360 178960 ) via7_8_544_1600_21_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 155360 157360 ) via7_8_544_1600_21_7_78_78
      NEW M7 0 + SHAPE STRIPE ( 155360 135760 ) via7_8_544_1600_21_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 155360 197073 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 155360 191673 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 155360 186273 ) via6_7_544_288_4_7_78_78
      NEW M5 0 + SHAPE STRIPE ( 159060 197073 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 159060 191673 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 159060 186273 ) via5_6_120_288_1_2_58_322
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
