Worst paths of run signoff_r11
==============================

Excerpts of sign-off's own timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt of the run's folder) on the layout of run signoff_r11: the path with the least setup slack of each mode at the slow corner and the path with the least hold slack at the fast corner, as the reports give them. Each excerpt is written by ``scripts/worst_paths.py`` from its report; the reports themselves are not committed.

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
        1   18.6401    0.0540    0.0254    0.0254 ^ pix_clk (in)
        1  117.8321    0.0632    0.1336    0.1591 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  103.6863    0.0585    0.1742    0.3333 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   47.7928    0.1725    0.3342    0.6675 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  132.4193    0.0636    0.1929    0.8604 ^ pix_clk_north/X (sg13g2_buf_16)
        1    9.4556    0.0330    0.2079    1.0683 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   65.7122    0.0691    0.1365    1.2048 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1  114.2964    0.1096    0.1765    1.3812 ^ clkbuf_1_1_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4  104.5792    0.1024    0.2292    1.6104 ^ clkbuf_1_1_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   54.9597    0.0634    0.1842    1.7947 ^ clkbuf_3_4_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  191.4775    0.0946    0.1793    1.9740 ^ clkbuf_3_4_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   43.5306    0.0546    0.1894    2.1634 ^ clkbuf_6_39_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   45.5770    0.0547    0.1401    2.3035 ^ clkbuf_7_78__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8   48.0457    0.0971    0.1982    2.5017 ^ clkbuf_leaf_455_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0971    0.0021    2.5038 ^ u_writeback/wb_keep[1]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 3.9000    6.4038 ^ input external delay
        1   90.4632    0.1656    0.1304    6.5343 ^ pix_in_sof (in)
        2   31.7839    0.0402    0.1761    6.7104 ^ input8725/X (sg13g2_buf_16)
        2   13.5939    0.0208    0.0380    6.7484 v u_pixel_input/_1188_/Y (sg13g2_inv_8)
        2    8.6397    0.0954    0.0997    6.8481 ^ u_pixel_input/_1191_/Y (sg13g2_nor2_2)
        2    6.7209    0.1026    0.1212    6.9692 v u_pixel_input/_1192_/Y (sg13g2_o21ai_1)
        1   11.9123    0.0502    0.1659    7.1352 v u_pixel_input/rebuffer25134/X (sg13g2_buf_2)
        1    2.8595    0.0267    0.1174    7.2526 v u_pixel_input/rebuffer23156/X (sg13g2_buf_8)
        1    3.9907    0.0363    0.0991    7.3517 v u_pixel_input/rebuffer23148/X (sg13g2_buf_1)
        1    7.5694    0.0530    0.1191    7.4708 v u_pixel_input/rebuffer23147/X (sg13g2_buf_1)
        1    7.2935    0.0520    0.1272    7.5980 v u_pixel_input/rebuffer23146/X (sg13g2_buf_1)
        1    5.6197    0.0441    0.1196    7.7176 v u_pixel_input/rebuffer23145/X (sg13g2_buf_1)
        1    8.6910    0.0586    0.1281    7.8457 v u_pixel_input/rebuffer23144/X (sg13g2_buf_1)
        1    9.5878    0.0441    0.1374    7.9831 v u_pixel_input/rebuffer23143/X (sg13g2_buf_2)
        1    8.7917    0.0422    0.1276    8.1108 v u_pixel_input/rebuffer23142/X (sg13g2_buf_2)
        1    5.6556    0.0354    0.1190    8.2297 v u_pixel_input/rebuffer23141/X (sg13g2_buf_2)
        1    4.4651    0.0385    0.1061    8.3358 v u_pixel_input/rebuffer23140/X (sg13g2_buf_1)
        1    6.9588    0.0502    0.1181    8.4539 v u_pixel_input/rebuffer23139/X (sg13g2_buf_1)
        1    4.7910    0.0403    0.1150    8.5688 v u_pixel_input/rebuffer23138/X (sg13g2_buf_1)
        1    5.5283    0.0435    0.1131    8.6819 v u_pixel_input/rebuffer23137/X (sg13g2_buf_1)
        1    6.3585    0.0474    0.1180    8.7999 v u_pixel_input/rebuffer23136/X (sg13g2_buf_1)
        1    4.1955    0.0376    0.1110    8.9109 v u_pixel_input/rebuffer23135/X (sg13g2_buf_1)
        1    4.9965    0.0410    0.1091    9.0200 v u_pixel_input/rebuffer23134/X (sg13g2_buf_1)
        1    6.0847    0.0461    0.1155    9.1356 v u_pixel_input/rebuffer23133/X (sg13g2_buf_1)
        1    5.1742    0.0420    0.1144    9.2500 v u_pixel_input/rebuffer23132/X (sg13g2_buf_1)
        1    3.5642    0.0347    0.1054    9.3554 v u_pixel_input/rebuffer23131/X (sg13g2_buf_1)
        1    3.8519    0.0358    0.1028    9.4582 v u_pixel_input/rebuffer23130/X (sg13g2_buf_1)
        1    3.4230    0.0339    0.1015    9.5597 v u_pixel_input/rebuffer23129/X (sg13g2_buf_1)
        1    3.7485    0.0354    0.1021    9.6618 v u_pixel_input/rebuffer23128/X (sg13g2_buf_1)
        1    4.0459    0.0367    0.1039    9.7657 v u_pixel_input/rebuffer23127/X (sg13g2_buf_1)
        1    3.5403    0.0345    0.1025    9.8682 v u_pixel_input/rebuffer23126/X (sg13g2_buf_1)
        1    3.8213    0.0357    0.1024    9.9707 v u_pixel_input/rebuffer23125/X (sg13g2_buf_1)
        1    4.0953    0.0369    0.1042   10.0749 v u_pixel_input/place18393/X (sg13g2_buf_1)
        1    3.8352    0.0951    0.1298   10.2046 v u_pixel_input/_2249_/Y (sg13g2_nand2b_1)
        1    8.8023    0.1879    0.1175   10.3221 ^ u_pixel_input/_2250_/Y (sg13g2_o21ai_1)
                       0.1879    0.0005   10.3227 ^ u_pixel_input/processing$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                          10.3227   data arrival time
                                 8.6900    8.6900   clock pix_clk (rise edge)
                                 0.0000    8.6900   clock source latency
        1   18.6401    0.0540    0.0230    8.7130 ^ pix_clk (in)
        1  117.8321    0.0632    0.1209    8.8339 ^ pix_clk_pin/X (sg13g2_buf_16)
        1  103.6863    0.0585    0.1576    8.9915 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   47.7928    0.1673    0.3024    9.2939 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  132.4193    0.0633    0.1724    9.4663 ^ pix_clk_north/X (sg13g2_buf_16)
        1    9.4556    0.0330    0.1880    9.6543 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   65.7122    0.0691    0.1235    9.7778 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   78.7124    0.0808    0.1475    9.9253 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   96.9482    0.0952    0.1805   10.1058 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   47.1904    0.0569    0.1611   10.2669 ^ clkbuf_3_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  156.8154    0.1404    0.1905   10.4574 ^ clkbuf_3_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        2   28.7833    0.0468    0.1629   10.6203 ^ clkbuf_6_3_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   56.2946    0.0624    0.1261   10.7464 ^ clkbuf_7_7__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8   36.2415    0.0798    0.1757   10.9221 ^ clkbuf_leaf_30_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0799    0.0023   10.9243 ^ u_pixel_input/processing$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   10.6643   clock uncertainty
                                 0.0000   10.6643   clock reconvergence pessimism
                                -0.3642   10.3001   library setup time
                                          10.3001   data required time
   -------------------------------------------------------------------------------------
                                          10.3001   data required time
                                         -10.3227   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0226   slack (VIOLATED)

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
        1   19.7674    0.0554    0.0272    0.0272 ^ tck (in)
        3  220.6382    0.0977    0.1437    0.1710 ^ tck_pin/X (sg13g2_buf_16)
        1  195.0507    0.0952    0.2731    0.4440 ^ tck_repeater/X (sg13g2_buf_16)
        3   47.7928    0.1725    0.4021    0.8462 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        1    8.6147    0.0351    0.1744    1.0205 ^ delaybuf_22_pix_clk/X (sg13g2_buf_8)
        1   16.7168    0.0342    0.1081    1.1286 ^ delaybuf_23_pix_clk/X (sg13g2_buf_8)
        2  126.6195    0.0598    0.1199    1.2485 ^ pix_clk_south/X (sg13g2_buf_16)
        1    9.0429    0.0318    0.1908    1.4393 ^ clkbuf_regs_0_pix_clk/X (sg13g2_buf_8)
        2   63.0150    0.0671    0.1337    1.5730 ^ clkbuf_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        1   88.4618    0.0888    0.1638    1.7367 ^ clkbuf_1_0_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4   91.9195    0.0909    0.2105    1.9473 ^ clkbuf_1_0_1_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        2   58.6102    0.0655    0.1735    2.1208 ^ clkbuf_3_0_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        4  100.7448    0.0979    0.1820    2.3029 ^ clkbuf_4_1_0_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        6   57.9589    0.0649    0.1819    2.4847 ^ clkbuf_6_4__f_pix_clk_south_clock_regs/X (sg13g2_buf_8)
        8   39.4010    0.0845    0.1996    2.6843 ^ clkbuf_leaf_95_pix_clk_south_clock_regs/X (sg13g2_buf_4)
                       0.0846    0.0023    2.6866 ^ u_defect_interp/south_west[20]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                20.0000   22.6866 ^ input external delay
        6   51.3560    0.1024    0.0708   22.7574 ^ pix_rst_n (in)
        1   34.3321    0.2383    0.7971   23.5545 ^ hold25186/X (sg13g2_dlygate4sd3_1)
        3  141.8572    0.1346    0.2650   23.8194 ^ wire17544/X (sg13g2_buf_8)
        1    5.4735    0.0962    0.1536   23.9731 v u_pix_reset_sync/_6_/Y (sg13g2_nand2_2)
        6  276.3784    0.8797    0.6541   24.6272 ^ u_pix_reset_sync/_7_/Y (sg13g2_nand2_2)
        2   68.8291    0.4401    0.7419   25.3691 ^ place19254/X (sg13g2_buf_1)
        8   83.7012    0.2741    0.4538   25.8229 ^ u_state_store/place19253/X (sg13g2_buf_2)
        7   49.1618    0.3179    0.4259   26.2488 ^ u_state_store/place19252/X (sg13g2_buf_1)
        8   55.3094    0.3548    0.4528   26.7016 ^ u_state_store/place19251/X (sg13g2_buf_1)
        7   47.7245    0.3092    0.4299   27.1315 ^ u_state_store/place19246/X (sg13g2_buf_1)
        7   44.5426    0.2894    0.4013   27.5328 ^ u_state_store/place19245/X (sg13g2_buf_1)
        6   40.6810    0.2654    0.3782   27.9110 ^ u_state_store/place19244/X (sg13g2_buf_1)
                       0.2655    0.0022   27.9132 ^ u_state_store/skip_paid[3]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
                                          27.9132   data arrival time
                                40.0000   40.0000   clock tck (rise edge)
                                 0.0000   40.0000   clock source latency
        1   19.7674    0.0554    0.0246   40.0246 ^ tck (in)
        3  220.6382    0.0977    0.1300   40.1547 ^ tck_pin/X (sg13g2_buf_16)
        1  195.0507    0.0952    0.2471   40.4018 ^ tck_repeater/X (sg13g2_buf_16)
        3   47.7928    0.1673    0.3638   40.7656 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  132.4193    0.0633    0.1724   40.9380 ^ pix_clk_north/X (sg13g2_buf_16)
        1    9.4556    0.0330    0.1880   41.1260 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   65.7122    0.0691    0.1235   41.2495 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   78.7124    0.0808    0.1475   41.3970 ^ clkbuf_1_0_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   96.9482    0.0952    0.1805   41.5775 ^ clkbuf_1_0_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   56.6563    0.0642    0.1587   41.7362 ^ clkbuf_3_2_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  177.2081    0.0891    0.1597   41.8959 ^ clkbuf_3_2_1_pix_clk_north_clock_regs/X (sg13g2_buf_16)
        2   35.7863    0.0489    0.1449   42.0408 ^ clkbuf_6_23_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   40.6818    0.0508    0.1196   42.1604 ^ clkbuf_7_47__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8   37.5150    0.0815    0.1679   42.3283 ^ clkbuf_leaf_168_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0816    0.0017   42.3300 ^ u_state_store/skip_paid[3]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
                                -0.2600   42.0700   clock uncertainty
                                 0.0000   42.0700   clock reconvergence pessimism
                                -0.2866   41.7834   library recovery time
                                          41.7834   data required time
   -------------------------------------------------------------------------------------
                                          41.7834   data required time
                                         -27.9132   data arrival time
   -------------------------------------------------------------------------------------
                                          13.8702   slack (MET)

func, hold, fast_1p32V_m40C
---------------------------

::

   Startpoint: u_state_store/state_hi_1_write_data[46]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by pix_clk)
   Endpoint: u_state_hi_1/u_macro
             (rising edge-triggered flip-flop clocked by pix_clk)
   Path Group: pix_clk
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.5208    0.0237    0.0110    0.0110 ^ pix_clk (in)
        1   98.4573    0.0198    0.0463    0.0573 ^ pix_clk_pin/X (sg13g2_buf_16)
        1   82.4186    0.0202    0.0730    0.1303 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   52.2495    0.0765    0.1389    0.2692 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  108.2540    0.0213    0.0667    0.3360 ^ pix_clk_north/X (sg13g2_buf_16)
        1   10.3774    0.0163    0.1022    0.4382 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   57.5269    0.0269    0.0510    0.4892 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   92.7523    0.0371    0.0567    0.5459 ^ clkbuf_1_1_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   93.9611    0.0405    0.0867    0.6326 ^ clkbuf_1_1_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   37.9129    0.0219    0.0674    0.7000 ^ clkbuf_3_6_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  171.7608    0.0659    0.0776    0.7776 ^ clkbuf_3_6_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        2   39.2259    0.0238    0.0847    0.8623 ^ clkbuf_6_55_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   33.0868    0.0198    0.0494    0.9116 ^ clkbuf_7_111__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        6   36.7277    0.0343    0.0681    0.9797 ^ clkbuf_leaf_293_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0345    0.0015    0.9812 ^ u_state_store/state_hi_1_write_data[46]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2   12.1814    0.0442    0.1412    1.1224 ^ u_state_store/state_hi_1_write_data[46]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1    4.1047    0.0254    0.2459    1.3683 ^ hold23819/X (sg13g2_dlygate4sd3_1)
        2   47.5981    0.0678    0.0818    1.4501 ^ place20398/X (sg13g2_buf_2)
        1    6.1798    0.0236    0.1059    1.5560 ^ u_state_hi_1/hold_macro_3925276/X (sg13g2_dlygate4sd1_1)
                       0.0315    0.0003    1.5563 ^ u_state_hi_1/u_macro/A_DIN[46] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.5563   data arrival time
                                 0.0000    0.0000   clock pix_clk (rise edge)
                                 0.0000    0.0000   clock source latency
        1   20.5208    0.0237    0.0122    0.0122 ^ pix_clk (in)
        1   98.4573    0.0198    0.0511    0.0633 ^ pix_clk_pin/X (sg13g2_buf_16)
        1   82.4186    0.0202    0.0807    0.1440 ^ pix_clk_repeater/X (sg13g2_buf_16)
        3   52.2495    0.0784    0.1535    0.2976 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  108.2540    0.0215    0.0745    0.3721 ^ pix_clk_north/X (sg13g2_buf_16)
        1    4.5042    0.0162    0.0729    0.4450 ^ macro_north_delay_0/X (sg13g2_buf_4)
        1   10.1049    0.0186    0.0576    0.5026 ^ macro_north_delay_1/X (sg13g2_buf_4)
        1   15.1184    0.0144    0.0468    0.5494 ^ delaybuf_16_pix_clk/X (sg13g2_buf_8)
        1   22.8964    0.0164    0.0478    0.5971 ^ delaybuf_17_pix_clk/X (sg13g2_buf_8)
        1   19.2102    0.0155    0.0494    0.6465 ^ delaybuf_18_pix_clk/X (sg13g2_buf_8)
        1   17.9709    0.0151    0.0491    0.6956 ^ delaybuf_19_pix_clk/X (sg13g2_buf_8)
        1   19.8014    0.0156    0.0476    0.7432 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        1   18.5624    0.0153    0.0483    0.7915 ^ delaybuf_21_pix_clk/X (sg13g2_buf_8)
        2   65.9545    0.0296    0.0587    0.8502 ^ clkbuf_0_pix_clk_north_clock/X (sg13g2_buf_8)
        2  128.7047    0.0465    0.0667    0.9169 ^ clkbuf_1_1_0_pix_clk_north_clock/X (sg13g2_buf_8)
        4  153.0153    0.0613    0.1297    1.0466 ^ clkbuf_leaf_0_pix_clk_north_clock/X (sg13g2_buf_8)
                       0.1039    0.0259    1.0725 ^ u_state_hi_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.1225   clock uncertainty
                                -0.0361    1.0863   clock reconvergence pessimism
                                 0.4079    1.4942   library hold time
                                           1.4942   data required time
   -------------------------------------------------------------------------------------
                                           1.4942   data required time
                                          -1.5563   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0621   slack (MET)

shift, hold, fast_1p32V_m40C
----------------------------

::

   Startpoint: u_state_store/state_hi_1_write_data[46]$_DFFE_PP_
               (rising edge-triggered flip-flop clocked by tck)
   Endpoint: u_state_hi_1/u_macro (rising edge-triggered flip-flop clocked by tck)
   Path Group: tck
   Path Type: min
   Fanout       Cap      Slew     Delay      Time   Description
   -------------------------------------------------------------------------------------
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   21.4066    0.0242    0.0118    0.0118 ^ tck (in)
        3  181.7584    0.0217    0.0476    0.0594 ^ tck_pin/X (sg13g2_buf_16)
        1  154.2280    0.0267    0.1272    0.1866 ^ tck_repeater/X (sg13g2_buf_16)
        3   52.2495    0.0765    0.1792    0.3658 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  108.2540    0.0213    0.0667    0.4326 ^ pix_clk_north/X (sg13g2_buf_16)
        1   10.3774    0.0163    0.1022    0.5348 ^ clkbuf_regs_1_pix_clk/X (sg13g2_buf_8)
        2   57.5269    0.0269    0.0510    0.5858 ^ clkbuf_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   92.7523    0.0371    0.0567    0.6425 ^ clkbuf_1_1_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        4   93.9611    0.0405    0.0867    0.7292 ^ clkbuf_1_1_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        1   37.9129    0.0219    0.0674    0.7966 ^ clkbuf_3_6_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        8  171.7608    0.0659    0.0776    0.8742 ^ clkbuf_3_6_1_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        2   39.2259    0.0238    0.0847    0.9589 ^ clkbuf_6_55_0_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        5   33.0868    0.0198    0.0494    1.0082 ^ clkbuf_7_111__f_pix_clk_north_clock_regs/X (sg13g2_buf_8)
        6   36.7277    0.0343    0.0681    1.0763 ^ clkbuf_leaf_293_pix_clk_north_clock_regs/X (sg13g2_buf_4)
                       0.0345    0.0015    1.0778 ^ u_state_store/state_hi_1_write_data[46]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
        2   12.1814    0.0442    0.1412    1.2190 ^ u_state_store/state_hi_1_write_data[46]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
        1    4.1047    0.0254    0.2459    1.4649 ^ hold23819/X (sg13g2_dlygate4sd3_1)
        2   47.5981    0.0678    0.0818    1.5467 ^ place20398/X (sg13g2_buf_2)
        1    6.1798    0.0236    0.1059    1.6526 ^ u_state_hi_1/hold_macro_3925276/X (sg13g2_dlygate4sd1_1)
                       0.0315    0.0003    1.6529 ^ u_state_hi_1/u_macro/A_DIN[46] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                           1.6529   data arrival time
                                 0.0000    0.0000   clock tck (rise edge)
                                 0.0000    0.0000   clock source latency
        1   21.4066    0.0242    0.0130    0.0130 ^ tck (in)
        3  181.7584    0.0217    0.0527    0.0657 ^ tck_pin/X (sg13g2_buf_16)
        1  154.2280    0.0267    0.1406    0.2063 ^ tck_repeater/X (sg13g2_buf_16)
        3   52.2495    0.0784    0.1981    0.4043 ^ u_pix_clk_mux/u_cell/X (sg13g2_mux2_2)
        2  108.2540    0.0215    0.0745    0.4789 ^ pix_clk_north/X (sg13g2_buf_16)
        1    4.5042    0.0162    0.0729    0.5518 ^ macro_north_delay_0/X (sg13g2_buf_4)
        1   10.1049    0.0186    0.0576    0.6094 ^ macro_north_delay_1/X (sg13g2_buf_4)
        1   15.1184    0.0144    0.0468    0.6561 ^ delaybuf_16_pix_clk/X (sg13g2_buf_8)
        1   22.8964    0.0164    0.0478    0.7039 ^ delaybuf_17_pix_clk/X (sg13g2_buf_8)
        1   19.2102    0.0155    0.0494    0.7533 ^ delaybuf_18_pix_clk/X (sg13g2_buf_8)
        1   17.9709    0.0151    0.0491    0.8024 ^ delaybuf_19_pix_clk/X (sg13g2_buf_8)
        1   19.8014    0.0156    0.0476    0.8500 ^ delaybuf_20_pix_clk/X (sg13g2_buf_8)
        1   18.5624    0.0153    0.0483    0.8983 ^ delaybuf_21_pix_clk/X (sg13g2_buf_8)
        2   65.9545    0.0296    0.0587    0.9570 ^ clkbuf_0_pix_clk_north_clock/X (sg13g2_buf_8)
        2  128.7047    0.0465    0.0667    1.0236 ^ clkbuf_1_1_0_pix_clk_north_clock/X (sg13g2_buf_8)
        4  153.0153    0.0613    0.1297    1.1533 ^ clkbuf_leaf_0_pix_clk_north_clock/X (sg13g2_buf_8)
                       0.1039    0.0259    1.1792 ^ u_state_hi_1/u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
                                 0.0500    1.2292   clock uncertainty
                                -0.0463    1.1829   clock reconvergence pessimism
                                 0.4079    1.5908   library hold time
                                           1.5908   data required time
   -------------------------------------------------------------------------------------
                                           1.5908   data required time
                                          -1.6529   data arrival time
   -------------------------------------------------------------------------------------
                                           0.0621   slack (MET)
