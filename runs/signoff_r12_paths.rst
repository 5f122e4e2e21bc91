Worst paths of run signoff_r12
==============================

Excerpts of sign-off's own timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt of the run's folder) on the layout of run signoff_r12: the path with the least setup slack of each mode at the slow corner and the path with the least hold slack at the fast corner, as the reports give them. Each excerpt is written by ``scripts/worst_paths.py`` from its report; the reports themselves are not committed.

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
        1   18.6403    0.0540    0.0254    0.0254 ^ pix_clk (in)
        1  118.7090    0.0633    0.1336    0.1591 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  119.3253    0.0647    0.1784    0.3375 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   47.1906    0.1732    0.3388    0.6763 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    8.5083    0.0351    0.1742    0.8504 ^ delaybuf_22_pix_clk/X (sg13g2_buf_8)
        1   17.7405    0.0349    0.1085    0.9590 ^ delaybuf_23_pix_clk/X (sg13g2_buf_8)
        2  121.5485    0.0618    0.1231    1.0821 ^ pix_clk_south/X (sg13g2_buf_16)
        1    9.0924    0.0310    0.1767    1.2587 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   62.9065    0.0670    0.1331    1.3918 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   70.4632    0.0742    0.1593    1.5512 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   99.2375    0.0963    0.1953    1.7465 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   53.9265    0.0620    0.1736    1.9201 ^ clkbuf_3_5_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   73.1199    0.0755    0.1666    2.0867 ^ clkbuf_4_10_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   82.8012    0.0835    0.1756    2.2622 ^ clkbuf_6_42__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   50.0642    0.1006    0.2257    2.4880 ^ clkbuf_leaf_270_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.1006    0.0027    2.4907 ^ u_motion_3/read_data[45]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 3.9000    6.3907 ^ input external delay
        1   90.7297    0.1661    0.1308    6.5215 ^ pix_in_sof (in)
        2   32.1097    0.0403    0.1764    6.6979 ^ input8725/X (sg13g2_buf_16)
        2   12.7114    0.0204    0.0376    6.7355 v u_pixel_input/_1188_/Y (sg13g2_inv_8)
        2    9.4776    0.0996    0.1035    6.8390 ^ u_pixel_input/_1191_/Y (sg13g2_nor2_2)
        2    8.1513    0.1164    0.1341    6.9731 v u_pixel_input/_1192_/Y (sg13g2_o21ai_1)
        1    5.8661    0.1393    0.1068    7.0800 ^ u_pixel_input/_1193_/Y (sg13g2_o21ai_1)
        2    6.7725    0.0979    0.1370    7.2169 v u_pixel_input/_1198_/Y (sg13g2_nand2_1)
        1   15.9315    0.2815    0.1622    7.3791 ^ u_pixel_input/_1242_/Y (sg13g2_o21ai_1)
        2   64.2961    0.0773    0.2460    7.6251 ^ u_state_store/place17827/X (sg13g2_buf_8)
        2   16.3133    0.0296    0.0605    7.6857 v u_state_store/_4760_/Y (sg13g2_inv_8)
        2   16.2537    0.1074    0.2239    7.9095 v u_state_store/_7342_/X (sg13g2_a21o_1)
        3   17.1049    0.1499    0.1804    8.0899 ^ u_state_store/_7343_/Y (sg13g2_a21oi_2)
        2    5.6618    0.1303    0.1948    8.2847 ^ u_state_store/_7348_/Y (sg13g2_xnor2_1)
        2    6.9480    0.0913    0.1453    8.4300 v u_state_store/_7349_/Y (sg13g2_nand2_1)
        2    8.7518    0.1939    0.1155    8.5456 ^ u_state_store/_7392_/Y (sg13g2_o21ai_1)
        2   17.1147    0.0835    0.2642    8.8097 ^ u_state_store/_7394_/X (sg13g2_and2_2)
        2   11.7424    0.0823    0.1108    8.9205 v u_state_store/_7395_/Y (sg13g2_nand2_2)
        2   11.9855    0.2265    0.2440    9.1646 ^ u_state_store/_7419_/Y (sg13g2_o21ai_1)
        2   10.2523    0.0996    0.1457    9.3103 v u_state_store/_7422_/Y (sg13g2_nand2_2)
        2   11.8079    0.1073    0.1345    9.4448 ^ u_state_store/_9235_/Y (sg13g2_nor2_2)
        1    3.3295    0.0652    0.0993    9.5441 v u_state_store/_9237_/Y (sg13g2_nand2_1)
        2   17.3013    0.3027    0.1527    9.6968 ^ u_state_store/_9238_/Y (sg13g2_o21ai_1)
        1    3.6182    0.0492    0.2052    9.9020 ^ u_state_store/place17564/X (sg13g2_buf_1)
        1    2.9348    0.0692    0.0895    9.9915 v u_state_store/_9240_/Y (sg13g2_o21ai_1)
        1    4.5266    0.0497    0.2019   10.1935 v u_state_store/_9241_/X (sg13g2_a21o_1)
        1    3.4673    0.1453    0.0653   10.2588 ^ u_state_store/_9242_/Y (sg13g2_o21ai_1)
                       0.1453    0.0003   10.2591 ^ u_state_store/unserved[10]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                          10.2591   data arrival time
                                 8.6900    8.6900   clock pix_clk (rise edge)
                                 0.0000    8.6900   clock source latency
        1   18.6403    0.0540    0.0230    8.7130 ^ pix_clk (in)
        1  118.7090    0.0633    0.1209    8.8339 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  119.3253    0.0647    0.1614    8.9953 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   47.1906    0.1659    0.3065    9.3019 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  129.9604    0.0646    0.1718    9.4736 ^ pix_clk_north/X (sg13g2_buf_16)
        1    9.4251    0.0325    0.1806    9.6542 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   65.4600    0.0689    0.1231    9.7773 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   72.7355    0.0761    0.1453    9.9226 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   95.4513    0.0940    0.1751   10.0977 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   58.3477    0.0655    0.1628   10.2605 ^ clkbuf_3_2_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  180.1257    0.0903    0.1592   10.4197 ^ clkbuf_3_2_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   38.3241    0.0506    0.1479   10.5676 ^ clkbuf_6_22_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   62.2832    0.0670    0.1330   10.7006 ^ clkbuf_7_45__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        6   39.3763    0.0844    0.1785   10.8790 ^ clkbuf_leaf_114_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0845    0.0024   10.8814 ^ u_state_store/unserved[10]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   10.6214   clock uncertainty
                                 0.0000   10.6214   clock reconvergence pessimism
                                -0.3487   10.2727   library setup time
                                          10.2727   data required time
   -------------------------------------------------------------------------------------
                                          10.2727   data required time
                                         -10.2591   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0136   slack (MET)

func, hold, fast_1p32V_m40C
---------------------------

::

   Startpoint: u_state_store/state_hi_1_address[7]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by pix_clk)
   Endpoint: u_state_hi_1/u_macro
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.5210    0.0237    0.0110    0.0110 ^ pix_clk (in)
        1   99.1463    0.0198    0.0463    0.0573 ^ pix_clk_pin/X (sg13g2_buf_16)
        1   94.7064    0.0214    0.0742    0.1315 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   51.7763    0.0756    0.1413    0.2728 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  106.3221    0.0216    0.0659    0.3387 ^ pix_clk_north/X (sg13g2_buf_16)
        1   10.3534    0.0160    0.0966    0.4353 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   57.3287    0.0269    0.0508    0.4861 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   60.0973    0.0272    0.0550    0.5412 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   86.7892    0.0374    0.0711    0.6122 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   35.7899    0.0212    0.0656    0.6778 ^ clkbuf_3_3_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  150.4944    0.0585    0.0729    0.7507 ^ clkbuf_3_3_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        2   36.9920    0.0224    0.0702    0.8209 ^ clkbuf_6_28_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   42.2456    0.0224    0.0547    0.8756 ^ clkbuf_7_56__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8   36.2657    0.0342    0.0682    0.9438 ^ clkbuf_leaf_203_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0343    0.0012    0.9451 ^ u_state_store/state_hi_1_address[7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   22.4954    0.0703    0.1633    1.1084 ^ u_state_store/state_hi_1_address[7]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        2   16.3241    0.0551    0.2819    1.3903 ^ hold23951/X (sg13g2_dlygate4sd3_1)
        1   30.1168    0.0832    0.0957    1.4860 ^ u_state_hi_1/place20404/X (sg13g2_buf_1)
                       0.1115    0.0043    1.4903 ^ u_state_hi_1/u_macro/A_ADDR[7] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.4903   data arrival time
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.5210    0.0237    0.0122    0.0122 ^ pix_clk (in)
        1   99.1463    0.0198    0.0512    0.0634 ^ pix_clk_pin/X (sg13g2_buf_16)
        1   94.7064    0.0214    0.0820    0.1453 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   51.7763    0.0783    0.1562    0.3015 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  106.3221    0.0217    0.0739    0.3754 ^ pix_clk_north/X (sg13g2_buf_16)
        1    4.6602    0.0163    0.0731    0.4485 ^ macro_north_delay_0/X (sg13g2_buf_4)
        1   10.1563    0.0187    0.0577    0.5061 ^ macro_north_delay_1/X (sg13g2_buf_4)
        1   15.9608    0.0147    0.0470    0.5531 ^ delaybuf_16_pix_clk/X (sg13g2_buf_8)
        1   23.2504    0.0165    0.0480    0.6011 ^ delaybuf_17_pix_clk/X (sg13g2_buf_8)
        1   18.7949    0.0154    0.0495    0.6507 ^ delaybuf_18_pix_clk/X (sg13g2_buf_8)
        1   18.4270    0.0152    0.0481    0.6988 ^ delaybuf_19_pix_clk/X (sg13g2_buf_8)
        1   19.0069    0.0154    0.0482    0.7470 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        1   18.7928    0.0153    0.0482    0.7952 ^ delaybuf_21_pix_clk/X (sg13g2_buf_8)
        2   65.9896    0.0297    0.0591    0.8542 ^ clkbuf_0_pix_clk_north_clock/X (sg13g2_buf_8)
        2  125.4166    0.0454    0.0664    0.9206 ^ clkbuf_1_1_0_pix_clk_north_clock/X (sg13g2_buf_8)
        4  159.5756    0.0634    0.1286    1.0492 ^ clkbuf_leaf_0_pix_clk_north_clock/X (sg13g2_buf_8)
                       0.1104    0.0288    1.0780 ^ u_state_hi_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.1280   clock uncertainty
                                -0.0367    1.0912   clock reconvergence pessimism
                                 0.3361    1.4274   library hold time
                                           1.4274   data required time
   -------------------------------------------------------------------------------------
                                           1.4274   data required time
                                          -1.4903   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0629   slack (MET)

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
        1   19.7596    0.0554    0.0272    0.0272 ^ tck (in)
        3  222.2545    0.0971    0.1429    0.1701 ^ tck_pin/X (sg13g2_buf_16)
        1  147.5993    0.0727    0.2674    0.4376 ^ tck_repeater/X (sg13g2_buf_16)
        3   47.1906    0.1732    0.3889    0.8265 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    8.5083    0.0351    0.1742    1.0006 ^ delaybuf_22_pix_clk/X (sg13g2_buf_8)
        1   17.7405    0.0349    0.1085    1.1092 ^ delaybuf_23_pix_clk/X (sg13g2_buf_8)
        2  121.5485    0.0618    0.1231    1.2323 ^ pix_clk_south/X (sg13g2_buf_16)
        1    9.0924    0.0310    0.1767    1.4089 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   62.9065    0.0670    0.1331    1.5420 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   70.4632    0.0742    0.1593    1.7014 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   99.2375    0.0963    0.1953    1.8967 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   72.7921    0.0768    0.1864    2.0831 ^ clkbuf_3_6_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   98.7064    0.0971    0.1873    2.2703 ^ clkbuf_4_13_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   39.0222    0.0515    0.1825    2.4528 ^ clkbuf_6_55__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   37.3200    0.0813    0.1850    2.6378 ^ clkbuf_leaf_170_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0813    0.0022    2.6400 ^ u_lag_removal/side[131]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                20.0000   22.6400 ^ input external delay
        8   89.0664    0.1601    0.1198   22.7598 ^ pix_rst_n (in)
        1   34.3321    0.2381    0.8271   23.5870 ^ hold25216/X (sg13g2_dlygate4sd3_1)
        3  140.7285    0.1337    0.2644   23.8514 ^ wire17544/X (sg13g2_buf_8)
        1    5.4296    0.0950    0.1526   24.0040 v u_pix_reset_sync/_6_/Y (sg13g2_nand2_2)
        6  257.9973    0.8215    0.6235   24.6275 ^ u_pix_reset_sync/_7_/Y (sg13g2_nand2_2)
        6  100.3781    0.3284    0.5852   25.2127 ^ place19199/X (sg13g2_buf_2)
        7   81.4816    0.5167    0.5923   25.8050 ^ place19198/X (sg13g2_buf_1)
        7   58.9272    0.1996    0.4316   26.2367 ^ place19197/X (sg13g2_buf_2)
        7   44.5671    0.2889    0.3734   26.6100 ^ place19189/X (sg13g2_buf_1)
        8   52.7869    0.3401    0.4307   27.0408 ^ place19188/X (sg13g2_buf_1)
        6   33.9076    0.2237    0.3632   27.4039 ^ place19187/X (sg13g2_buf_1)
        8   52.9703    0.3413    0.4105   27.8144 ^ place19186/X (sg13g2_buf_1)
                       0.3414    0.0047   27.8191 ^ u_blend/in_flush$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                          27.8191   data arrival time
                                40.0000   40.0000   clock tck (rise edge)
                                 0.0000   40.0000   clock source latency
        1   19.7596    0.0554    0.0246   40.0246 ^ tck (in)
        3  222.2545    0.0971    0.1293   40.1539 ^ tck_pin/X (sg13g2_buf_16)
        1  147.5993    0.0727    0.2420   40.3959 ^ tck_repeater/X (sg13g2_buf_16)
        3   47.1906    0.1659    0.3518   40.7478 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    8.5083    0.0346    0.1546   40.9024 ^ delaybuf_22_pix_clk/X (sg13g2_buf_8)
        1   17.7405    0.0349    0.0980   41.0004 ^ delaybuf_23_pix_clk/X (sg13g2_buf_8)
        2  121.5485    0.0618    0.1114   41.1117 ^ pix_clk_south/X (sg13g2_buf_16)
        1    9.0924    0.0310    0.1598   41.2716 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   62.9065    0.0670    0.1204   41.3920 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   70.4632    0.0742    0.1442   41.5361 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   99.2375    0.0963    0.1767   41.7128 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   49.6018    0.0588    0.1546   41.8675 ^ clkbuf_3_4_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   80.6765    0.0821    0.1507   42.0182 ^ clkbuf_4_8_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   60.8432    0.0667    0.1566   42.1747 ^ clkbuf_6_35__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   41.5437    0.0877    0.1832   42.3579 ^ clkbuf_leaf_332_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0878    0.0025   42.3604 ^ u_blend/in_flush$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   42.1004   clock uncertainty
                                 0.0000   42.1004   clock reconvergence pessimism
                                -0.3154   41.7850   library recovery time
                                          41.7850   data required time
   -------------------------------------------------------------------------------------
                                          41.7850   data required time
                                         -27.8191   data arrival time
   -------------------------------------------------------------------------------------
                                          13.9659   slack (MET)

shift, hold, fast_1p32V_m40C
----------------------------

::

   Startpoint: u_state_store/state_hi_1_address[7]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by tck)
   Endpoint: u_state_hi_1/u_macro (rising edge-triggered flip-flop clocked by tck)
   Path Group: tck
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   21.4004    0.0242    0.0118    0.0118 ^ tck (in)
        3  183.0284    0.0214    0.0475    0.0593 ^ tck_pin/X (sg13g2_buf_16)
        1  116.9448    0.0242    0.1276    0.1869 ^ tck_repeater/X (sg13g2_buf_16)
        3   51.7763    0.0756    0.1742    0.3611 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  106.3221    0.0216    0.0659    0.4270 ^ pix_clk_north/X (sg13g2_buf_16)
        1   10.3534    0.0160    0.0966    0.5236 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   57.3287    0.0269    0.0508    0.5744 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   60.0973    0.0272    0.0550    0.6294 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   86.7892    0.0374    0.0711    0.7005 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   35.7899    0.0212    0.0656    0.7661 ^ clkbuf_3_3_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  150.4944    0.0585    0.0729    0.8389 ^ clkbuf_3_3_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        2   36.9920    0.0224    0.0702    0.9092 ^ clkbuf_6_28_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   42.2456    0.0224    0.0547    0.9639 ^ clkbuf_7_56__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8   36.2657    0.0342    0.0682    1.0321 ^ clkbuf_leaf_203_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0343    0.0012    1.0333 ^ u_state_store/state_hi_1_address[7]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   22.4954    0.0703    0.1633    1.1966 ^ u_state_store/state_hi_1_address[7]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        2   16.3241    0.0551    0.2819    1.4786 ^ hold23951/X (sg13g2_dlygate4sd3_1)
        1   30.1168    0.0832    0.0957    1.5743 ^ u_state_hi_1/place20404/X (sg13g2_buf_1)
                       0.1115    0.0043    1.5786 ^ u_state_hi_1/u_macro/A_ADDR[7] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.5786   data arrival time
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   21.4004    0.0242    0.0130    0.0130 ^ tck (in)
        3  183.0284    0.0214    0.0525    0.0655 ^ tck_pin/X (sg13g2_buf_16)
        1  116.9448    0.0242    0.1411    0.2066 ^ tck_repeater/X (sg13g2_buf_16)
        3   51.7763    0.0783    0.1925    0.3991 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  106.3221    0.0217    0.0739    0.4730 ^ pix_clk_north/X (sg13g2_buf_16)
        1    4.6602    0.0163    0.0731    0.5461 ^ macro_north_delay_0/X (sg13g2_buf_4)
        1   10.1563    0.0187    0.0577    0.6037 ^ macro_north_delay_1/X (sg13g2_buf_4)
        1   15.9608    0.0147    0.0470    0.6507 ^ delaybuf_16_pix_clk/X (sg13g2_buf_8)
        1   23.2504    0.0165    0.0480    0.6987 ^ delaybuf_17_pix_clk/X (sg13g2_buf_8)
        1   18.7949    0.0154    0.0495    0.7483 ^ delaybuf_18_pix_clk/X (sg13g2_buf_8)
        1   18.4270    0.0152    0.0481    0.7964 ^ delaybuf_19_pix_clk/X (sg13g2_buf_8)
        1   19.0069    0.0154    0.0482    0.8446 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        1   18.7928    0.0153    0.0482    0.8927 ^ delaybuf_21_pix_clk/X (sg13g2_buf_8)
        2   65.9896    0.0297    0.0591    0.9518 ^ clkbuf_0_pix_clk_north_clock/X (sg13g2_buf_8)
        2  125.4166    0.0454    0.0664    1.0182 ^ clkbuf_1_1_0_pix_clk_north_clock/X (sg13g2_buf_8)
        4  159.5756    0.0634    0.1286    1.1468 ^ clkbuf_leaf_0_pix_clk_north_clock/X (sg13g2_buf_8)
                       0.1104    0.0288    1.1756 ^ u_state_hi_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.2256   clock uncertainty
                                -0.0460    1.1795   clock reconvergence pessimism
                                 0.3361    1.5157   library hold time
                                           1.5157   data required time
   -------------------------------------------------------------------------------------
                                           1.5157   data required time
                                          -1.5786   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0629   slack (MET)
