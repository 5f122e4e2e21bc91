Worst paths of run signoff_r9
=============================

Excerpts of sign-off's own timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt of the run's folder) on the layout of run signoff_r9: the path with the least setup slack of each mode at the slow corner and the path with the least hold slack at the fast corner, as the reports give them. Each excerpt is written by ``scripts/worst_paths.py`` from its report; the reports themselves are not committed.

func, setup, slow_1p08V_125C
----------------------------

::

   Startpoint: u_lag_removal/decay[2]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by pix_clk)
   Endpoint: u_lag_removal/g_update[0].decayed_low_8[23]$_DFF_P_
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.5753    0.0539    0.0254    0.0254 ^ pix_clk (in)
        1   94.7897    0.0541    0.1307    0.1561 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  118.9949    0.0640    0.1642    0.3203 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   56.8017    0.2080    0.3604    0.6806 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1  130.2623    0.0640    0.2074    0.8881 ^ pix_clk_gates/X (sg13g2_buf_16)
        2   58.5415    0.0468    0.2222    1.1103 ^ clkbuf_0_pix_clk_gates_clock/X (sg13g2_buf_16)
        2   36.6206    0.0360    0.1185    1.2288 ^ clkbuf_1_0__f_pix_clk_gates_clock/X (sg13g2_buf_16)
        1   55.9827    0.3589    0.3904    1.6192 ^ u_lag_removal/u_settings_gate/u_cell/GCLK (sg13g2_slgcp_1)
        2   73.4459    0.0633    0.2620    1.8812 ^ clkbuf_0_u_lag_removal_settings_clk/X (sg13g2_buf_16)
        8  180.1806    0.0900    0.1745    2.0557 ^ clkbuf_0_u_lag_removal_settings_clk_split_1/X (sg13g2_buf_16)
        6   31.0151    0.0357    0.1521    2.2078 ^ clkbuf_4_10__f_u_lag_removal_settings_clk/X (sg13g2_buf_16)
                       0.0357    0.0018    2.2096 ^ u_lag_removal/decay[2]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        2  244.5030    1.5411    1.3436    3.5532 ^ u_lag_removal/decay[2]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8  284.5165    0.9068    1.0654    4.6186 ^ fanout21228/X (sg13g2_buf_2)
        3   14.3243    0.1216    0.4943    5.1129 ^ u_lag_removal/place19844/X (sg13g2_buf_1)
        8   34.7574    0.2279    0.2903    5.4031 ^ u_lag_removal/place19843/X (sg13g2_buf_1)
        2    8.1267    0.1322    0.1887    5.5918 v u_lag_removal/_16484_/Y (sg13g2_nand2_1)
        2    9.7045    0.1730    0.2088    5.8006 ^ u_lag_removal/_16490_/Y (sg13g2_xnor2_1)
        2   10.2456    0.1845    0.2320    6.0326 ^ u_lag_removal/_16491_/Y (sg13g2_xnor2_1)
        2    9.1928    0.1615    0.2798    6.3124 ^ u_lag_removal/_16495_/X (sg13g2_xor2_1)
        2   10.5873    0.1870    0.2303    6.5427 ^ u_lag_removal/_16496_/Y (sg13g2_xnor2_1)
        2   15.8381    0.2453    0.3363    6.8789 ^ u_lag_removal/_16497_/X (sg13g2_xor2_1)
        2   10.6186    0.1844    0.3159    7.1949 ^ u_lag_removal/_16500_/X (sg13g2_xor2_1)
        1    5.8681    0.0620    0.2385    7.4333 ^ u_lag_removal/_16548_/X (sg13g2_a21o_1)
        2   12.4794    0.0777    0.0970    7.5303 v u_lag_removal/_16549_/Y (sg13g2_inv_1)
        3   32.3409    0.4294    0.3847    7.9150 ^ u_lag_removal/_16550_/Y (sg13g2_nor2_1)
        1    5.5998    0.1138    0.1871    8.1021 v u_lag_removal/_16551_/Y (sg13g2_nor2_1)
        2   32.5442    0.1294    0.1579    8.2600 ^ u_lag_removal/_16552_/Y (sg13g2_nand2_2)
        2    7.9503    0.2054    0.2395    8.4995 v u_lag_removal/_16638_/Y (sg13g2_nand4_1)
        2    7.4170    0.0981    0.1418    8.6413 ^ u_lag_removal/_16665_/Y (sg13g2_nand3_1)
        2    8.4027    0.1571    0.1838    8.8251 v u_lag_removal/_16681_/Y (sg13g2_nand3_1)
        3   14.9047    0.0824    0.1149    8.9400 ^ u_lag_removal/_16683_/Y (sg13g2_nand2_2)
        1    6.7127    0.0878    0.1168    9.0567 v u_lag_removal/_16754_/Y (sg13g2_nand2_1)
        2   12.0701    0.0653    0.0843    9.1410 ^ u_lag_removal/_16757_/Y (sg13g2_nand2_2)
        2    8.1240    0.0906    0.1049    9.2459 v u_lag_removal/_16766_/Y (sg13g2_a21oi_2)
        1    3.5065    0.0825    0.1078    9.3537 ^ u_lag_removal/_16768_/Y (sg13g2_nor2_1)
        1    4.5112    0.0571    0.0738    9.4275 v u_lag_removal/_16769_/Y (sg13g2_nor2_1)
        1   28.3221    0.3788    0.3364    9.7638 ^ u_lag_removal/_16770_/Y (sg13g2_nor2_1)
                       0.3788    0.0027    9.7666 ^ u_lag_removal/g_update[0].decayed_low_8[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                           9.7666   data arrival time
                                 8.6900    8.6900   clock pix_clk (rise edge)
                                 0.0000    8.6900   clock source latency
        1   18.5753    0.0539    0.0229    8.7129 ^ pix_clk (in)
        1   94.7897    0.0541    0.1183    8.8312 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  118.9949    0.0640    0.1486    8.9798 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   56.8017    0.1956    0.3260    9.3058 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  137.1703    0.0751    0.1898    9.4956 ^ pix_clk_north/X (sg13g2_buf_16)
        1   18.3774    0.0319    0.1643    9.6599 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_16)
        2   80.5221    0.0505    0.1092    9.7692 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   65.4782    0.0451    0.1156    9.8848 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        4  117.2446    0.0652    0.1394   10.0242 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   74.3428    0.0481    0.1289   10.1532 ^ clkbuf_3_3_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8  229.4048    0.1107    0.1590   10.3122 ^ clkbuf_4_7_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        5  104.1825    0.0622    0.1871   10.4993 ^ clkbuf_7_60_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8   38.1620    0.0371    0.1178   10.6171 ^ clkbuf_leaf_215_pix_clk_north_clock_regs/X (sg13g2_buf_16)
                       0.0371    0.0011   10.6182 ^ u_lag_removal/g_update[0].decayed_low_8[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   10.3582   clock uncertainty
                                 0.0648   10.4230   clock reconvergence pessimism
                                -0.4381    9.9849   library setup time
                                           9.9849   data required time
   -------------------------------------------------------------------------------------
                                           9.9849   data required time
                                          -9.7666   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2183   slack (MET)

shift, setup, slow_1p08V_125C
-----------------------------

::

   Startpoint: scan_en (input port clocked by tck)
   Endpoint: u_ring_node/g_blend[27].entry[0]$_DFF_P_
             (rising edge-triggered flip-flop clocked by tck)
   Path Group: tck
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.3627    0.0589    0.0308    0.0308 ^ tck (in)
        3  213.7201    0.0937    0.1434    0.1742 ^ tck_pin/X (sg13g2_buf_16)
        1  159.7220    0.0796    0.2651    0.4393 ^ tck_repeater/X (sg13g2_buf_16)
        3   56.8017    0.2080    0.4071    0.8464 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  137.1703    0.0759    0.2145    1.0608 ^ pix_clk_north/X (sg13g2_buf_16)
        1   18.3774    0.0320    0.1819    1.2427 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_16)
        2   80.5221    0.0505    0.1208    1.3635 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   65.4782    0.0451    0.1278    1.4913 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        4  117.2446    0.0652    0.1541    1.6454 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   90.3022    0.0540    0.1454    1.7908 ^ clkbuf_3_1_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8  232.2973    0.1120    0.1950    1.9859 ^ clkbuf_4_2_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        5  108.1805    0.0636    0.1938    2.1797 ^ clkbuf_7_22_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8   34.1075    0.0359    0.1399    2.3196 ^ clkbuf_leaf_562_pix_clk_north_clock_regs/X (sg13g2_buf_16)
                       0.0359    0.0016    2.3212 ^ u_offset_gain/side_4[29]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                20.0000   22.3212 ^ input external delay
        1    8.4792    0.0404    0.0119   22.3331 ^ scan_en (in)
        6  453.9573    1.4409    0.9680   23.3010 ^ fanout22755/X (sg13g2_buf_2)
        2   59.7056    0.3848    0.7650   24.0660 ^ fanout21575/X (sg13g2_buf_1)
        5  158.1018    0.9931    0.9257   24.9917 ^ fanout21574/X (sg13g2_buf_1)
        4  116.4813    0.7392    0.8443   25.8360 ^ fanout21573/X (sg13g2_buf_1)
        5  120.0279    0.7563    0.8358   26.6718 ^ fanout21572/X (sg13g2_buf_1)
        4   36.9301    0.2440    0.4650   27.1368 ^ fanout21543/X (sg13g2_buf_1)
        4   36.6070    0.2392    0.3452   27.4821 ^ fanout21533/X (sg13g2_buf_1)
        4   32.3431    0.2136    0.3236   27.8057 ^ fanout21527/X (sg13g2_buf_1)
        8   47.8008    0.3089    0.3855   28.1913 ^ fanout21524/X (sg13g2_buf_1)
        8   48.0425    0.3110    0.4149   28.6062 ^ fanout21523/X (sg13g2_buf_1)
                       0.3112    0.0048   28.6110 ^ u_ring_node/g_blend[27].entry[0]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
                                          28.6110   data arrival time
                                40.0000   40.0000   clock tck (rise edge)
                                 0.0000   40.0000   clock source latency
        1   22.3627    0.0589    0.0278   40.0278 ^ tck (in)
        3  213.7201    0.0937    0.1298   40.1576 ^ tck_pin/X (sg13g2_buf_16)
        1    4.1302    0.0406    0.2436   40.4013 ^ ring_clk_test_delay_0/X (sg13g2_buf_4)
        1    5.6466    0.0375    0.1210   40.5223 ^ ring_clk_test_delay_1/X (sg13g2_buf_4)
        1    5.8399    0.0377    0.1197   40.6420 ^ ring_clk_test_delay_2/X (sg13g2_buf_4)
        1    5.2242    0.0368    0.1191   40.7611 ^ ring_clk_test_delay_3/X (sg13g2_buf_4)
        1    4.2754    0.0355    0.1174   40.8785 ^ ring_clk_test_delay_4/X (sg13g2_buf_4)
        2   70.9336    0.2386    0.3024   41.1809 ^ u_ring_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   47.1938    0.0491    0.1962   41.3771 ^ clkbuf_0_ring_clk_root/X (sg13g2_buf_16)
        5  137.6678    0.0734    0.1304   41.5075 ^ clkbuf_1_0__f_ring_clk_root/X (sg13g2_buf_16)
        4   37.9870    0.0376    0.1396   41.6471 ^ clkbuf_leaf_4_ring_clk_root/X (sg13g2_buf_16)
        1   17.4411    0.1260    0.1939   41.8410 ^ u_ring_node/g_blend[27].u_gate/u_cell/GCLK (sg13g2_slgcp_1)
        2   53.7191    0.0450    0.1486   41.9896 ^ clkbuf_0_u_ring_node_g_blend[27].entry_clock/X (sg13g2_buf_16)
        5   55.7571    0.0425    0.1116   42.1012 ^ clkbuf_1_0__f_u_ring_node_g_blend[27].entry_clock/X (sg13g2_buf_16)
                       0.0426    0.0028   42.1040 ^ u_ring_node/g_blend[27].entry[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   41.8440   clock uncertainty
                                 0.0000   41.8440   clock reconvergence pessimism
                                -0.4187   41.4252   library setup time
                                          41.4252   data required time
   -------------------------------------------------------------------------------------
                                          41.4252   data required time
                                         -28.6110   data arrival time
   -------------------------------------------------------------------------------------
                                          12.8143   slack (MET)

func, hold, fast_1p32V_m40C
---------------------------

::

   Startpoint: u_state_store/state_hi_1_address[8]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by pix_clk)
   Endpoint: u_state_lo_1/u_macro
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.4699    0.0237    0.0110    0.0110 ^ pix_clk (in)
        1   80.3527    0.0192    0.0462    0.0572 ^ pix_clk_pin/X (sg13g2_buf_16)
        1   94.4468    0.0208    0.0670    0.1242 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   62.2549    0.0890    0.1492    0.2734 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  119.5267    0.0247    0.0755    0.3489 ^ pix_clk_north/X (sg13g2_buf_16)
        1   20.3144    0.0157    0.0865    0.4353 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_16)
        2   75.0174    0.0209    0.0474    0.4827 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   57.3221    0.0176    0.0486    0.5313 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        4  115.6208    0.0279    0.0633    0.5947 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   70.1622    0.0190    0.0559    0.6505 ^ clkbuf_3_3_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8  227.2468    0.0434    0.0675    0.7181 ^ clkbuf_4_7_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        5  112.3176    0.0282    0.0939    0.8120 ^ clkbuf_7_57_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8   39.1592    0.0169    0.0592    0.8711 ^ clkbuf_leaf_210_pix_clk_north_clock_regs/X (sg13g2_buf_16)
                       0.0170    0.0022    0.8733 ^ u_state_store/state_hi_1_address[8]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   13.1363    0.0465    0.1373    1.0106 ^ u_state_store/state_hi_1_address[8]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1    4.5024    0.0262    0.2475    1.2581 ^ hold23503/X (sg13g2_dlygate4sd3_1)
        2   91.5341    0.0727    0.0890    1.3471 ^ place20169/X (sg13g2_buf_4)
                       0.1024    0.0128    1.3599 ^ u_state_lo_1/u_macro/A_ADDR[8] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.3599   data arrival time
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.4699    0.0237    0.0122    0.0122 ^ pix_clk (in)
        1   80.3527    0.0192    0.0511    0.0632 ^ pix_clk_pin/X (sg13g2_buf_16)
        1   94.4468    0.0208    0.0740    0.1373 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   62.2549    0.0934    0.1649    0.3022 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  119.5267    0.0250    0.0852    0.3874 ^ pix_clk_north/X (sg13g2_buf_16)
        1   25.2613    0.0151    0.0686    0.4560 ^ delaybuf_10_pix_clk/X (sg13g2_buf_16)
        1   32.9117    0.0150    0.0480    0.5040 ^ delaybuf_11_pix_clk/X (sg13g2_buf_16)
        1   27.9076    0.0143    0.0492    0.5532 ^ delaybuf_12_pix_clk/X (sg13g2_buf_16)
        1   29.5862    0.0145    0.0476    0.6007 ^ delaybuf_13_pix_clk/X (sg13g2_buf_16)
        1   28.0897    0.0143    0.0488    0.6496 ^ delaybuf_14_pix_clk/X (sg13g2_buf_16)
        1   27.3780    0.0142    0.0483    0.6979 ^ delaybuf_15_pix_clk/X (sg13g2_buf_16)
        2   74.2022    0.0203    0.0531    0.7510 ^ clkbuf_0_pix_clk_north_clock/X (sg13g2_buf_16)
        2  244.9504    0.0368    0.0667    0.8177 ^ clkbuf_1_0_0_pix_clk_north_clock/X (sg13g2_buf_16)
        4  140.4714    0.0316    0.1404    0.9581 ^ clkbuf_leaf_1_pix_clk_north_clock/X (sg13g2_buf_16)
                       0.0661    0.0187    0.9768 ^ u_state_lo_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.0268   clock uncertainty
                                -0.0385    0.9883   clock reconvergence pessimism
                                 0.3065    1.2948   library hold time
                                           1.2948   data required time
   -------------------------------------------------------------------------------------
                                           1.2948   data required time
                                          -1.3599   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0651   slack (MET)

shift, hold, fast_1p32V_m40C
----------------------------

::

   Startpoint: u_state_store/state_hi_1_address[8]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by tck)
   Endpoint: u_state_lo_1/u_macro (rising edge-triggered flip-flop clocked by tck)
   Path Group: tck
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   23.4457    0.0254    0.0129    0.0129 ^ tck (in)
        3  176.3227    0.0210    0.0476    0.0605 ^ tck_pin/X (sg13g2_buf_16)
        1  126.4697    0.0248    0.1254    0.1859 ^ tck_repeater/X (sg13g2_buf_16)
        3   62.2549    0.0890    0.1788    0.3647 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  119.5267    0.0247    0.0755    0.4402 ^ pix_clk_north/X (sg13g2_buf_16)
        1   20.3144    0.0157    0.0865    0.5267 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_16)
        2   75.0174    0.0209    0.0474    0.5741 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   57.3221    0.0176    0.0486    0.6227 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        4  115.6208    0.0279    0.0633    0.6860 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   70.1622    0.0190    0.0559    0.7419 ^ clkbuf_3_3_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8  227.2468    0.0434    0.0675    0.8094 ^ clkbuf_4_7_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        5  112.3176    0.0282    0.0939    0.9033 ^ clkbuf_7_57_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8   39.1592    0.0169    0.0592    0.9625 ^ clkbuf_leaf_210_pix_clk_north_clock_regs/X (sg13g2_buf_16)
                       0.0170    0.0022    0.9647 ^ u_state_store/state_hi_1_address[8]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   13.1363    0.0465    0.1373    1.1020 ^ u_state_store/state_hi_1_address[8]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1    4.5024    0.0262    0.2475    1.3495 ^ hold23503/X (sg13g2_dlygate4sd3_1)
        2   91.5341    0.0727    0.0890    1.4385 ^ place20169/X (sg13g2_buf_4)
                       0.1024    0.0128    1.4512 ^ u_state_lo_1/u_macro/A_ADDR[8] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.4512   data arrival time
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   23.4457    0.0254    0.0142    0.0142 ^ tck (in)
        3  176.3227    0.0210    0.0526    0.0668 ^ tck_pin/X (sg13g2_buf_16)
        1  126.4697    0.0248    0.1386    0.2055 ^ tck_repeater/X (sg13g2_buf_16)
        3   62.2549    0.0934    0.1977    0.4031 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  119.5267    0.0250    0.0852    0.4883 ^ pix_clk_north/X (sg13g2_buf_16)
        1   25.2613    0.0151    0.0686    0.5570 ^ delaybuf_10_pix_clk/X (sg13g2_buf_16)
        1   32.9117    0.0150    0.0480    0.6050 ^ delaybuf_11_pix_clk/X (sg13g2_buf_16)
        1   27.9076    0.0143    0.0492    0.6541 ^ delaybuf_12_pix_clk/X (sg13g2_buf_16)
        1   29.5862    0.0145    0.0476    0.7017 ^ delaybuf_13_pix_clk/X (sg13g2_buf_16)
        1   28.0897    0.0143    0.0488    0.7505 ^ delaybuf_14_pix_clk/X (sg13g2_buf_16)
        1   27.3780    0.0142    0.0483    0.7988 ^ delaybuf_15_pix_clk/X (sg13g2_buf_16)
        2   74.2022    0.0203    0.0531    0.8520 ^ clkbuf_0_pix_clk_north_clock/X (sg13g2_buf_16)
        2  244.9504    0.0368    0.0667    0.9187 ^ clkbuf_1_0_0_pix_clk_north_clock/X (sg13g2_buf_16)
        4  140.4714    0.0316    0.1404    1.0591 ^ clkbuf_leaf_1_pix_clk_north_clock/X (sg13g2_buf_16)
                       0.0661    0.0187    1.0778 ^ u_state_lo_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.1278   clock uncertainty
                                -0.0481    1.0797   clock reconvergence pessimism
                                 0.3065    1.3862   library hold time
                                           1.3862   data required time
   -------------------------------------------------------------------------------------
                                           1.3862   data required time
                                          -1.4512   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0651   slack (MET)
