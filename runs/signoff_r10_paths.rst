Worst paths of run signoff_r10
==============================

Excerpts of sign-off's own timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt of the run's folder) on the layout of run signoff_r10: the path with the least setup slack of each mode at the slow corner and the path with the least hold slack at the fast corner, as the reports give them. Each excerpt is written by ``scripts/worst_paths.py`` from its report; the reports themselves are not committed.

func, setup, slow_1p08V_125C
----------------------------

::

   Startpoint: u_motion_detect/u_line_control/column_zero$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by pix_clk)
   Endpoint: u_motion_detect/east_diff[11]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.6194    0.0539    0.0254    0.0254 ^ pix_clk (in)
        1   94.3663    0.0542    0.1311    0.1565 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  117.0538    0.0629    0.1607    0.3172 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   27.9663    0.1230    0.2895    0.6067 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    9.5638    0.0330    0.1535    0.7602 ^ delaybuf_16_pix_clk/X (sg13g2_buf_8)
        2   27.6107    0.0416    0.1130    0.8733 ^ delaybuf_17_pix_clk/X (sg13g2_buf_8)
        2  120.8068    0.0590    0.1239    0.9971 ^ pix_clk_south/X (sg13g2_buf_16)
        1    9.5689    0.0318    0.1853    1.1824 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   67.6621    0.0706    0.1365    1.3189 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   59.4404    0.0656    0.1572    1.4761 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   90.2287    0.0894    0.1789    1.6550 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   72.8076    0.0765    0.1796    1.8346 ^ clkbuf_3_4_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   87.7769    0.0876    0.1843    2.0189 ^ clkbuf_4_8_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   72.1831    0.0752    0.1790    2.1979 ^ clkbuf_6_35__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   42.8027    0.0897    0.2143    2.4122 ^ clkbuf_leaf_338_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0898    0.0026    2.4148 ^ u_motion_detect/u_line_control/column_zero$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        2   79.2713    0.4167    0.6622    3.0770 v u_motion_detect/u_line_control/column_zero$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        8  157.7804    0.2222    0.4148    3.4918 v u_motion_detect/fanout21245/X (sg13g2_buf_4)
        5   29.9568    0.0983    0.2956    3.7874 v u_motion_detect/place20384/X (sg13g2_buf_2)
        8   73.9241    0.2020    0.2880    4.0755 v u_motion_detect/place20381/X (sg13g2_buf_2)
        5   31.4703    0.1714    0.3078    4.3833 v u_motion_detect/place20380/X (sg13g2_buf_1)
        6   24.6689    0.1369    0.2572    4.6405 v u_motion_detect/place20379/X (sg13g2_buf_1)
        1   43.6279    0.9170    0.8457    5.4861 ^ u_motion_detect/_6288_/Y (sg13g2_a221oi_1)
        2    7.4052    0.1802    0.2460    5.7322 v u_motion_detect/_6289_/Y (sg13g2_inv_1)
        4   16.3767    0.2464    0.2751    6.0073 ^ u_motion_detect/_6302_/Y (sg13g2_nor2_1)
        3   13.7991    0.1268    0.1966    6.2039 v u_motion_detect/_6304_/Y (sg13g2_nor2_1)
        1    3.3113    0.0531    0.0799    6.2838 ^ u_motion_detect/_6305_/Y (sg13g2_inv_1)
        3   16.5868    0.1016    0.1195    6.4033 v u_motion_detect/_6310_/Y (sg13g2_nor2_1)
        2   12.4773    0.3315    0.3566    6.7599 ^ u_motion_detect/_6332_/Y (sg13g2_a221oi_1)
        1    3.7640    0.0863    0.1319    6.8918 v u_motion_detect/_6333_/Y (sg13g2_nor2_1)
        2   11.3362    0.1734    0.1841    7.0760 ^ u_motion_detect/_6335_/Y (sg13g2_nor2b_1)
        1    3.5435    0.0558    0.0913    7.1673 v u_motion_detect/_6336_/Y (sg13g2_inv_1)
        1    4.7267    0.1053    0.1257    7.2930 ^ u_motion_detect/_6360_/Y (sg13g2_a21oi_1)
        2    7.0564    0.0585    0.0909    7.3839 v u_motion_detect/_6361_/Y (sg13g2_inv_1)
        1   12.2896    0.1936    0.2003    7.5842 ^ u_motion_detect/_6394_/Y (sg13g2_a21oi_1)
        1    8.3730    0.1160    0.1838    7.7680 v u_motion_detect/_6396_/Y (sg13g2_o21ai_1)
        1    3.9946    0.0694    0.0856    7.8536 ^ u_motion_detect/_6407_/Y (sg13g2_nand2_1)
        1   27.7639    0.4032    0.3758    8.2294 v u_motion_detect/_6409_/Y (sg13g2_nand3_1)
        7   29.8337    0.2618    0.3706    8.6000 ^ u_motion_detect/_6418_/Y (sg13g2_nand2_1)
        5   20.3186    0.1723    0.2348    8.8348 v u_motion_detect/_6512_/Y (sg13g2_inv_1)
        1    4.0147    0.0743    0.1164    8.9512 ^ u_motion_detect/_6514_/Y (sg13g2_nand2b_1)
        2   10.4762    0.1787    0.2113    9.1626 v u_motion_detect/_6517_/Y (sg13g2_nand3_1)
        1    3.6060    0.0744    0.1107    9.2733 ^ u_motion_detect/_6518_/Y (sg13g2_nand3_1)
        2   14.5839    0.1557    0.1723    9.4455 v u_motion_detect/_6521_/Y (sg13g2_nand2_1)
        1    5.6212    0.1264    0.1707    9.6162 ^ u_motion_detect/_6522_/Y (sg13g2_a21oi_1)
        1   30.5215    0.4240    0.4500   10.0662 ^ u_motion_detect/_6523_/X (sg13g2_xor2_1)
        1    4.0196    0.1351    0.2216   10.2878 v u_motion_detect/_6525_/Y (sg13g2_a21oi_1)
                       0.1351    0.0003   10.2880 v u_motion_detect/east_diff[11]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                          10.2880   data arrival time
                                 8.6900    8.6900   clock pix_clk (rise edge)
                                 0.0000    8.6900   clock source latency
        1   18.6194    0.0539    0.0230    8.7130 ^ pix_clk (in)
        1   94.3663    0.0542    0.1186    8.8316 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  117.0538    0.0629    0.1454    8.9770 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   27.9663    0.1124    0.2620    9.2390 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    9.5638    0.0324    0.1346    9.3735 ^ delaybuf_16_pix_clk/X (sg13g2_buf_8)
        2   27.6107    0.0416    0.1019    9.4754 ^ delaybuf_17_pix_clk/X (sg13g2_buf_8)
        2  120.8068    0.0590    0.1120    9.5875 ^ pix_clk_south/X (sg13g2_buf_16)
        1    9.5689    0.0318    0.1677    9.7552 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   67.6621    0.0706    0.1235    9.8786 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   59.4404    0.0656    0.1422   10.0209 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   90.2287    0.0894    0.1618   10.1827 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   75.2346    0.0783    0.1702   10.3529 ^ clkbuf_3_6_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   92.7439    0.0916    0.1697   10.5226 ^ clkbuf_4_12_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   78.4269    0.0806    0.1712   10.6938 ^ clkbuf_6_50__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   46.1003    0.0945    0.1991   10.8929 ^ clkbuf_leaf_230_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0945    0.0010   10.8939 ^ u_motion_detect/east_diff[11]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   10.6339   clock uncertainty
                                 0.1623   10.7962   clock reconvergence pessimism
                                -0.3554   10.4408   library setup time
                                          10.4408   data required time
   -------------------------------------------------------------------------------------
                                          10.4408   data required time
                                         -10.2880   data arrival time
   -------------------------------------------------------------------------------------
                                           0.1527   slack (MET)

shift, setup, slow_1p08V_125C
-----------------------------

::

   Startpoint: scan_en (input port clocked by tck)
   Endpoint: u_lag_removal/g_carry[3].carried[17]$_DFF_P_
             (rising edge-triggered flip-flop clocked by tck)
   Path Group: tck
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   21.7117    0.0580    0.0299    0.0299 ^ tck (in)
        3  238.4076    0.1053    0.1473    0.1772 ^ tck_pin/X (sg13g2_buf_16)
        1  135.7142    0.0731    0.2740    0.4511 ^ tck_repeater/X (sg13g2_buf_16)
        2   27.9663    0.1230    0.3058    0.7569 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    9.5638    0.0330    0.1535    0.9104 ^ delaybuf_16_pix_clk/X (sg13g2_buf_8)
        2   27.6107    0.0416    0.1130    1.0234 ^ delaybuf_17_pix_clk/X (sg13g2_buf_8)
        2  120.8068    0.0590    0.1239    1.1473 ^ pix_clk_south/X (sg13g2_buf_16)
        1    9.5689    0.0318    0.1853    1.3326 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   67.6621    0.0706    0.1365    1.4691 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   59.4404    0.0656    0.1572    1.6263 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   90.2287    0.0894    0.1789    1.8052 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   47.4678    0.0570    0.1744    1.9795 ^ clkbuf_3_7_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   97.2386    0.0943    0.1736    2.1531 ^ clkbuf_4_15_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   53.5657    0.0614    0.1748    2.3278 ^ clkbuf_6_61__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   38.8743    0.0840    0.1918    2.5197 ^ clkbuf_leaf_203_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0842    0.0033    2.5230 ^ u_motion_detect/middle_prev[12]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                20.0000   22.5230 ^ input external delay
        1   11.7768    0.0448    0.0166   22.5396 ^ scan_en (in)
        7  388.1934    0.6191    0.4873   23.0268 ^ fanout22755/X (sg13g2_buf_4)
        4  144.6125    0.9146    1.0592   24.0860 ^ fanout22604/X (sg13g2_buf_1)
        4   91.0331    0.5804    0.7506   24.8366 ^ fanout22603/X (sg13g2_buf_1)
        6   88.2600    0.5621    0.6589   25.4955 ^ fanout22602/X (sg13g2_buf_1)
        5   45.0308    0.2923    0.4773   25.9728 ^ fanout22584/X (sg13g2_buf_1)
        7   54.6820    0.3522    0.4387   26.4115 ^ fanout22583/X (sg13g2_buf_1)
        4   29.4078    0.1962    0.3442   26.7557 ^ fanout22582/X (sg13g2_buf_1)
        8   59.8542    0.3842    0.4309   27.1866 ^ fanout22581/X (sg13g2_buf_1)
        8   50.7219    0.3277    0.4514   27.6380 ^ fanout22580/X (sg13g2_buf_1)
                       0.3278    0.0037   27.6417 ^ u_lag_removal/g_carry[3].carried[17]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
                                          27.6417   data arrival time
                                40.0000   40.0000   clock tck (rise edge)
                                 0.0000   40.0000   clock source latency
        1   21.7117    0.0580    0.0270   40.0270 ^ tck (in)
        3  238.4076    0.1053    0.1333   40.1603 ^ tck_pin/X (sg13g2_buf_16)
        1  135.7142    0.0731    0.2479   40.4081 ^ tck_repeater/X (sg13g2_buf_16)
        2   27.9663    0.1124    0.2767   40.6848 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  115.4882    0.0609    0.1497   40.8345 ^ pix_clk_north/X (sg13g2_buf_16)
        1   10.7903    0.0322    0.1606   40.9951 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   66.2574    0.0695    0.1242   41.1193 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   79.8503    0.0819    0.1478   41.2671 ^ clkbuf_1_1_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   98.1214    0.0948    0.1856   41.4526 ^ clkbuf_1_1_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   61.9822    0.0683    0.1592   41.6118 ^ clkbuf_3_7_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  179.6180    0.1623    0.1925   41.8043 ^ clkbuf_3_7_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        2   44.4296    0.0590    0.2193   42.0236 ^ clkbuf_6_56_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   55.1995    0.0619    0.1333   42.1569 ^ clkbuf_7_113__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8   36.9050    0.0807    0.1723   42.3293 ^ clkbuf_leaf_273_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0807    0.0016   42.3308 ^ u_lag_removal/g_carry[3].carried[17]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   42.0708   clock uncertainty
                                 0.0000   42.0708   clock reconvergence pessimism
                                -0.4171   41.6538   library setup time
                                          41.6538   data required time
   -------------------------------------------------------------------------------------
                                          41.6538   data required time
                                         -27.6417   data arrival time
   -------------------------------------------------------------------------------------
                                          14.0121   slack (MET)

func, hold, fast_1p32V_m40C
---------------------------

::

   Startpoint: u_state_store/state_hi_2_write_data[11]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by pix_clk)
   Endpoint: u_state_hi_2/u_macro
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.5046    0.0237    0.0110    0.0110 ^ pix_clk (in)
        1   80.0200    0.0195    0.0464    0.0574 ^ pix_clk_pin/X (sg13g2_buf_16)
        1   92.9217    0.0199    0.0655    0.1229 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   30.7965    0.0522    0.1214    0.2443 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   94.9510    0.0203    0.0580    0.3023 ^ pix_clk_north/X (sg13g2_buf_16)
        1   11.4260    0.0154    0.0821    0.3844 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   57.9552    0.0269    0.0515    0.4359 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   65.6875    0.0293    0.0548    0.4907 ^ clkbuf_1_1_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   88.8872    0.0381    0.0773    0.5681 ^ clkbuf_1_1_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   51.6482    0.0256    0.0621    0.6302 ^ clkbuf_3_7_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  164.7119    0.0612    0.0684    0.6985 ^ clkbuf_3_7_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        2   36.3969    0.0241    0.1120    0.8106 ^ clkbuf_6_57_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   62.4174    0.0287    0.0564    0.8669 ^ clkbuf_7_114__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        3   21.6646    0.0256    0.0646    0.9316 ^ clkbuf_leaf_305_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0256    0.0003    0.9319 ^ u_state_store/state_hi_2_write_data[11]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   29.4854    0.0850    0.1718    1.1037 ^ u_state_store/state_hi_2_write_data[11]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1   15.8189    0.0538    0.2890    1.3927 ^ u_state_hi_2/hold23511/X (sg13g2_dlygate4sd3_1)
                       0.0719    0.0016    1.3943 ^ u_state_hi_2/u_macro/A_DIN[11] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.3943   data arrival time
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.5046    0.0237    0.0122    0.0122 ^ pix_clk (in)
        1   80.0200    0.0195    0.0513    0.0634 ^ pix_clk_pin/X (sg13g2_buf_16)
        1   92.9217    0.0199    0.0724    0.1358 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   30.7965    0.0558    0.1342    0.2700 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   94.9510    0.0205    0.0656    0.3355 ^ pix_clk_north/X (sg13g2_buf_16)
        1    9.6594    0.0192    0.0772    0.4128 ^ macro_north_delay_0/X (sg13g2_buf_4)
        1   15.3309    0.0145    0.0470    0.4598 ^ delaybuf_9_pix_clk/X (sg13g2_buf_8)
        1   23.7466    0.0166    0.0479    0.5077 ^ delaybuf_10_pix_clk/X (sg13g2_buf_8)
        1   17.6956    0.0151    0.0496    0.5573 ^ delaybuf_11_pix_clk/X (sg13g2_buf_8)
        1   19.2898    0.0154    0.0472    0.6045 ^ delaybuf_12_pix_clk/X (sg13g2_buf_8)
        1   18.0635    0.0151    0.0483    0.6528 ^ delaybuf_13_pix_clk/X (sg13g2_buf_8)
        1   17.2153    0.0149    0.0477    0.7005 ^ delaybuf_14_pix_clk/X (sg13g2_buf_8)
        2   63.7725    0.0289    0.0578    0.7583 ^ clkbuf_0_pix_clk_north_clock/X (sg13g2_buf_8)
        2  122.0481    0.0457    0.0673    0.8256 ^ clkbuf_1_1_0_pix_clk_north_clock/X (sg13g2_buf_8)
        4  144.2228    0.0581    0.1243    0.9498 ^ clkbuf_leaf_0_pix_clk_north_clock/X (sg13g2_buf_8)
                       0.0904    0.0187    0.9685 ^ u_state_hi_2/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.0185   clock uncertainty
                                -0.0333    0.9853   clock reconvergence pessimism
                                 0.3712    1.3565   library hold time
                                           1.3565   data required time
   -------------------------------------------------------------------------------------
                                           1.3565   data required time
                                          -1.3943   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0378   slack (MET)

shift, hold, fast_1p32V_m40C
----------------------------

::

   Startpoint: u_state_store/state_hi_2_write_data[11]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by tck)
   Endpoint: u_state_hi_2/u_macro (rising edge-triggered flip-flop clocked by tck)
   Path Group: tck
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.9342    0.0251    0.0126    0.0126 ^ tck (in)
        3  195.7200    0.0224    0.0482    0.0608 ^ tck_pin/X (sg13g2_buf_16)
        1  107.6064    0.0255    0.1298    0.1906 ^ tck_repeater/X (sg13g2_buf_16)
        2   30.7965    0.0522    0.1310    0.3216 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   94.9510    0.0203    0.0580    0.3797 ^ pix_clk_north/X (sg13g2_buf_16)
        1   11.4260    0.0154    0.0821    0.4618 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   57.9552    0.0269    0.0515    0.5133 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   65.6875    0.0293    0.0548    0.5681 ^ clkbuf_1_1_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   88.8872    0.0381    0.0773    0.6454 ^ clkbuf_1_1_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   51.6482    0.0256    0.0621    0.7076 ^ clkbuf_3_7_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  164.7119    0.0612    0.0684    0.7759 ^ clkbuf_3_7_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        2   36.3969    0.0241    0.1120    0.8880 ^ clkbuf_6_57_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   62.4174    0.0287    0.0564    0.9443 ^ clkbuf_7_114__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        3   21.6646    0.0256    0.0646    1.0090 ^ clkbuf_leaf_305_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0256    0.0003    1.0092 ^ u_state_store/state_hi_2_write_data[11]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        3   29.4854    0.0850    0.1718    1.1811 ^ u_state_store/state_hi_2_write_data[11]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1   15.8189    0.0538    0.2890    1.4700 ^ u_state_hi_2/hold23511/X (sg13g2_dlygate4sd3_1)
                       0.0719    0.0016    1.4717 ^ u_state_hi_2/u_macro/A_DIN[11] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.4717   data arrival time
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.9342    0.0251    0.0139    0.0139 ^ tck (in)
        3  195.7200    0.0224    0.0533    0.0672 ^ tck_pin/X (sg13g2_buf_16)
        1  107.6064    0.0255    0.1435    0.2107 ^ tck_repeater/X (sg13g2_buf_16)
        2   30.7965    0.0558    0.1448    0.3555 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   94.9510    0.0205    0.0656    0.4211 ^ pix_clk_north/X (sg13g2_buf_16)
        1    9.6594    0.0192    0.0772    0.4983 ^ macro_north_delay_0/X (sg13g2_buf_4)
        1   15.3309    0.0145    0.0470    0.5453 ^ delaybuf_9_pix_clk/X (sg13g2_buf_8)
        1   23.7466    0.0166    0.0479    0.5932 ^ delaybuf_10_pix_clk/X (sg13g2_buf_8)
        1   17.6956    0.0151    0.0496    0.6428 ^ delaybuf_11_pix_clk/X (sg13g2_buf_8)
        1   19.2898    0.0154    0.0472    0.6900 ^ delaybuf_12_pix_clk/X (sg13g2_buf_8)
        1   18.0635    0.0151    0.0483    0.7383 ^ delaybuf_13_pix_clk/X (sg13g2_buf_8)
        1   17.2153    0.0149    0.0477    0.7860 ^ delaybuf_14_pix_clk/X (sg13g2_buf_8)
        2   63.7725    0.0289    0.0578    0.8438 ^ clkbuf_0_pix_clk_north_clock/X (sg13g2_buf_8)
        2  122.0481    0.0457    0.0673    0.9111 ^ clkbuf_1_1_0_pix_clk_north_clock/X (sg13g2_buf_8)
        4  144.2228    0.0581    0.1243    1.0354 ^ clkbuf_leaf_0_pix_clk_north_clock/X (sg13g2_buf_8)
                       0.0904    0.0187    1.0541 ^ u_state_hi_2/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.1041   clock uncertainty
                                -0.0414    1.0627   clock reconvergence pessimism
                                 0.3712    1.4339   library hold time
                                           1.4339   data required time
   -------------------------------------------------------------------------------------
                                           1.4339   data required time
                                          -1.4717   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0378   slack (MET)
