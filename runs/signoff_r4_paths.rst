Worst paths of run signoff_r4
=============================

Excerpts of sign-off's own timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt of the run's folder) on the layout of run signoff_r4: the path with the least setup slack of each mode at the slow corner and the path with the least hold slack at the fast corner, as the reports give them. Each excerpt is written by ``scripts/worst_paths.py`` from its report; the reports themselves are not committed.

func, setup, slow_1p08V_125C
----------------------------

::

   Startpoint: wb_ready (input port clocked by pix_clk)
   Endpoint: u_writeback/wb_data[62]$_DFFE_PP_
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: max
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   18.5642    0.0539    0.0253    0.0253 ^ pix_clk (in)
        1   89.0432    0.0521    0.1291    0.1545 ^ pix_clk_pin/X (sg13g2_buf_16)
        2  141.3981    0.0731    0.1677    0.3222 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   41.8854    0.1775    0.3350    0.6572 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  135.1737    0.0712    0.1995    0.8567 ^ pix_clk_north/X (sg13g2_buf_16)
        1   18.0608    0.0320    0.1871    1.0439 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_16)
        2   77.5188    0.0495    0.1199    1.1637 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   75.9363    0.0483    0.1298    1.2936 ^ clkbuf_1_1_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        4  128.3903    0.0699    0.1605    1.4541 ^ clkbuf_1_1_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   65.0918    0.0459    0.1507    1.6048 ^ clkbuf_3_5_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8  243.6829    0.1166    0.1773    1.7821 ^ clkbuf_3_5_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   49.9040    0.0438    0.1878    1.9699 ^ clkbuf_6_47_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        5  107.2845    0.0610    0.1358    2.1056 ^ clkbuf_7_95__f_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8   40.0911    0.0378    0.1379    2.2436 ^ clkbuf_leaf_373_pix_clk_north_clock_regs/X (sg13g2_buf_16)
                       0.0378    0.0018    2.2454 ^ u_writeback/fifo[1219]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                 4.3500    6.5954 v input external delay
        1    5.7040    0.0306    0.0069    6.6023 v wb_ready (in)
        1    8.5182    0.0575    0.1198    6.7222 v input8862/X (sg13g2_buf_1)
        2  116.3406    0.0998    0.1718    6.8939 v u_writeback/place21176/X (sg13g2_buf_8)
        2    6.6522    0.1212    0.1705    7.0644 ^ u_writeback/_06040_/Y (sg13g2_nor2b_1)
        2   20.1541    0.1393    0.2226    7.2870 ^ u_writeback/place19315/X (sg13g2_buf_1)
        6   44.0615    0.2855    0.3413    7.6284 ^ u_writeback/place19314/X (sg13g2_buf_1)
        8   77.7310    0.4934    0.5388    8.1671 ^ u_writeback/place19313/X (sg13g2_buf_1)
        8   64.4349    0.4118    0.5393    8.7065 ^ u_writeback/place19310/X (sg13g2_buf_1)
        7   60.4508    0.3869    0.5035    9.2100 ^ u_writeback/place19309/X (sg13g2_buf_1)
        6   27.1704    0.1828    0.3427    9.5526 ^ u_writeback/place19308/X (sg13g2_buf_1)
        1    2.7787    0.0754    0.1175    9.6701 v u_writeback/_10044_/Y (sg13g2_nand2_1)
        1    4.7829    0.0418    0.1438    9.8139 v u_writeback/_10045_/X (sg13g2_and2_1)
        1    3.8807    0.1229    0.0643    9.8782 ^ u_writeback/_10046_/Y (sg13g2_o21ai_1)
                       0.1229    0.0002    9.8784 ^ u_writeback/wb_data[62]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                           9.8784   data arrival time
                                 8.6900    8.6900   clock pix_clk (rise edge)
                                 0.0000    8.6900   clock source latency
        1   18.5642    0.0539    0.0229    8.7129 ^ pix_clk (in)
        1   89.0432    0.0521    0.1168    8.8298 ^ pix_clk_pin/X (sg13g2_buf_16)
        2  141.3981    0.0731    0.1517    8.9815 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   41.8854    0.1558    0.3031    9.2846 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  135.1737    0.0702    0.1717    9.4563 ^ pix_clk_north/X (sg13g2_buf_16)
        1   18.0608    0.0320    0.1690    9.6254 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_16)
        2   77.5188    0.0495    0.1084    9.7338 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   75.9363    0.0483    0.1175    9.8513 ^ clkbuf_1_1_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        4  128.3903    0.0699    0.1452    9.9965 ^ clkbuf_1_1_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   65.0918    0.0459    0.1364   10.1329 ^ clkbuf_3_5_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8  243.6829    0.1166    0.1604   10.2933 ^ clkbuf_3_5_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   60.7790    0.0470    0.1679   10.4612 ^ clkbuf_6_41_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        5   99.4853    0.0580    0.1275   10.5887 ^ clkbuf_7_83__f_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8   44.6346    0.0391    0.1164   10.7051 ^ clkbuf_leaf_379_pix_clk_north_clock_regs/X (sg13g2_buf_16)
                       0.0392    0.0033   10.7083 ^ u_writeback/wb_data[62]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   10.4483   clock uncertainty
                                 0.0000   10.4483   clock reconvergence pessimism
                                -0.3497   10.0986   library setup time
                                          10.0986   data required time
   -------------------------------------------------------------------------------------
                                          10.0986   data required time
                                          -9.8784   data arrival time
   -------------------------------------------------------------------------------------
                                           0.2202   slack (MET)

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
        3  225.2442    0.0991    0.1440    0.1724 ^ tck_pin/X (sg13g2_buf_16)
        2  153.1295    0.0789    0.2686    0.4410 ^ tck_repeater/X (sg13g2_buf_16)
        2   41.8854    0.1775    0.3570    0.7980 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   33.4113    0.0411    0.1823    0.9803 ^ delaybuf_18_pix_clk/X (sg13g2_buf_16)
        2  143.5984    0.0649    0.1254    1.1057 ^ pix_clk_south/X (sg13g2_buf_16)
        1   17.5261    0.0327    0.2057    1.3114 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_16)
        2   85.2924    0.0524    0.1217    1.4330 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        1   93.6413    0.0546    0.1370    1.5700 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  123.2654    0.0681    0.1668    1.7368 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        2   71.2722    0.0480    0.1579    1.8948 ^ clkbuf_3_4_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  121.0850    0.0668    0.1476    2.0423 ^ clkbuf_4_8_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        7  155.5512    0.0805    0.1690    2.2113 ^ clkbuf_6_33__f_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        8   46.1220    0.0408    0.1713    2.3826 ^ clkbuf_leaf_344_pix_clk_south_clock_regs/X (sg13g2_buf_16)
                       0.0408    0.0013    2.3839 ^ u_motion_detect/u_line_control/in_valid$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                20.0000   22.3839 ^ input external delay
        7   99.0076    0.1722    0.1431   22.5269 ^ scan_en (in)
        4  181.2874    0.5789    0.5698   23.0967 ^ fanout21990/X (sg13g2_buf_2)
        3  362.2080    0.2590    0.4073   23.5040 ^ wire21991/X (sg13g2_buf_8)
        4  130.9446    0.8291    1.0252   24.5291 ^ fanout21751/X (sg13g2_buf_1)
        6  159.7919    1.0112    1.0263   25.5555 ^ fanout21750/X (sg13g2_buf_1)
        6   40.5530    0.2675    0.5265   26.0820 ^ fanout21741/X (sg13g2_buf_1)
        5   50.0275    0.3222    0.4094   26.4914 ^ fanout21740/X (sg13g2_buf_1)
        4   51.6672    0.3324    0.4359   26.9273 ^ fanout21739/X (sg13g2_buf_1)
        4   20.0639    0.1418    0.2991   27.2264 ^ u_offset_gain/fanout21735/X (sg13g2_buf_1)
        7   47.5523    0.3074    0.3561   27.5825 ^ u_offset_gain/fanout21733/X (sg13g2_buf_1)
        8   49.0499    0.3172    0.4217   28.0042 ^ u_offset_gain/fanout21732/X (sg13g2_buf_1)
                       0.3173    0.0035   28.0077 ^ u_offset_gain/dark_1[9]$_SDFF_PP0_/SCE (sg13g2_sdfrbpq_1)
                                          28.0077   data arrival time
                                40.0000   40.0000   clock tck (rise edge)
                                 0.0000   40.0000   clock source latency
        1   20.6144    0.0566    0.0257   40.0257 ^ tck (in)
        3  225.2442    0.0991    0.1303   40.1559 ^ tck_pin/X (sg13g2_buf_16)
        2  153.1295    0.0789    0.2431   40.3990 ^ tck_repeater/X (sg13g2_buf_16)
        2   41.8854    0.1558    0.3230   40.7220 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  135.1737    0.0702    0.1717   40.8937 ^ pix_clk_north/X (sg13g2_buf_16)
        1   18.0608    0.0320    0.1690   41.0627 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_16)
        2   77.5188    0.0495    0.1084   41.1712 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   86.1712    0.0520    0.1193   41.2905 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        4  114.0468    0.0643    0.1429   41.4334 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        1   46.6520    0.0400    0.1269   41.5603 ^ clkbuf_3_2_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8  231.8348    0.1096    0.1565   41.7168 ^ clkbuf_3_2_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   45.8597    0.0417    0.1551   41.8719 ^ clkbuf_6_16_0_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        6  128.9414    0.0695    0.1253   41.9972 ^ clkbuf_7_33__f_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        8   34.7899    0.0363    0.1301   42.1273 ^ clkbuf_leaf_131_pix_clk_north_clock_regs/X (sg13g2_buf_16)
                       0.0363    0.0017   42.1291 ^ u_offset_gain/dark_1[9]$_SDFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   41.8691   clock uncertainty
                                 0.0000   41.8691   clock reconvergence pessimism
                                -0.4221   41.4470   library setup time
                                          41.4470   data required time
   -------------------------------------------------------------------------------------
                                          41.4470   data required time
                                         -28.0077   data arrival time
   -------------------------------------------------------------------------------------
                                          13.4393   slack (MET)

func, hold, fast_1p32V_m40C
---------------------------

::

   Startpoint: u_motion_detect/motion_0_address[4]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by pix_clk)
   Endpoint: u_motion_1/u_macro
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.4612    0.0237    0.0110    0.0110 ^ pix_clk (in)
        1   75.8375    0.0187    0.0458    0.0568 ^ pix_clk_pin/X (sg13g2_buf_16)
        2  112.2196    0.0219    0.0685    0.1253 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   44.6600    0.0704    0.1398    0.2651 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   38.0018    0.0184    0.0643    0.3293 ^ delaybuf_18_pix_clk/X (sg13g2_buf_16)
        2  124.5773    0.0189    0.0449    0.3743 ^ pix_clk_south/X (sg13g2_buf_16)
        1   19.6455    0.0166    0.1048    0.4790 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_16)
        2   78.7655    0.0213    0.0474    0.5264 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        1   79.4503    0.0192    0.0519    0.5783 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  120.3515    0.0269    0.0681    0.6464 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        2   67.7496    0.0202    0.0677    0.7142 ^ clkbuf_3_4_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  118.6383    0.0262    0.0586    0.7728 ^ clkbuf_4_8_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        7  163.3440    0.0311    0.0673    0.8401 ^ clkbuf_6_33__f_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        8   41.9066    0.0183    0.0773    0.9173 ^ clkbuf_leaf_346_pix_clk_south_clock_regs/X (sg13g2_buf_16)
                       0.0183    0.0019    0.9193 ^ u_motion_detect/motion_0_address[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3   37.1262    0.0860    0.1780    1.0973 v u_motion_detect/motion_0_address[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1   72.6788    0.1571    0.1564    1.2537 v place20603/X (sg13g2_buf_1)
        2   60.0147    0.0463    0.1198    1.3735 v place20602/X (sg13g2_buf_4)
                       0.0645    0.0072    1.3807 v u_motion_1/u_macro/A_ADDR[4] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.3807   data arrival time
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.4612    0.0237    0.0122    0.0122 ^ pix_clk (in)
        1   75.8375    0.0187    0.0506    0.0627 ^ pix_clk_pin/X (sg13g2_buf_16)
        2  112.2196    0.0219    0.0757    0.1384 ^ pix_clk_repeater/X (sg13g2_buf_16)
        2   44.6600    0.0773    0.1546    0.2930 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   38.0018    0.0188    0.0737    0.3667 ^ delaybuf_18_pix_clk/X (sg13g2_buf_16)
        2  124.5773    0.0189    0.0498    0.4165 ^ pix_clk_south/X (sg13g2_buf_16)
        1   25.6888    0.0151    0.0696    0.4861 ^ delaybuf_5_pix_clk/X (sg13g2_buf_16)
        1   34.2314    0.0150    0.0478    0.5339 ^ delaybuf_6_pix_clk/X (sg13g2_buf_16)
        1   27.9549    0.0143    0.0513    0.5852 ^ delaybuf_7_pix_clk/X (sg13g2_buf_16)
        1   28.0679    0.0141    0.0504    0.6356 ^ delaybuf_8_pix_clk/X (sg13g2_buf_16)
        1   30.3082    0.0147    0.0523    0.6879 ^ delaybuf_9_pix_clk/X (sg13g2_buf_16)
        1   28.8449    0.0144    0.0485    0.7364 ^ delaybuf_10_pix_clk/X (sg13g2_buf_16)
        2   76.9381    0.0208    0.0525    0.7889 ^ clkbuf_0_pix_clk_south_clock/X (sg13g2_buf_16)
        2  269.4959    0.0337    0.0661    0.8550 ^ clkbuf_1_0_0_pix_clk_south_clock/X (sg13g2_buf_16)
        4  138.3279    0.0339    0.1624    1.0174 ^ clkbuf_leaf_0_pix_clk_south_clock/X (sg13g2_buf_16)
                       0.0644    0.0179    1.0353 ^ u_motion_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.0853   clock uncertainty
                                -0.0422    1.0431   clock reconvergence pessimism
                                 0.2786    1.3217   library hold time
                                           1.3217   data required time
   -------------------------------------------------------------------------------------
                                           1.3217   data required time
                                          -1.3807   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0591   slack (MET)

shift, hold, fast_1p32V_m40C
----------------------------

::

   Startpoint: u_motion_detect/motion_0_address[4]$_DFF_PN0_
               (rising edge-triggered flip-flop clocked by tck)
   Endpoint: u_motion_1/u_macro (rising edge-triggered flip-flop clocked by tck)
   Path Group: tck
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.0721    0.0246    0.0121    0.0121 ^ tck (in)
        3  185.3774    0.0216    0.0476    0.0598 ^ tck_pin/X (sg13g2_buf_16)
        2  121.4601    0.0255    0.1264    0.1861 ^ tck_repeater/X (sg13g2_buf_16)
        2   44.6600    0.0704    0.1547    0.3408 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   38.0018    0.0184    0.0643    0.4051 ^ delaybuf_18_pix_clk/X (sg13g2_buf_16)
        2  124.5773    0.0189    0.0449    0.4500 ^ pix_clk_south/X (sg13g2_buf_16)
        1   19.6455    0.0166    0.1048    0.5548 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_16)
        2   78.7655    0.0213    0.0474    0.6021 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        1   79.4503    0.0192    0.0519    0.6541 ^ clkbuf_1_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  120.3515    0.0269    0.0681    0.7222 ^ clkbuf_1_1_1_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        2   67.7496    0.0202    0.0677    0.7899 ^ clkbuf_3_4_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        4  118.6383    0.0262    0.0586    0.8485 ^ clkbuf_4_8_0_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        7  163.3440    0.0311    0.0673    0.9158 ^ clkbuf_6_33__f_pix_clk_south_clock_regs/X (sg13g2_buf_16)
        8   41.9066    0.0183    0.0773    0.9931 ^ clkbuf_leaf_346_pix_clk_south_clock_regs/X (sg13g2_buf_16)
                       0.0183    0.0019    0.9950 ^ u_motion_detect/motion_0_address[4]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
        3   37.1262    0.0860    0.1780    1.1730 v u_motion_detect/motion_0_address[4]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
        1   72.6788    0.1571    0.1564    1.3294 v place20603/X (sg13g2_buf_1)
        2   60.0147    0.0463    0.1198    1.4492 v place20602/X (sg13g2_buf_4)
                       0.0645    0.0072    1.4565 v u_motion_1/u_macro/A_ADDR[4] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.4565   data arrival time
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   22.0721    0.0246    0.0134    0.0134 ^ tck (in)
        3  185.3774    0.0216    0.0526    0.0660 ^ tck_pin/X (sg13g2_buf_16)
        2  121.4601    0.0255    0.1397    0.2057 ^ tck_repeater/X (sg13g2_buf_16)
        2   44.6600    0.0773    0.1710    0.3767 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2   38.0018    0.0188    0.0737    0.4504 ^ delaybuf_18_pix_clk/X (sg13g2_buf_16)
        2  124.5773    0.0189    0.0498    0.5002 ^ pix_clk_south/X (sg13g2_buf_16)
        1   25.6888    0.0151    0.0696    0.5698 ^ delaybuf_5_pix_clk/X (sg13g2_buf_16)
        1   34.2314    0.0150    0.0478    0.6176 ^ delaybuf_6_pix_clk/X (sg13g2_buf_16)
        1   27.9549    0.0143    0.0513    0.6690 ^ delaybuf_7_pix_clk/X (sg13g2_buf_16)
        1   28.0679    0.0141    0.0504    0.7193 ^ delaybuf_8_pix_clk/X (sg13g2_buf_16)
        1   30.3082    0.0147    0.0523    0.7716 ^ delaybuf_9_pix_clk/X (sg13g2_buf_16)
        1   28.8449    0.0144    0.0485    0.8201 ^ delaybuf_10_pix_clk/X (sg13g2_buf_16)
        2   76.9381    0.0208    0.0525    0.8726 ^ clkbuf_0_pix_clk_south_clock/X (sg13g2_buf_16)
        2  269.4959    0.0337    0.0661    0.9387 ^ clkbuf_1_0_0_pix_clk_south_clock/X (sg13g2_buf_16)
        4  138.3279    0.0339    0.1624    1.1011 ^ clkbuf_leaf_0_pix_clk_south_clock/X (sg13g2_buf_16)
                       0.0644    0.0179    1.1190 ^ u_motion_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.1690   clock uncertainty
                                -0.0502    1.1188   clock reconvergence pessimism
                                 0.2786    1.3974   library hold time
                                           1.3974   data required time
   -------------------------------------------------------------------------------------
                                           1.3974   data required time
                                          -1.4565   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0591   slack (MET)
