Worst paths of run signoff_r14
==============================

Excerpts of sign-off's own timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt of the run's folder) on the layout of run signoff_r14: the path with the least setup slack of each mode at the slow corner and the path with the least hold slack at the fast corner, as the reports give them. Each excerpt is written by ``scripts/worst_paths.py`` from its report; the reports themselves are not committed.

func, setup, slow_1p08V_125C
----------------------------

::

   Startpoint: pix_in_sof (input port clocked by pix_clk)
   Endpoint: u_state_store/unserved[10]$_DFFE_PN0P_
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.6401    0.0540    0.0254    0.0254 ^ pix_clk (in)
        1  117.8735    0.0632    0.1336    0.1591 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  135.9965    0.0667    0.1753    0.3343 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   27.7758    0.1237    0.3209    0.6552 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    8.7570    0.0325    0.1521    0.8073 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        2   25.4575    0.0401    0.1116    0.9189 ^ delaybuf_21_pix_clk/X (sg13g2_buf_8)
        2  114.4241    0.0577    0.1229    1.0418 ^ pix_clk_south/X (sg13g2_buf_16)
        1    8.9759    0.0309    0.1762    1.2180 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   62.9327    0.0670    0.1330    1.3510 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   69.6237    0.0736    0.1589    1.5099 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   96.3478    0.0939    0.1935    1.7034 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   63.3892    0.0692    0.1773    1.8807 ^ clkbuf_3_5_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   73.4144    0.0758    0.1724    2.0531 ^ clkbuf_4_10_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   83.0126    0.0837    0.1759    2.2290 ^ clkbuf_6_42__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   43.9618    0.0914    0.2178    2.4468 ^ clkbuf_leaf_272_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0915    0.0029    2.4497 ^ u_motion_detect/prev_delay[109]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 3.9000    6.3497 ^ input external delay
        1   91.0957    0.1667    0.1313    6.4810 ^ pix_in_sof (in)
        2   31.7856    0.0403    0.1766    6.6576 ^ input8725/X (sg13g2_buf_16)
        2   12.9357    0.0205    0.0377    6.6953 v u_pixel_input/_1188_/Y (sg13g2_inv_8)
        2    8.5424    0.0944    0.0989    6.7942 ^ u_pixel_input/_1191_/Y (sg13g2_nor2_2)
        2    6.2440    0.0980    0.1171    6.9113 v u_pixel_input/_1192_/Y (sg13g2_o21ai_1)
        1    5.7427    0.1379    0.1001    7.0114 ^ u_pixel_input/_1193_/Y (sg13g2_o21ai_1)
        2    6.7205    0.0972    0.1361    7.1475 v u_pixel_input/_1198_/Y (sg13g2_nand2_1)
        1   15.9648    0.2820    0.1621    7.3096 ^ u_pixel_input/_1242_/Y (sg13g2_o21ai_1)
        2   62.7471    0.0762    0.2453    7.5549 ^ u_state_store/place17827/X (sg13g2_buf_8)
        2   16.3639    0.0294    0.0600    7.6149 v u_state_store/_4760_/Y (sg13g2_inv_8)
        2   16.2479    0.1073    0.2238    7.8387 v u_state_store/_7342_/X (sg13g2_a21o_1)
        3   17.1828    0.1504    0.1807    8.0194 ^ u_state_store/_7343_/Y (sg13g2_a21oi_2)
        2    5.6763    0.1306    0.1951    8.2145 ^ u_state_store/_7348_/Y (sg13g2_xnor2_1)
        2    6.9889    0.0917    0.1457    8.3602 v u_state_store/_7349_/Y (sg13g2_nand2_1)
        2    8.0911    0.1846    0.1117    8.4719 ^ u_state_store/_7392_/Y (sg13g2_o21ai_1)
        2   16.7870    0.0822    0.2597    8.7316 ^ u_state_store/_7394_/X (sg13g2_and2_2)
        2   11.3937    0.0806    0.1088    8.8405 v u_state_store/_7395_/Y (sg13g2_nand2_2)
        2   11.9855    0.2264    0.2433    9.0837 ^ u_state_store/_7419_/Y (sg13g2_o21ai_1)
        2   10.2523    0.0996    0.1457    9.2294 v u_state_store/_7422_/Y (sg13g2_nand2_2)
        2   11.8130    0.1073    0.1346    9.3640 ^ u_state_store/_9235_/Y (sg13g2_nor2_2)
        1    3.3295    0.0652    0.0993    9.4633 v u_state_store/_9237_/Y (sg13g2_nand2_1)
        2   20.0412    0.3422    0.1686    9.6319 ^ u_state_store/_9238_/Y (sg13g2_o21ai_1)
        1    3.6207    0.0509    0.2163    9.8482 ^ u_state_store/place17564/X (sg13g2_buf_1)
        1    2.9391    0.0689    0.0902    9.9384 v u_state_store/_9240_/Y (sg13g2_o21ai_1)
        1    4.5383    0.0498    0.2019   10.1403 v u_state_store/_9241_/X (sg13g2_a21o_1)
        1    3.4663    0.1438    0.0653   10.2057 ^ u_state_store/_9242_/Y (sg13g2_o21ai_1)
                       0.1438    0.0003   10.2059 ^ u_state_store/unserved[10]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                          10.2059   data arrival time
                                 8.6900    8.6900   clock pix_clk (rise edge)
                                 0.0000    8.6900   clock source latency
        1   18.6401    0.0540    0.0230    8.7130 ^ pix_clk (in)
        1  117.8735    0.0632    0.1209    8.8339 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  135.9965    0.0667    0.1586    8.9925 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   27.7758    0.1120    0.2903    9.2828 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  130.7721    0.0654    0.1510    9.4338 ^ pix_clk_north/X (sg13g2_buf_16)
        1    9.4625    0.0320    0.1705    9.6043 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   65.7841    0.0692    0.1230    9.7272 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   72.8062    0.0761    0.1455    9.8727 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   96.0018    0.0945    0.1755   10.0482 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   58.0425    0.0653    0.1617   10.2099 ^ clkbuf_3_2_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  172.9971    0.0874    0.1574   10.3672 ^ clkbuf_3_2_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   38.3337    0.0505    0.1462   10.5134 ^ clkbuf_6_22_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   59.8436    0.0651    0.1316   10.6450 ^ clkbuf_7_45__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        6   37.8642    0.0822    0.1755   10.8206 ^ clkbuf_leaf_114_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0822    0.0016   10.8222 ^ u_state_store/unserved[10]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   10.5622   clock uncertainty
                                 0.0000   10.5622   clock reconvergence pessimism
                                -0.3486   10.2135   library setup time
                                          10.2135   data required time
   -------------------------------------------------------------------------------------
                                          10.2135   data required time
                                         -10.2059   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0076   slack (MET)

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
        1   20.5208    0.0237    0.0110    0.0110 ^ pix_clk (in)
        1   98.4899    0.0198    0.0463    0.0573 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  107.8052    0.0200    0.0728    0.1301 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   30.6468    0.0516    0.1419    0.2720 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    9.8284    0.0146    0.0533    0.3253 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        2   28.8253    0.0181    0.0441    0.3694 ^ delaybuf_21_pix_clk/X (sg13g2_buf_8)
        2   94.1150    0.0182    0.0445    0.4139 ^ pix_clk_south/X (sg13g2_buf_16)
        1   10.0004    0.0150    0.0823    0.4962 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   55.3430    0.0263    0.0496    0.5459 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   57.6523    0.0266    0.0552    0.6010 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   87.4936    0.0376    0.0718    0.6728 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   45.6069    0.0236    0.0618    0.7346 ^ clkbuf_3_4_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   74.8177    0.0332    0.0624    0.7970 ^ clkbuf_4_8_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   55.7819    0.0272    0.0655    0.8625 ^ clkbuf_6_35__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   46.6232    0.0411    0.0773    0.9398 ^ clkbuf_leaf_329_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0416    0.0034    0.9432 ^ u_motion_detect/motion_0_address[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        4   50.0784    0.1357    0.2125    1.1557 ^ u_motion_detect/motion_0_address[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   53.2391    0.1432    0.1540    1.3096 ^ place20879/X (sg13g2_buf_1)
        1   47.1595    0.0687    0.1266    1.4362 ^ u_motion_1/place20878/X (sg13g2_buf_2)
                       0.0934    0.0073    1.4435 ^ u_motion_1/u_macro/A_ADDR[2] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.4435   data arrival time
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.5208    0.0237    0.0122    0.0122 ^ pix_clk (in)
        1   98.4899    0.0198    0.0511    0.0633 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  107.8052    0.0200    0.0805    0.1438 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   30.6468    0.0573    0.1568    0.3006 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    9.8284    0.0149    0.0612    0.3618 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        2   28.8253    0.0181    0.0488    0.4107 ^ delaybuf_21_pix_clk/X (sg13g2_buf_8)
        2   94.1150    0.0182    0.0492    0.4599 ^ pix_clk_south/X (sg13g2_buf_16)
        1   10.0850    0.0192    0.0732    0.5330 ^ macro_south_delay_0/X (sg13g2_buf_4)
        1   17.9532    0.0153    0.0477    0.5807 ^ delaybuf_8_pix_clk/X (sg13g2_buf_8)
        1   25.4215    0.0171    0.0490    0.6297 ^ delaybuf_9_pix_clk/X (sg13g2_buf_8)
        1   21.2274    0.0161    0.0503    0.6800 ^ delaybuf_10_pix_clk/X (sg13g2_buf_8)
        1   20.7244    0.0159    0.0498    0.7299 ^ delaybuf_11_pix_clk/X (sg13g2_buf_8)
        1   21.1023    0.0160    0.0493    0.7792 ^ delaybuf_12_pix_clk/X (sg13g2_buf_8)
        2   69.0441    0.0305    0.0592    0.8384 ^ clkbuf_0_pix_clk_south_clock/X (sg13g2_buf_8)
        2  201.6053    0.0309    0.0693    0.9077 ^ clkbuf_1_0_0_pix_clk_south_clock/X (sg13g2_buf_16)
        4  138.5448    0.0566    0.1469    1.0546 ^ clkbuf_leaf_0_pix_clk_south_clock/X (sg13g2_buf_8)
                       0.0882    0.0180    1.0726 ^ u_motion_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.1226   clock uncertainty
                                -0.0460    1.0766   clock reconvergence pessimism
                                 0.3327    1.4093   library hold time
                                           1.4093   data required time
   -------------------------------------------------------------------------------------
                                           1.4093   data required time
                                          -1.4435   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0342   slack (MET)

shift, setup, slow_1p08V_125C
-----------------------------

::

   Startpoint: pix_rst_n (input port clocked by tck)
   Endpoint: u_state_store/skip_paid[3]$_DFF_PN0_
             (recovery check against rising-edge clock tck)
   Path Group: asynchronous
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   21.5250    0.0578    0.0296    0.0296 ^ tck (in)
        3  214.3132    0.0945    0.1440    0.1736 ^ tck_pin/X (sg13g2_buf_16)
        1  167.2360    0.0776    0.2630    0.4366 ^ tck_repeater/X (sg13g2_buf_16)
        2   27.7758    0.1237    0.3579    0.7946 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  130.7721    0.0660    0.1723    0.9668 ^ pix_clk_north/X (sg13g2_buf_16)
        1    9.4625    0.0320    0.1886    1.1554 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   65.7841    0.0692    0.1359    1.2914 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   72.8062    0.0761    0.1608    1.4521 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   96.0018    0.0945    0.1939    1.6461 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   70.5796    0.0748    0.1872    1.8333 ^ clkbuf_3_1_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  239.6165    0.1140    0.2001    2.0334 ^ clkbuf_3_1_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   56.6688    0.0646    0.1848    2.2182 ^ clkbuf_6_8_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   65.6325    0.0698    0.1589    2.3771 ^ clkbuf_7_17__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8   46.4724    0.0956    0.2098    2.5869 ^ clkbuf_leaf_600_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0959    0.0037    2.5906 ^ u_state_store/state_lo_1_write_data[7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                20.0000   22.5906 ^ input external delay
        6   51.1095    0.1020    0.0705   22.6611 ^ pix_rst_n (in)
        1   34.3321    0.2383    0.7969   23.4580 ^ hold25192/X (sg13g2_dlygate4sd3_1)
        3  140.6319    0.1336    0.2645   23.7225 ^ wire17544/X (sg13g2_buf_8)
        1    5.4296    0.0867    0.1526   23.8751 v u_pix_reset_sync/_6_/Y (sg13g2_nand2_2)
       10  257.0841    0.8196    0.6107   24.4858 ^ u_pix_reset_sync/_7_/Y (sg13g2_nand2_2)
        2   48.2813    0.3132    0.6322   25.1180 ^ place19254/X (sg13g2_buf_1)
        8   86.8706    0.2832    0.4230   25.5410 ^ u_state_store/place19253/X (sg13g2_buf_2)
        7   49.8204    0.3220    0.4309   25.9718 ^ u_state_store/place19252/X (sg13g2_buf_1)
        8   54.0967    0.3473    0.4489   26.4207 ^ u_state_store/place19251/X (sg13g2_buf_1)
        7   46.5338    0.3018    0.4235   26.8442 ^ u_state_store/place19246/X (sg13g2_buf_1)
        7   44.4710    0.2879    0.3978   27.2421 ^ u_state_store/place19245/X (sg13g2_buf_1)
        6   40.7825    0.2660    0.3782   27.6202 ^ u_state_store/place19244/X (sg13g2_buf_1)
                       0.2661    0.0022   27.6224 ^ u_state_store/skip_paid[3]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                          27.6224   data arrival time
                                40.0000   40.0000   clock tck (rise edge)
                                 0.0000   40.0000   clock source latency
        1   21.5250    0.0578    0.0268   40.0268 ^ tck (in)
        3  214.3132    0.0945    0.1303   40.1571 ^ tck_pin/X (sg13g2_buf_16)
        1  167.2360    0.0776    0.2380   40.3950 ^ tck_repeater/X (sg13g2_buf_16)
        2   27.7758    0.1120    0.3238   40.7189 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  130.7721    0.0654    0.1510   40.8699 ^ pix_clk_north/X (sg13g2_buf_16)
        1    9.4625    0.0320    0.1705   41.0403 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   65.7841    0.0692    0.1230   41.1633 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   72.8062    0.0761    0.1455   41.3088 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   96.0018    0.0945    0.1755   41.4843 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   58.0425    0.0653    0.1617   41.6460 ^ clkbuf_3_2_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  172.9971    0.0874    0.1573   41.8033 ^ clkbuf_3_2_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   35.8034    0.0488    0.1439   41.9472 ^ clkbuf_6_23_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   43.4788    0.0530    0.1211   42.0683 ^ clkbuf_7_47__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8   37.6212    0.0817    0.1694   42.2377 ^ clkbuf_leaf_168_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0818    0.0017   42.2394 ^ u_state_store/skip_paid[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   41.9794   clock uncertainty
                                 0.0000   41.9794   clock reconvergence pessimism
                                -0.2868   41.6927   library recovery time
                                          41.6927   data required time
   -------------------------------------------------------------------------------------
                                          41.6927   data required time
                                         -27.6224   data arrival time
   -------------------------------------------------------------------------------------
                                          14.0702   slack (MET)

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
        3  176.7888    0.0214    0.0478    0.0603 ^ tck_pin/X (sg13g2_buf_16)
        1  132.3735    0.0244    0.1246    0.1849 ^ tck_repeater/X (sg13g2_buf_16)
        2   30.6468    0.0516    0.1648    0.3497 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    9.8284    0.0146    0.0533    0.4031 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        2   28.8253    0.0181    0.0441    0.4471 ^ delaybuf_21_pix_clk/X (sg13g2_buf_8)
        2   94.1150    0.0182    0.0445    0.4916 ^ pix_clk_south/X (sg13g2_buf_16)
        1   10.0004    0.0150    0.0823    0.5740 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   55.3430    0.0263    0.0496    0.6236 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   57.6523    0.0266    0.0552    0.6788 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   87.4936    0.0376    0.0718    0.7506 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   45.6069    0.0236    0.0618    0.8123 ^ clkbuf_3_4_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   74.8177    0.0332    0.0624    0.8748 ^ clkbuf_4_8_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   55.7819    0.0272    0.0655    0.9402 ^ clkbuf_6_35__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   46.6232    0.0411    0.0773    1.0175 ^ clkbuf_leaf_329_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0416    0.0034    1.0209 ^ u_motion_detect/motion_0_address[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        4   50.0784    0.1357    0.2125    1.2334 ^ u_motion_detect/motion_0_address[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        2   53.2391    0.1432    0.1540    1.3874 ^ place20879/X (sg13g2_buf_1)
        1   47.1595    0.0687    0.1266    1.5139 ^ u_motion_1/place20878/X (sg13g2_buf_2)
                       0.0934    0.0073    1.5213 ^ u_motion_1/u_macro/A_ADDR[2] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.5213   data arrival time
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.7875    0.0250    0.0138    0.0138 ^ tck (in)
        3  176.7888    0.0214    0.0528    0.0666 ^ tck_pin/X (sg13g2_buf_16)
        1  132.3735    0.0244    0.1377    0.2044 ^ tck_repeater/X (sg13g2_buf_16)
        2   30.6468    0.0573    0.1822    0.3865 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    9.8284    0.0149    0.0612    0.4478 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        2   28.8253    0.0181    0.0488    0.4966 ^ delaybuf_21_pix_clk/X (sg13g2_buf_8)
        2   94.1150    0.0182    0.0492    0.5458 ^ pix_clk_south/X (sg13g2_buf_16)
        1   10.0850    0.0192    0.0732    0.6189 ^ macro_south_delay_0/X (sg13g2_buf_4)
        1   17.9532    0.0153    0.0477    0.6666 ^ delaybuf_8_pix_clk/X (sg13g2_buf_8)
        1   25.4215    0.0171    0.0490    0.7156 ^ delaybuf_9_pix_clk/X (sg13g2_buf_8)
        1   21.2274    0.0161    0.0503    0.7660 ^ delaybuf_10_pix_clk/X (sg13g2_buf_8)
        1   20.7244    0.0159    0.0498    0.8158 ^ delaybuf_11_pix_clk/X (sg13g2_buf_8)
        1   21.1023    0.0160    0.0493    0.8651 ^ delaybuf_12_pix_clk/X (sg13g2_buf_8)
        2   69.0441    0.0305    0.0592    0.9243 ^ clkbuf_0_pix_clk_south_clock/X (sg13g2_buf_8)
        2  201.6053    0.0309    0.0693    0.9936 ^ clkbuf_1_0_0_pix_clk_south_clock/X (sg13g2_buf_16)
        4  138.5448    0.0566    0.1469    1.1405 ^ clkbuf_leaf_0_pix_clk_south_clock/X (sg13g2_buf_8)
                       0.0882    0.0180    1.1585 ^ u_motion_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.2085   clock uncertainty
                                -0.0541    1.1544   clock reconvergence pessimism
                                 0.3327    1.4870   library hold time
                                           1.4870   data required time
   -------------------------------------------------------------------------------------
                                           1.4870   data required time
                                          -1.5213   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0342   slack (MET)
