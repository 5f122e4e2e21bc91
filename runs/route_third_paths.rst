Worst paths of run signoff_r3
=============================

Excerpts of sign-off's own timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt of the run's folder) on the layout of run route_third: the path with the least setup slack of each mode at the slow corner and the path with the least hold slack at the fast corner, as the reports give them. Each excerpt is written by ``scripts/worst_paths.py`` from its report; the reports themselves are not committed.

func, setup, slow_1p08V_125C
----------------------------

::

   Startpoint: u_lag_removal/decay[30]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by pix_clk)
   Endpoint: u_lag_removal/g_update[1].decayed_high_8[23]$_DFF_P_
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.5642    0.0539    0.0253    0.0253 ^ pix_clk (in)
        1   89.0560    0.0521    0.1291    0.1545 ^ pix_clk_pin/X (sg13g2_buf_16)
        2  141.3938    0.0731    0.1677    0.3222 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   41.8854    0.1770    0.3350    0.6572 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   33.4113    0.0411    0.1821    0.8393 ^ delaybuf_18_pix_clk/X (sg13g2_buf_16)
        1  115.6668    0.0529    0.1205    0.9599 ^ pix_clk_gates/X (sg13g2_buf_16)
        2   62.6068    0.0470    0.2064    1.1663 ^ clkbuf_0_pix_clk_gates_clock/X (sg13g2_buf_16)
        2   77.3235    0.0496    0.1318    1.2981 ^ clkbuf_1_0__f_pix_clk_gates_clock/X (sg13g2_buf_16)
        1   65.6909    0.4211    0.4407    1.7388 ^ u_lag_removal/u_settings_gate/u_cell/GCLK (sg13g2_slgcp_1)
        2   77.5273    0.0674    0.2845    2.0233 ^ clkbuf_0_u_lag_removal_settings_clk/X (sg13g2_buf_16)
        8  180.0444    0.0896    0.1778    2.2011 ^ clkbuf_0_u_lag_removal_settings_clk_split_1/X (sg13g2_buf_16)
        6   28.0498    0.0346    0.1482    2.3494 ^ clkbuf_4_15__f_u_lag_removal_settings_clk/X (sg13g2_buf_16)
                       0.0346    0.0017    2.3511 ^ u_lag_removal/decay[30]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        2  270.7214    1.7014    1.4782    3.8293 ^ u_lag_removal/decay[30]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8  288.9350    0.9191    1.0979    4.9272 ^ fanout21265/X (sg13g2_buf_2)
        4   30.8005    0.4749    0.8091    5.7363 v u_lag_removal/_12989_/Y (sg13g2_nand2_1)
        1    5.3905    0.1308    0.1922    5.9285 ^ u_lag_removal/_13117_/Y (sg13g2_nand2_1)
        2   10.4718    0.1817    0.2160    6.1444 ^ u_lag_removal/_13118_/Y (sg13g2_xnor2_1)
        2   15.1069    0.2390    0.2935    6.4379 ^ u_lag_removal/_13125_/Y (sg13g2_xnor2_1)
        2   10.6475    0.1763    0.3035    6.7415 ^ u_lag_removal/_13126_/X (sg13g2_xor2_1)
        2    9.5352    0.1764    0.2355    6.9769 ^ u_lag_removal/_13141_/Y (sg13g2_xnor2_1)
        2    8.7777    0.1701    0.2286    7.2056 ^ u_lag_removal/_13144_/Y (sg13g2_xnor2_1)
        2    9.8345    0.1795    0.2260    7.4316 ^ u_lag_removal/_13145_/Y (sg13g2_xnor2_1)
        2    9.0856    0.1724    0.2227    7.6543 ^ u_lag_removal/_13146_/Y (sg13g2_xnor2_1)
        1    5.6541    0.0989    0.1497    7.8040 v u_lag_removal/_13147_/Y (sg13g2_nand2_1)
        2   12.4562    0.0661    0.0893    7.8932 ^ u_lag_removal/_13149_/Y (sg13g2_nand2_2)
        1    6.2218    0.0682    0.0814    7.9746 v u_lag_removal/_13193_/Y (sg13g2_nand2_2)
        3   16.7054    0.0788    0.0878    8.0624 ^ u_lag_removal/_13195_/Y (sg13g2_nand2_2)
        2    7.3469    0.1510    0.1655    8.2278 v u_lag_removal/_13274_/Y (sg13g2_nand3_1)
        2    7.9260    0.0897    0.1280    8.3558 ^ u_lag_removal/_13320_/Y (sg13g2_nand3_1)
        1    3.9620    0.1013    0.1323    8.4881 v u_lag_removal/_13410_/Y (sg13g2_nand3_1)
        2   10.1708    0.0885    0.1147    8.6028 ^ u_lag_removal/_13412_/Y (sg13g2_nand2_1)
        1   21.7648    0.3304    0.3233    8.9261 v u_lag_removal/_13483_/Y (sg13g2_nand3_1)
        2   11.1848    0.1408    0.1985    9.1246 ^ u_lag_removal/_13485_/Y (sg13g2_nand2_1)
        1    5.9223    0.0912    0.1307    9.2553 v u_lag_removal/_13509_/Y (sg13g2_nand2_1)
        2   13.1409    0.0683    0.0884    9.3438 ^ u_lag_removal/_13513_/Y (sg13g2_nand2_2)
        1    6.1395    0.0820    0.1193    9.4630 v u_lag_removal/_13514_/Y (sg13g2_nand2b_1)
        2    8.7157    0.0769    0.0983    9.5614 ^ u_lag_removal/_13548_/Y (sg13g2_nand2_1)
        2   10.0915    0.1763    0.1932    9.7546 v u_lag_removal/_13609_/Y (sg13g2_nand3_1)
        1    3.2935    0.0724    0.1080    9.8626 ^ u_lag_removal/_13630_/Y (sg13g2_nand3_1)
        1   24.3570    0.2391    0.2508   10.1134 v u_lag_removal/_13631_/Y (sg13g2_nand2_1)
                       0.2391    0.0020   10.1154 v u_lag_removal/g_update[1].decayed_high_8[23]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                          10.1154   data arrival time
                                 8.6900    8.6900   clock pix_clk (rise edge)
                                 0.0000    8.6900   clock source latency
        1   18.5642    0.0539    0.0229    8.7129 ^ pix_clk (in)
        1   89.0560    0.0521    0.1168    8.8298 ^ pix_clk_pin/X (sg13g2_buf_16)
        2  141.3938    0.0731    0.1517    8.9815 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   41.8854    0.1558    0.3031    9.2846 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  135.2200    0.0702    0.1717    9.4563 ^ pix_clk_north/X (sg13g2_buf_16)
        1   18.0809    0.0320    0.1691    9.6254 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_16)
        2   77.5636    0.0495    0.1085    9.7339 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   86.1712    0.0520    0.1193    9.8532 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        4  114.0468    0.0643    0.1429    9.9961 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   63.4903    0.0452    0.1307   10.1268 ^ clkbuf_3_3_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8  229.4370    0.1092    0.1584   10.2852 ^ clkbuf_3_3_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   52.8587    0.0446    0.1783   10.4635 ^ clkbuf_6_26_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        5  128.6852    0.0698    0.1313   10.5947 ^ clkbuf_7_52__f_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        5   32.9638    0.0357    0.1282   10.7230 ^ clkbuf_leaf_438_pix_clk_north_clock_regs/X (sg13g2_buf_16)
                       0.0357    0.0008   10.7237 ^ u_lag_removal/g_update[1].decayed_high_8[23]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   10.4637   clock uncertainty
                                 0.0626   10.5263   clock reconvergence pessimism
                                -0.4103   10.1160   library setup time
                                          10.1160   data required time
   -------------------------------------------------------------------------------------
                                          10.1160   data required time
                                         -10.1154   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0007   slack (MET)

func, hold, fast_1p32V_m40C
---------------------------

::

   Startpoint: u_defect_interp/line_0_write_data[22]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by pix_clk)
   Endpoint: u_line_0/u_macro (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.4612    0.0237    0.0110    0.0110 ^ pix_clk (in)
        1   75.8476    0.0187    0.0458    0.0568 ^ pix_clk_pin/X (sg13g2_buf_16)
        2  112.2162    0.0219    0.0685    0.1253 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   44.6600    0.0704    0.1398    0.2651 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   38.0018    0.0184    0.0643    0.3293 ^ delaybuf_18_pix_clk/X (sg13g2_buf_16)
        2  124.5640    0.0189    0.0449    0.3743 ^ pix_clk_south/X (sg13g2_buf_16)
        1   19.6455    0.0166    0.1048    0.4790 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_16)
        2   78.7258    0.0213    0.0474    0.5264 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        1   73.7203    0.0187    0.0515    0.5779 ^ clkbuf_1_0_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  118.4450    0.0283    0.0682    0.6462 ^ clkbuf_1_0_1_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        2   60.8530    0.0190    0.0586    0.7047 ^ clkbuf_3_0_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  129.5241    0.0290    0.0599    0.7646 ^ clkbuf_4_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        6  151.9635    0.0346    0.0769    0.8415 ^ clkbuf_6_5__f_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        8   41.0516    0.0172    0.0548    0.8963 ^ clkbuf_leaf_100_pix_clk_south_clock_regs/X (sg13g2_buf_16)
                       0.0173    0.0018    0.8981 ^ u_defect_interp/line_0_write_data[22]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   36.5795    0.1027    0.1793    1.0774 ^ u_defect_interp/line_0_write_data[22]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1    5.8100    0.0287    0.2757    1.3531 ^ u_line_0/hold23451/X (sg13g2_dlygate4sd3_1)
        1    6.6287    0.0239    0.0474    1.4006 ^ u_line_0/load_slew21314/X (sg13g2_buf_1)
                       0.0319    0.0004    1.4009 ^ u_line_0/u_macro/A_DIN[22] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.4009   data arrival time
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.4612    0.0237    0.0122    0.0122 ^ pix_clk (in)
        1   75.8476    0.0187    0.0506    0.0627 ^ pix_clk_pin/X (sg13g2_buf_16)
        2  112.2162    0.0219    0.0757    0.1384 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   44.6600    0.0771    0.1546    0.2930 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   38.0018    0.0187    0.0737    0.3666 ^ delaybuf_18_pix_clk/X (sg13g2_buf_16)
        2  124.5640    0.0189    0.0498    0.4164 ^ pix_clk_south/X (sg13g2_buf_16)
        1   25.6888    0.0151    0.0696    0.4861 ^ delaybuf_5_pix_clk/X (sg13g2_buf_16)
        1   34.1921    0.0150    0.0478    0.5339 ^ delaybuf_6_pix_clk/X (sg13g2_buf_16)
        1   27.9525    0.0143    0.0513    0.5852 ^ delaybuf_7_pix_clk/X (sg13g2_buf_16)
        1   28.0679    0.0141    0.0504    0.6356 ^ delaybuf_8_pix_clk/X (sg13g2_buf_16)
        1   30.3082    0.0147    0.0523    0.6879 ^ delaybuf_9_pix_clk/X (sg13g2_buf_16)
        1   28.8449    0.0144    0.0485    0.7364 ^ delaybuf_10_pix_clk/X (sg13g2_buf_16)
        2   76.9381    0.0208    0.0525    0.7888 ^ clkbuf_0_pix_clk_south_clock/X (sg13g2_buf_16)
        2  268.6834    0.0337    0.0661    0.8549 ^ clkbuf_1_0_0_pix_clk_south_clock/X (sg13g2_buf_16)
        4  100.7771    0.0270    0.1170    0.9719 ^ clkbuf_leaf_2_pix_clk_south_clock/X (sg13g2_buf_16)
                       0.0455    0.0111    0.9829 ^ u_line_0/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.0329   clock uncertainty
                                -0.0422    0.9908   clock reconvergence pessimism
                                 0.3951    1.3859   library hold time
                                           1.3859   data required time
   -------------------------------------------------------------------------------------
                                           1.3859   data required time
                                          -1.4009   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0150   slack (MET)

shift, setup, slow_1p08V_125C
-----------------------------

::

   Startpoint: scan_en (input port clocked by tck)
   Endpoint: u_offset_gain/dark_1[9]$_SDFF_PP0_
             (rising edge-triggered flip-flop clocked by tck)
   Path Group: tck
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.6144    0.0566    0.0284    0.0284 ^ tck (in)
        3  225.2954    0.0991    0.1440    0.1724 ^ tck_pin/X (sg13g2_buf_16)
        2  153.1640    0.0789    0.2687    0.4410 ^ tck_repeater/X (sg13g2_buf_16)
        2   41.8854    0.1770    0.3570    0.7981 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   33.4113    0.0411    0.1821    0.9802 ^ delaybuf_18_pix_clk/X (sg13g2_buf_16)
        2  143.5814    0.0649    0.1254    1.1056 ^ pix_clk_south/X (sg13g2_buf_16)
        1   17.5261    0.0327    0.2057    1.3112 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_16)
        2   85.2419    0.0524    0.1217    1.4329 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        1   93.6413    0.0546    0.1370    1.5698 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  123.2654    0.0681    0.1668    1.7366 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        2   84.9039    0.0525    0.1571    1.8938 ^ clkbuf_3_6_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  128.1743    0.0699    0.1626    2.0563 ^ clkbuf_4_12_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        7  157.8296    0.0820    0.1735    2.2298 ^ clkbuf_6_48__f_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        8   47.3812    0.0409    0.1519    2.3817 ^ clkbuf_leaf_138_pix_clk_south_clock_regs/X (sg13g2_buf_16)
                       0.0410    0.0022    2.3839 ^ u_motion_detect/store_word[149]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                20.0000   22.3839 ^ input external delay
        7  107.1001    0.1845    0.1545   22.5384 ^ scan_en (in)
        4  181.2461    0.5788    0.5745   23.1129 ^ fanout21990/X (sg13g2_buf_2)
        3  355.3466    0.2545    0.4056   23.5185 ^ wire21991/X (sg13g2_buf_8)
        4  131.0140    0.8295    1.0180   24.5365 ^ fanout21751/X (sg13g2_buf_1)
        6  159.4738    1.0092    1.0250   25.5616 ^ fanout21750/X (sg13g2_buf_1)
        6   40.5530    0.2675    0.5262   26.0878 ^ fanout21741/X (sg13g2_buf_1)
        5   50.1041    0.3226    0.4097   26.4975 ^ fanout21740/X (sg13g2_buf_1)
        4   51.6348    0.3322    0.4359   26.9334 ^ fanout21739/X (sg13g2_buf_1)
        4   20.0639    0.1418    0.2991   27.2325 ^ u_offset_gain/fanout21735/X (sg13g2_buf_1)
        7   47.5523    0.3074    0.3561   27.5885 ^ u_offset_gain/fanout21733/X (sg13g2_buf_1)
        8   49.0499    0.3172    0.4217   28.0102 ^ u_offset_gain/fanout21732/X (sg13g2_buf_1)
                       0.3173    0.0035   28.0138 ^ u_offset_gain/dark_1[9]$_SDFF_PP0_/SCE (sg13g2_sdfrbpq_1)
                                          28.0138   data arrival time
                                40.0000   40.0000   clock tck (rise edge)
                                 0.0000   40.0000   clock source latency
        1   20.6144    0.0566    0.0257   40.0257 ^ tck (in)
        3  225.2954    0.0991    0.1303   40.1560 ^ tck_pin/X (sg13g2_buf_16)
        2  153.1640    0.0789    0.2431   40.3990 ^ tck_repeater/X (sg13g2_buf_16)
        2   41.8854    0.1558    0.3230   40.7220 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  135.2200    0.0702    0.1717   40.8938 ^ pix_clk_north/X (sg13g2_buf_16)
        1   18.0809    0.0320    0.1691   41.0628 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_16)
        2   77.5636    0.0495    0.1085   41.1713 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   86.1712    0.0520    0.1193   41.2906 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        4  114.0468    0.0643    0.1429   41.4335 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   46.6442    0.0400    0.1269   41.5605 ^ clkbuf_3_2_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8  231.8289    0.1096    0.1565   41.7170 ^ clkbuf_3_2_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   45.8412    0.0417    0.1551   41.8720 ^ clkbuf_6_16_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        6  128.7581    0.0694    0.1252   41.9972 ^ clkbuf_7_33__f_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8   34.7899    0.0363    0.1301   42.1273 ^ clkbuf_leaf_131_pix_clk_north_clock_regs/X (sg13g2_buf_16)
                       0.0363    0.0018   42.1291 ^ u_offset_gain/dark_1[9]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   41.8691   clock uncertainty
                                 0.0000   41.8691   clock reconvergence pessimism
                                -0.4221   41.4470   library setup time
                                          41.4470   data required time
   -------------------------------------------------------------------------------------
                                          41.4470   data required time
                                         -28.0138   data arrival time
   -------------------------------------------------------------------------------------
                                          13.4332   slack (MET)

shift, hold, fast_1p32V_m40C
----------------------------

::

   Startpoint: u_defect_interp/line_0_write_data[22]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by tck)
   Endpoint: u_line_0/u_macro (rising edge-triggered flip-flop clocked by tck)
   Path Group: tck
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.0721    0.0246    0.0121    0.0121 ^ tck (in)
        3  185.4176    0.0216    0.0476    0.0598 ^ tck_pin/X (sg13g2_buf_16)
        2  121.4872    0.0255    0.1264    0.1861 ^ tck_repeater/X (sg13g2_buf_16)
        2   44.6600    0.0704    0.1547    0.3408 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   38.0018    0.0184    0.0643    0.4051 ^ delaybuf_18_pix_clk/X (sg13g2_buf_16)
        2  124.5640    0.0189    0.0449    0.4500 ^ pix_clk_south/X (sg13g2_buf_16)
        1   19.6455    0.0166    0.1048    0.5548 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_16)
        2   78.7258    0.0213    0.0474    0.6022 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        1   73.7203    0.0187    0.0515    0.6537 ^ clkbuf_1_0_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  118.4450    0.0283    0.0682    0.7219 ^ clkbuf_1_0_1_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        2   60.8530    0.0190    0.0586    0.7805 ^ clkbuf_3_0_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  129.5241    0.0290    0.0599    0.8404 ^ clkbuf_4_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        6  151.9635    0.0346    0.0769    0.9172 ^ clkbuf_6_5__f_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        8   41.0516    0.0172    0.0548    0.9720 ^ clkbuf_leaf_100_pix_clk_south_clock_regs/X (sg13g2_buf_16)
                       0.0173    0.0018    0.9738 ^ u_defect_interp/line_0_write_data[22]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   36.5795    0.1027    0.1793    1.1532 ^ u_defect_interp/line_0_write_data[22]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1    5.8100    0.0287    0.2757    1.4289 ^ u_line_0/hold23451/X (sg13g2_dlygate4sd3_1)
        1    6.6287    0.0239    0.0474    1.4763 ^ u_line_0/load_slew21314/X (sg13g2_buf_1)
                       0.0319    0.0004    1.4767 ^ u_line_0/u_macro/A_DIN[22] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.4767   data arrival time
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.0721    0.0246    0.0134    0.0134 ^ tck (in)
        3  185.4176    0.0216    0.0527    0.0660 ^ tck_pin/X (sg13g2_buf_16)
        2  121.4872    0.0255    0.1397    0.2057 ^ tck_repeater/X (sg13g2_buf_16)
        2   44.6600    0.0771    0.1710    0.3767 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   38.0018    0.0187    0.0737    0.4504 ^ delaybuf_18_pix_clk/X (sg13g2_buf_16)
        2  124.5640    0.0189    0.0498    0.5002 ^ pix_clk_south/X (sg13g2_buf_16)
        1   25.6888    0.0151    0.0696    0.5698 ^ delaybuf_5_pix_clk/X (sg13g2_buf_16)
        1   34.1921    0.0150    0.0478    0.6176 ^ delaybuf_6_pix_clk/X (sg13g2_buf_16)
        1   27.9525    0.0143    0.0513    0.6689 ^ delaybuf_7_pix_clk/X (sg13g2_buf_16)
        1   28.0679    0.0141    0.0504    0.7193 ^ delaybuf_8_pix_clk/X (sg13g2_buf_16)
        1   30.3082    0.0147    0.0523    0.7716 ^ delaybuf_9_pix_clk/X (sg13g2_buf_16)
        1   28.8449    0.0144    0.0485    0.8201 ^ delaybuf_10_pix_clk/X (sg13g2_buf_16)
        2   76.9381    0.0208    0.0525    0.8726 ^ clkbuf_0_pix_clk_south_clock/X (sg13g2_buf_16)
        2  268.6834    0.0337    0.0661    0.9386 ^ clkbuf_1_0_0_pix_clk_south_clock/X (sg13g2_buf_16)
        4  100.7771    0.0270    0.1170    1.0556 ^ clkbuf_leaf_2_pix_clk_south_clock/X (sg13g2_buf_16)
                       0.0455    0.0111    1.0667 ^ u_line_0/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.1167   clock uncertainty
                                -0.0501    1.0665   clock reconvergence pessimism
                                 0.3951    1.4617   library hold time
                                           1.4617   data required time
   -------------------------------------------------------------------------------------
                                           1.4617   data required time
                                          -1.4767   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0150   slack (MET)
