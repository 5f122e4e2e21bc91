Worst paths of run signoff_r15
==============================

Excerpts of sign-off's own timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt of the run's folder) on the layout of run signoff_r15: the path with the least setup slack of each mode at the slow corner and the path with the least hold slack at the fast corner, as the reports give them. Each excerpt is written by ``scripts/worst_paths.py`` from its report; the reports themselves are not committed.

func, setup, slow_1p08V_125C
----------------------------

::

   Startpoint: pix_in_sof (input port clocked by pix_clk)
   Endpoint: u_pixel_input/processing$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.6403    0.0540    0.0254    0.0254 ^ pix_clk (in)
        1  117.8923    0.0632    0.1336    0.1591 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  135.9965    0.0667    0.1753    0.3344 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   27.7603    0.1237    0.3208    0.6552 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   36.2914    0.0508    0.1693    0.8245 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        2  114.5224    0.0580    0.1297    0.9542 ^ pix_clk_south/X (sg13g2_buf_16)
        1    8.8271    0.0308    0.1763    1.1305 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   62.9673    0.0671    0.1330    1.2634 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1  109.9299    0.1062    0.1754    1.4389 ^ clkbuf_1_0_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   92.1483    0.0919    0.2219    1.6607 ^ clkbuf_1_0_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   60.3420    0.0668    0.1752    1.8359 ^ clkbuf_3_0_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4  100.4505    0.0976    0.1830    2.0189 ^ clkbuf_4_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   57.8303    0.0648    0.1817    2.2006 ^ clkbuf_6_4__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   43.9609    0.0912    0.2026    2.4031 ^ clkbuf_leaf_97_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0913    0.0030    2.4062 ^ u_line_0/read_data[36]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 3.9000    6.3062 ^ input external delay
        1   91.1077    0.1667    0.1313    6.4375 ^ pix_in_sof (in)
        2   31.7856    0.0403    0.1766    6.6141 ^ input8725/X (sg13g2_buf_16)
        2   13.3485    0.0207    0.0379    6.6520 v u_pixel_input/_1188_/Y (sg13g2_inv_8)
        2    8.1341    0.0925    0.0971    6.7491 ^ u_pixel_input/_1191_/Y (sg13g2_nor2_2)
        2    6.4821    0.1001    0.1181    6.8673 v u_pixel_input/_1192_/Y (sg13g2_o21ai_1)
        1   11.7192    0.0497    0.1644    7.0316 v u_pixel_input/rebuffer25104/X (sg13g2_buf_2)
        1    2.8537    0.0267    0.1171    7.1487 v u_pixel_input/rebuffer23156/X (sg13g2_buf_8)
        1    3.8623    0.0357    0.0986    7.2472 v u_pixel_input/rebuffer23148/X (sg13g2_buf_1)
        1    6.5832    0.0483    0.1148    7.3620 v u_pixel_input/rebuffer23147/X (sg13g2_buf_1)
        1    7.2934    0.0520    0.1246    7.4866 v u_pixel_input/rebuffer23146/X (sg13g2_buf_1)
        1    5.6095    0.0441    0.1193    7.6059 v u_pixel_input/rebuffer23145/X (sg13g2_buf_1)
        1    7.7311    0.0539    0.1241    7.7300 v u_pixel_input/rebuffer23144/X (sg13g2_buf_1)
        1    9.6576    0.0442    0.1349    7.8649 v u_pixel_input/rebuffer23143/X (sg13g2_buf_2)
        1    8.6976    0.0420    0.1274    7.9924 v u_pixel_input/rebuffer23142/X (sg13g2_buf_2)
        1    7.1747    0.0513    0.1209    8.1133 v u_pixel_input/rebuffer23141/X (sg13g2_buf_1)
        1    5.1118    0.0418    0.1169    8.2302 v u_pixel_input/rebuffer23140/X (sg13g2_buf_1)
        1    7.2779    0.0518    0.1211    8.3513 v u_pixel_input/rebuffer23139/X (sg13g2_buf_1)
        1    3.9404    0.0366    0.1123    8.4636 v u_pixel_input/rebuffer23138/X (sg13g2_buf_1)
        1    6.4615    0.0478    0.1149    8.5785 v u_pixel_input/rebuffer23137/X (sg13g2_buf_1)
        1    6.0035    0.0458    0.1190    8.6974 v u_pixel_input/rebuffer23136/X (sg13g2_buf_1)
        1    4.1963    0.0376    0.1102    8.8076 v u_pixel_input/rebuffer23135/X (sg13g2_buf_1)
        1    5.0002    0.0410    0.1091    8.9168 v u_pixel_input/rebuffer23134/X (sg13g2_buf_1)
        1    4.6021    0.0392    0.1092    9.0260 v u_pixel_input/rebuffer23133/X (sg13g2_buf_1)
        1    5.2392    0.0421    0.1113    9.1373 v u_pixel_input/rebuffer23132/X (sg13g2_buf_1)
        1    3.5773    0.0348    0.1056    9.2428 v u_pixel_input/rebuffer23131/X (sg13g2_buf_1)
        1    4.0940    0.0369    0.1038    9.3466 v u_pixel_input/rebuffer23130/X (sg13g2_buf_1)
        1    4.6906    0.0396    0.1074    9.4540 v u_pixel_input/rebuffer23129/X (sg13g2_buf_1)
        1    3.7652    0.0355    0.1052    9.5593 v u_pixel_input/rebuffer23128/X (sg13g2_buf_1)
        1    4.0507    0.0367    0.1040    9.6633 v u_pixel_input/rebuffer23127/X (sg13g2_buf_1)
        1    3.4746    0.0342    0.1023    9.7656 v u_pixel_input/rebuffer23126/X (sg13g2_buf_1)
        1    3.8882    0.0360    0.1025    9.8681 v u_pixel_input/rebuffer23125/X (sg13g2_buf_1)
        1    3.9336    0.0362    0.1037    9.9718 v u_pixel_input/place18393/X (sg13g2_buf_1)
        1    3.8399    0.0940    0.1294   10.1012 v u_pixel_input/_2249_/Y (sg13g2_nand2b_1)
        1    7.7185    0.1730    0.1104   10.2116 ^ u_pixel_input/_2250_/Y (sg13g2_o21ai_1)
                       0.1730    0.0005   10.2121 ^ u_pixel_input/processing$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                          10.2121   data arrival time
                                 8.6900    8.6900   clock pix_clk (rise edge)
                                 0.0000    8.6900   clock source latency
        1   18.6403    0.0540    0.0230    8.7130 ^ pix_clk (in)
        1  117.8923    0.0632    0.1209    8.8339 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  135.9965    0.0667    0.1586    8.9925 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   27.7603    0.1120    0.2903    9.2828 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  130.6898    0.0654    0.1509    9.4337 ^ pix_clk_north/X (sg13g2_buf_16)
        1    9.3425    0.0319    0.1703    9.6041 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   65.7718    0.0692    0.1229    9.7270 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   72.8062    0.0761    0.1455    9.8724 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   96.0018    0.0945    0.1755   10.0479 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   49.1459    0.0585    0.1591   10.2070 ^ clkbuf_3_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  154.1375    0.1384    0.1922   10.3992 ^ clkbuf_3_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        2   28.8079    0.0467    0.1621   10.5613 ^ clkbuf_6_3_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   54.8239    0.0613    0.1256   10.6868 ^ clkbuf_7_7__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8   36.4809    0.0802    0.1742   10.8611 ^ clkbuf_leaf_30_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0803    0.0022   10.8632 ^ u_pixel_input/processing$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   10.6032   clock uncertainty
                                 0.0000   10.6032   clock reconvergence pessimism
                                -0.3591   10.2442   library setup time
                                          10.2442   data required time
   -------------------------------------------------------------------------------------
                                          10.2442   data required time
                                         -10.2121   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0321   slack (MET)

func, hold, fast_1p32V_m40C
---------------------------

::

   Startpoint: u_motion_detect/motion_0_address[2]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by pix_clk)
   Endpoint: u_motion_1/u_macro
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.5210    0.0237    0.0110    0.0110 ^ pix_clk (in)
        1   98.5047    0.0198    0.0463    0.0573 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  107.8052    0.0200    0.0728    0.1301 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   30.6346    0.0516    0.1419    0.2720 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   40.2647    0.0230    0.0604    0.3323 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        2   94.1922    0.0185    0.0467    0.3790 ^ pix_clk_south/X (sg13g2_buf_16)
        1    9.8835    0.0150    0.0823    0.4613 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   55.3702    0.0263    0.0496    0.5110 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   57.6523    0.0266    0.0552    0.5662 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   87.4532    0.0376    0.0718    0.6379 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   45.6069    0.0236    0.0618    0.6997 ^ clkbuf_3_4_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   74.8177    0.0332    0.0624    0.7621 ^ clkbuf_4_8_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   55.7834    0.0272    0.0655    0.8276 ^ clkbuf_6_35__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   46.6232    0.0411    0.0773    0.9049 ^ clkbuf_leaf_329_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0416    0.0034    0.9083 ^ u_motion_detect/motion_0_address[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        4   50.0903    0.1357    0.2125    1.1208 ^ u_motion_detect/motion_0_address[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   53.2469    0.1432    0.1540    1.2748 ^ place20879/X (sg13g2_buf_1)
        1   47.1315    0.0687    0.1266    1.4014 ^ u_motion_1/place20878/X (sg13g2_buf_2)
                       0.0934    0.0073    1.4087 ^ u_motion_1/u_macro/A_ADDR[2] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.4087   data arrival time
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.5210    0.0237    0.0122    0.0122 ^ pix_clk (in)
        1   98.5047    0.0198    0.0511    0.0633 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  107.8052    0.0200    0.0805    0.1438 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   30.6346    0.0573    0.1568    0.3006 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   40.2647    0.0233    0.0690    0.3696 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        2   94.1922    0.0185    0.0517    0.4213 ^ pix_clk_south/X (sg13g2_buf_16)
        1   10.0850    0.0192    0.0733    0.4946 ^ macro_south_delay_0/X (sg13g2_buf_4)
        1   17.7666    0.0152    0.0476    0.5422 ^ delaybuf_8_pix_clk/X (sg13g2_buf_8)
        1   25.3731    0.0171    0.0491    0.5913 ^ delaybuf_9_pix_clk/X (sg13g2_buf_8)
        1   21.2366    0.0161    0.0503    0.6416 ^ delaybuf_10_pix_clk/X (sg13g2_buf_8)
        1   20.9310    0.0160    0.0499    0.6914 ^ delaybuf_11_pix_clk/X (sg13g2_buf_8)
        1   21.1351    0.0160    0.0494    0.7408 ^ delaybuf_12_pix_clk/X (sg13g2_buf_8)
        2   69.0691    0.0305    0.0592    0.8000 ^ clkbuf_0_pix_clk_south_clock/X (sg13g2_buf_8)
        2  201.7712    0.0309    0.0693    0.8693 ^ clkbuf_1_0_0_pix_clk_south_clock/X (sg13g2_buf_16)
        4  137.9502    0.0564    0.1470    1.0163 ^ clkbuf_leaf_0_pix_clk_south_clock/X (sg13g2_buf_8)
                       0.0879    0.0179    1.0343 ^ u_motion_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.0843   clock uncertainty
                                -0.0423    1.0420   clock reconvergence pessimism
                                 0.3325    1.3744   library hold time
                                           1.3744   data required time
   -------------------------------------------------------------------------------------
                                           1.3744   data required time
                                          -1.4087   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0342   slack (MET)

shift, setup, slow_1p08V_125C
-----------------------------

::

   Startpoint: pix_rst_n (input port clocked by tck)
   Endpoint: u_blend/in_flush$_DFF_PN0_
             (recovery check against rising-edge clock tck)
   Path Group: asynchronous
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   21.5250    0.0578    0.0296    0.0296 ^ tck (in)
        3  214.9010    0.0947    0.1440    0.1736 ^ tck_pin/X (sg13g2_buf_16)
        1  165.4856    0.0768    0.2633    0.4369 ^ tck_repeater/X (sg13g2_buf_16)
        2   27.7603    0.1237    0.3569    0.7939 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  130.6898    0.0659    0.1723    0.9661 ^ pix_clk_north/X (sg13g2_buf_16)
        1    9.3425    0.0319    0.1884    1.1546 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   65.7718    0.0692    0.1359    1.2904 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   72.8062    0.0761    0.1608    1.4512 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   96.0018    0.0945    0.1939    1.6451 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   41.8927    0.0530    0.1708    1.8159 ^ clkbuf_3_3_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  159.8738    0.1441    0.2065    2.0224 ^ clkbuf_3_3_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        2   36.2017    0.0520    0.1996    2.2221 ^ clkbuf_6_27_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   48.6576    0.0569    0.1405    2.3626 ^ clkbuf_7_54__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8   35.0652    0.0780    0.1850    2.5476 ^ clkbuf_leaf_214_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0781    0.0019    2.5495 ^ u_lag_removal/g_update[0].decayed_high_8[22]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                20.0000   22.5495 ^ input external delay
        6   87.5008    0.1584    0.1166   22.6660 ^ pix_rst_n (in)
        1   34.3321    0.2381    0.8263   23.4923 ^ hold25210/X (sg13g2_dlygate4sd3_1)
        3  140.6218    0.1336    0.2644   23.7567 ^ wire17544/X (sg13g2_buf_8)
        1    5.4296    0.0867    0.1525   23.9093 v u_pix_reset_sync/_6_/Y (sg13g2_nand2_2)
       10  259.8033    0.8281    0.6164   24.5256 ^ u_pix_reset_sync/_7_/Y (sg13g2_nand2_2)
        6   83.0628    0.2756    0.5615   25.0871 ^ place19199/X (sg13g2_buf_2)
        7   72.8097    0.4654    0.5268   25.6139 ^ place19198/X (sg13g2_buf_1)
        7   63.6555    0.2133    0.4297   26.0436 ^ place19197/X (sg13g2_buf_2)
        7   44.8920    0.2910    0.3800   26.4236 ^ place19189/X (sg13g2_buf_1)
        8   52.7553    0.3399    0.4308   26.8544 ^ place19188/X (sg13g2_buf_1)
        6   33.8813    0.2235    0.3642   27.2186 ^ place19187/X (sg13g2_buf_1)
        8   52.0051    0.3353    0.4061   27.6247 ^ place19186/X (sg13g2_buf_1)
                       0.3354    0.0045   27.6293 ^ u_blend/in_flush$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                          27.6293   data arrival time
                                40.0000   40.0000   clock tck (rise edge)
                                 0.0000   40.0000   clock source latency
        1   21.5250    0.0578    0.0268   40.0268 ^ tck (in)
        3  214.9010    0.0947    0.1303   40.1571 ^ tck_pin/X (sg13g2_buf_16)
        1  165.4856    0.0768    0.2382   40.3953 ^ tck_repeater/X (sg13g2_buf_16)
        2   27.7603    0.1120    0.3229   40.7183 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   36.2914    0.0502    0.1484   40.8666 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        2  114.5224    0.0579    0.1170   40.9837 ^ pix_clk_south/X (sg13g2_buf_16)
        1    8.8271    0.0308    0.1595   41.1431 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   62.9673    0.0671    0.1203   41.2635 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   69.6237    0.0736    0.1438   41.4072 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   96.2964    0.0939    0.1750   41.5822 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   50.5413    0.0595    0.1538   41.7360 ^ clkbuf_3_4_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   80.2149    0.0818    0.1510   41.8870 ^ clkbuf_4_8_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   61.3570    0.0670    0.1565   42.0435 ^ clkbuf_6_35__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   41.3039    0.0873    0.1832   42.2267 ^ clkbuf_leaf_332_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0874    0.0025   42.2292 ^ u_blend/in_flush$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   41.9692   clock uncertainty
                                 0.0000   41.9692   clock reconvergence pessimism
                                -0.3131   41.6561   library recovery time
                                          41.6561   data required time
   -------------------------------------------------------------------------------------
                                          41.6561   data required time
                                         -27.6293   data arrival time
   -------------------------------------------------------------------------------------
                                          14.0269   slack (MET)

shift, hold, fast_1p32V_m40C
----------------------------

::

   Startpoint: u_motion_detect/motion_0_address[2]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by tck)
   Endpoint: u_motion_1/u_macro (rising edge-triggered flip-flop clocked by tck)
   Path Group: tck
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.7875    0.0250    0.0125    0.0125 ^ tck (in)
        3  177.2506    0.0214    0.0478    0.0603 ^ tck_pin/X (sg13g2_buf_16)
        1  130.9982    0.0244    0.1248    0.1851 ^ tck_repeater/X (sg13g2_buf_16)
        2   30.6346    0.0516    0.1644    0.3495 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   40.2647    0.0230    0.0604    0.4098 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        2   94.1922    0.0185    0.0467    0.4565 ^ pix_clk_south/X (sg13g2_buf_16)
        1    9.8835    0.0150    0.0823    0.5388 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   55.3702    0.0263    0.0496    0.5885 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   57.6523    0.0266    0.0552    0.6437 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   87.4532    0.0376    0.0718    0.7154 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   45.6069    0.0236    0.0618    0.7772 ^ clkbuf_3_4_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   74.8177    0.0332    0.0624    0.8396 ^ clkbuf_4_8_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   55.7834    0.0272    0.0655    0.9051 ^ clkbuf_6_35__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   46.6232    0.0411    0.0773    0.9824 ^ clkbuf_leaf_329_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0416    0.0034    0.9858 ^ u_motion_detect/motion_0_address[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        4   50.0903    0.1357    0.2125    1.1983 ^ u_motion_detect/motion_0_address[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   53.2469    0.1432    0.1540    1.3523 ^ place20879/X (sg13g2_buf_1)
        1   47.1315    0.0687    0.1266    1.4788 ^ u_motion_1/place20878/X (sg13g2_buf_2)
                       0.0934    0.0073    1.4861 ^ u_motion_1/u_macro/A_ADDR[2] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.4861   data arrival time
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.7875    0.0250    0.0138    0.0138 ^ tck (in)
        3  177.2506    0.0214    0.0528    0.0666 ^ tck_pin/X (sg13g2_buf_16)
        1  130.9982    0.0244    0.1380    0.2046 ^ tck_repeater/X (sg13g2_buf_16)
        2   30.6346    0.0573    0.1817    0.3863 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   40.2647    0.0233    0.0690    0.4553 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        2   94.1922    0.0185    0.0517    0.5069 ^ pix_clk_south/X (sg13g2_buf_16)
        1   10.0850    0.0192    0.0733    0.5802 ^ macro_south_delay_0/X (sg13g2_buf_4)
        1   17.7666    0.0152    0.0476    0.6278 ^ delaybuf_8_pix_clk/X (sg13g2_buf_8)
        1   25.3731    0.0171    0.0491    0.6769 ^ delaybuf_9_pix_clk/X (sg13g2_buf_8)
        1   21.2366    0.0161    0.0503    0.7272 ^ delaybuf_10_pix_clk/X (sg13g2_buf_8)
        1   20.9310    0.0160    0.0499    0.7771 ^ delaybuf_11_pix_clk/X (sg13g2_buf_8)
        1   21.1351    0.0160    0.0494    0.8265 ^ delaybuf_12_pix_clk/X (sg13g2_buf_8)
        2   69.0691    0.0305    0.0592    0.8857 ^ clkbuf_0_pix_clk_south_clock/X (sg13g2_buf_8)
        2  201.7712    0.0309    0.0693    0.9550 ^ clkbuf_1_0_0_pix_clk_south_clock/X (sg13g2_buf_16)
        4  137.9502    0.0564    0.1470    1.1020 ^ clkbuf_leaf_0_pix_clk_south_clock/X (sg13g2_buf_8)
                       0.0879    0.0179    1.1199 ^ u_motion_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.1699   clock uncertainty
                                -0.0504    1.1195   clock reconvergence pessimism
                                 0.3325    1.4519   library hold time
                                           1.4519   data required time
   -------------------------------------------------------------------------------------
                                           1.4519   data required time
                                          -1.4861   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0342   slack (MET)
