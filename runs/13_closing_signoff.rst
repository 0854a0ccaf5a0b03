Runs 13 to 22: closing sign-off of both revisions
=================================================

Runs 13 to 16 are one ``make signoff SIGNOFF_ARGS=--record`` from an empty
build folder on commit ``258ef99``: both levels of the base revision and then
both of the narrow revision, each from synthesis (the narrow from the base's
netlists) to GDS and through the whole ``signoff`` run. The base cluster
(13), the base top (14) and the narrow cluster (15) gave SIGNOFF PASS. The
narrow top (16) failed one item and took two fixes (runs 17 and 18). Runs 19
to 22 are the whole ``make signoff SIGNOFF_ARGS=--record`` again, on commit
``08d9ab3``, which holds both fixes.

Narrow top
----------

Run 16 failed ``electrical``:

::

   FAIL  electrical   12 of 13 items passed, 370 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: query_valid

Setup repair at placement had taken out the port buffer of ``query_valid``,
and the input buffers were only made ``dont_touch`` after that repair. The
placement now runs its pass over unbuffered inputs again after setup repair.
The narrow top was rebuilt from placement (commit ``4ee5dca``), and the base
top's placement came out byte-identical.

Run 17, on that layout, failed hold at FF by 1.8 ps on one cluster input:

::

   FAIL  slack   fail hold/func/FF: -0.001838 ns (at least 0),
         u_dispatch.cluster_data[46]$_DFF_P_/QN to cluster[0].u_cluster/query_data[46]; 1 of 11868 endpoints miss

The path is one flop and one inverter into the cluster pin, whose hold time
in the cluster's FF view is 81 ps. The ECO session read the same pin at
+7.7 ps, so sign-off saw it about 10 ps worse than the flow does with the
cluster's timing view. The run was stopped once this was clear. The top's ECO
stage now buffers every cluster input whose hold slack is under 12 ps on its
own load pin (commit ``08d9ab3``). It added four buffers in the narrow top
(query_data[46] at +7.7 ps, hull_wr_data[48], [49] and [52] at 9.3 to
11.9 ps) and none in the base, whose cluster inputs are at 13.0 ps or more,
so the base top stayed byte-identical. Run 18 passed every check of the
narrow top's own, with hold at +3.7 ps at FF (again into a cluster input,
``cluster[4].u_cluster/query_data[29]``), and failed only ``levels``:

::

   FAIL  levels   fail gjk_cluster: no run of its own has judged this GDS

The change to the shared ECO script is an input of every stage, so make ran
every stage of all four levels again. The layouts came out the same (the
DEF of each cluster is byte-identical with the one run 13 or 15 judged), but
each GDS carries the time it was written, so the clusters' GDS files were new
to sign-off. Runs 19 to 22 judge all four levels again, clusters first.

Results
-------

============================== ============== ============== ============== ==============
figure                         base cluster   base top       narrow cluster narrow top
============================== ============== ============== ============== ==============
run                            19             20             21             22
verdict                        PASS           PASS           PASS           PASS          
setup WNS, SS func             +47.0 ps       +225.5 ps      +48.1 ps       +169.1 ps     
hold WNS, SS func              +21.4 ps       +31.4 ps       +23.2 ps       +31.7 ps      
hold WNS, FF func and shift    +8.0 ps        +9.1 ps        +8.0 ps        +3.7 ps       
setup WNS, SS shift            +4695 ps       +961 ps        +4672 ps       +964 ps       
static drop VDD / VSS          0.296 / 0.250% 0.970 / 1.189% 0.240 / 0.242% 0.950 / 1.037%
port-register skew, SS         9.6 ps         16.4 ps        8.5 ps         11.3 ps       
die area                       17,210 um2     183,562 um2    16,155 um2     174,331 um2   
placed cells                   35,669         18,435         35,928         17,944        
cell area                      5,551.5 um2    3,204.6 um2    5,579.0 um2    3,139.9 um2   
power, workload                27.9 mW        232.2 mW       27.9 mW        232.1 mW      
router violations              0              0              0              0             
exceptions (endpoints)         3 (0)          12 (252)       3 (0)          12 (252)      
frozen ports and logic         n/a            n/a            0 changes      0 changes     
============================== ============== ============== ============== ==============

The top's power includes its eight clusters. Timing into and through the
SRAMs, power and drop rest on typical-only SRAM views and are estimates.
Hold in shift mode is the same path as in func mode at every corner.

Worst paths
-----------

Excerpts of the sign-off reports (``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of each run), in ns. Setup in the cluster is
limited by the Johnson unit's multiplier: a select register, then 35 cells of
partial products and full-adder tree into ``multiply_low`` or
``multiply_high``. The top's setup is limited by the 32-bit register
counters of ``gjk_regs``. Every worst hold path is a scan shift path from one
flop's QN to the next flop's SI, which holds because hold repair padded it to
its margin, except at the narrow top, where the worst is a cluster input.

Base cluster (run 19), setup at SS and hold at FF::

   Startpoint: u_johnson.select_b[2]$_SDFF_PP0_
   Endpoint: u_johnson.multiply_low[2][35]$_DFF_P_
                       0.0364    0.0034    0.2118 ^ u_johnson.select_b[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2443    0.0289    0.0686    0.2804 ^ u_johnson.select_b[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    1.1725    0.0174    0.0144    0.2948 v _37129_/Y (INVx1_ASAP7_75t_L)
      ... 29 more stages ...
        1    1.5137    0.0617    0.0346    1.2944 ^ _38965_/CON (FAx1_ASAP7_75t_L)
        2    1.1335    0.0285    0.0317    1.3261 ^ _38967_/Y (XNOR2x1_ASAP7_75t_L)
                       0.0285    0.0001    1.3262 ^ u_johnson.multiply_low[2][35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.3262   data arrival time
                       0.0295    0.0017    1.4316 ^ u_johnson.multiply_low[2][35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0400    1.3916   clock uncertainty
                                 0.0070    1.3985   clock reconvergence pessimism
                                -0.0253    1.3732   library setup time
                                           1.3732   data required time
                                           0.0470   slack (MET)

   Startpoint: lane_block[0].u_lane.product_word[24]$_DFF_P_
   Endpoint: lane_block[0].u_lane.product_word[46]$_DFF_P_
                       0.0188    0.0010    0.1112 ^ lane_block[0].u_lane.product_word[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.3624    0.0146    0.0305    0.1417 v lane_block[0].u_lane.product_word[24]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0146    0.0001    0.1417 v lane_block[0].u_lane.product_word[46]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.1417   data arrival time
                       0.0215    0.0031    0.1310 ^ lane_block[0].u_lane.product_word[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.1410   clock uncertainty
                                -0.0142    0.1268   clock reconvergence pessimism
                                 0.0069    0.1337   library hold time
                                           0.1337   data required time
                                           0.0080   slack (MET)

Base top (run 20)::

   Startpoint: u_regs.error_count[0]$_SDFF_PP0_
   Endpoint: u_regs.error_count[31]$_SDFF_PP0_
                       0.0300    0.0011    0.4966 ^ u_regs.error_count[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.0336    0.0386    0.0729    0.5695 ^ u_regs.error_count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        3    1.7308    0.0247    0.0195    0.5890 v _15559_/Y (INVx1_ASAP7_75t_L)
      ... 33 more stages ...
        2    1.5896    0.0116    0.0100    1.4128 v _16200_/Y (INVx2_ASAP7_75t_L)
        1    0.7091    0.0186    0.0453    1.4581 v _16203_/Y (AO33x2_ASAP7_75t_L)
                       0.0186    0.0001    1.4582 v u_regs.error_count[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.4582   data arrival time
                       0.0257    0.0007    1.6880 ^ u_regs.error_count[31]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0400    1.6480   clock uncertainty
                                 0.0531    1.7011   clock reconvergence pessimism
                                -0.0175    1.6837   library setup time
                                           1.6837   data required time
                                           0.2255   slack (MET)

   Startpoint: u_hull_bcast.cluster_wr_data[27]$_DFF_P_
   Endpoint: u_hull_bcast.cluster_wr_data[30]$_DFF_P_
                       0.0148    0.0006    0.2914 ^ u_hull_bcast.cluster_wr_data[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.4065    0.0148    0.0299    0.3213 v u_hull_bcast.cluster_wr_data[27]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                       0.0148    0.0001    0.3214 v u_hull_bcast.cluster_wr_data[30]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                           0.3214   data arrival time
                       0.0168    0.0009    0.3311 ^ u_hull_bcast.cluster_wr_data[30]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.3411   clock uncertainty
                                -0.0349    0.3062   clock reconvergence pessimism
                                 0.0061    0.3123   library hold time
                                           0.3123   data required time
                                           0.0091   slack (MET)

Narrow cluster (run 21)::

   Startpoint: u_johnson.select_b[2]$_SDFF_PP0_
   Endpoint: u_johnson.multiply_high[1][34]$_DFF_P_
                       0.0351    0.0006    0.2105 ^ u_johnson.select_b[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.8630    0.0366    0.0729    0.2834 ^ u_johnson.select_b[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    2.5181    0.0199    0.0157    0.2991 v _37129_/Y (INVx2_ASAP7_75t_L)
      ... 28 more stages ...
        1    0.6400    0.0403    0.0560    1.3093 v _40849_/SN (FAx1_ASAP7_75t_L)
        1    0.5738    0.0189    0.0149    1.3242 ^ _40850_/Y (INVx1_ASAP7_75t_L)
                       0.0189    0.0000    1.3243 ^ u_johnson.multiply_high[1][34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                           1.3243   data arrival time
                       0.0284    0.0008    1.4278 ^ u_johnson.multiply_high[1][34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0400    1.3878   clock uncertainty
                                 0.0080    1.3958   clock reconvergence pessimism
                                -0.0235    1.3724   library setup time
                                           1.3724   data required time
                                           0.0481   slack (MET)

   Startpoint: u_sched.lane_job_thread[0]$_DFFE_PP_
   Endpoint: u_sched.lane_job_tag_valid$_DFFE_PP_
                       0.0161    0.0012    0.1060 ^ u_sched.lane_job_thread[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.2689    0.0141    0.0296    0.1357 v u_sched.lane_job_thread[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                       0.0141    0.0001    0.1357 v u_sched.lane_job_tag_valid$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                           0.1357   data arrival time
                       0.0189    0.0015    0.1247 ^ u_sched.lane_job_tag_valid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                 0.0100    0.1347   clock uncertainty
                                -0.0135    0.1212   clock reconvergence pessimism
                                 0.0065    0.1277   library hold time
                                           0.1277   data required time
                                           0.0080   slack (MET)

Narrow top (run 22)::

   Startpoint: u_regs.step_count[0]$_SDFF_PP0_
   Endpoint: u_regs.step_count[31]$_SDFF_PP0_
                       0.0309    0.0014    0.4937 ^ u_regs.step_count[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        3    2.3564    0.0423    0.0754    0.5691 ^ u_regs.step_count[0]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        3    1.6163    0.0171    0.0132    0.5822 v _15554_/Y (INVx2_ASAP7_75t_L)
      ... 33 more stages ...
        1    0.5023    0.0126    0.0105    1.4646 v _16284_/Y (INVx1_ASAP7_75t_L)
        1    0.6774    0.0184    0.0453    1.5099 v _16285_/Y (AO33x2_ASAP7_75t_L)
                       0.0184    0.0000    1.5099 v u_regs.step_count[31]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                                           1.5099   data arrival time
                       0.0267    0.0007    1.6835 ^ u_regs.step_count[31]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0400    1.6435   clock uncertainty
                                 0.0528    1.6963   clock reconvergence pessimism
                                -0.0172    1.6791   library setup time
                                           1.6791   data required time
                                           0.1691   slack (MET)

   Startpoint: u_dispatch.cluster_data[285]$_DFF_P_
   Endpoint: cluster[4].u_cluster (rising edge-triggered flip-flop clocked by clk)
                       0.0156    0.0006    0.2981 ^ u_dispatch.cluster_data[285]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.5264    0.0157    0.0321    0.3302 ^ u_dispatch.cluster_data[285]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
        1    0.5143    0.0064    0.0045    0.3347 v _13972_/Y (INVx1_ASAP7_75t_L)
        1    0.4903    0.0043    0.0099    0.3446 v hold3975/Y (BUFx2_ASAP7_75t_L)
        1    0.9901    0.0053    0.0100    0.3546 v hold3976/Y (BUFx2_ASAP7_75t_L)
                       0.0053    0.0001    0.3547 v cluster[4].u_cluster/query_data[29] (gjk_cluster)
                                           0.3547   data arrival time
                                 0.0100    0.2905   clock uncertainty
                                -0.0227    0.2678   clock reconvergence pessimism
                                 0.0832    0.3511   library hold time
                                           0.3511   data required time
                                           0.0037   slack (MET)

Flat timing across both levels (``make check-own``, OpenSTA with the
cluster netlist and SPEF in all eight instances):

::

   base:
   flat_timing: SS func setup WNS 38.8 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: SS func hold WNS 22.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: PASS SS func
   flat_timing: SS shift setup WNS 956.9 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: SS shift hold WNS 29.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: PASS SS shift
   flat_timing: FF func setup WNS 399.0 ps, TNS 0.0 ps, 0 failing endpoints (reported only)
   flat_timing: FF func hold WNS 8.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: PASS FF func
   flat_timing: FF shift setup WNS 1089.2 ps, TNS 0.0 ps, 0 failing endpoints (reported only)
   flat_timing: FF shift hold WNS 8.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: PASS FF shift
   narrow:
   flat_timing: SS func setup WNS 37.5 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: SS func hold WNS 23.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: PASS SS func
   flat_timing: SS shift setup WNS 956.7 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: SS shift hold WNS 23.6 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: PASS SS shift
   flat_timing: FF func setup WNS 391.1 ps, TNS 0.0 ps, 0 failing endpoints (reported only)
   flat_timing: FF func hold WNS 8.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: PASS FF func
   flat_timing: FF shift setup WNS 1100.4 ps, TNS 0.0 ps, 0 failing endpoints (reported only)
   flat_timing: FF shift hold WNS 8.3 ps, TNS 0.0 ps, 0 failing endpoints
   flat_timing: PASS FF shift

Worst flat paths of the base at SS (setup) and FF (hold), func mode::

   Startpoint: cluster[1].u_cluster/u_johnson.select_b[2]$_SDFF_PP0_
   Endpoint: cluster[1].u_cluster/u_johnson.multiply_low[2][35]$_DFF_P_
                   37.6    0.0  453.9 ^ cluster[1].u_cluster/u_johnson.select_b[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.3   29.2   69.0  523.0 ^ cluster[1].u_cluster/u_johnson.select_b[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    1.2   17.5   14.5  537.4 v cluster[1].u_cluster/_37129_/Y (INVx1_ASAP7_75t_L)
      ... 29 more stages ...
        1    1.5   62.1   34.8 1544.1 ^ cluster[1].u_cluster/_38965_/CON (FAx1_ASAP7_75t_L)
        2    1.2   28.9   31.9 1576.0 ^ cluster[1].u_cluster/_38967_/Y (XNOR2x1_ASAP7_75t_L)
                   28.9    0.1 1576.1 ^ cluster[1].u_cluster/u_johnson.multiply_low[2][35]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1576.1   data arrival time
                         -40.0 1607.9   clock uncertainty
                          32.3 1640.2   clock reconvergence pessimism
                               1640.2 ^ cluster[1].u_cluster/u_johnson.multiply_low[2][35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -25.3 1614.9   library setup time
                               1614.9   data required time
                                 38.8   slack (MET)

   Startpoint: cluster[3].u_cluster/query_data_q[42]$_DFF_P_
   Endpoint: cluster[3].u_cluster/query_data_q[40]$_DFF_P_
                   18.0    0.0  247.0 ^ cluster[3].u_cluster/query_data_q[42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.4   14.5   30.3  277.4 v cluster[3].u_cluster/query_data_q[42]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                   14.5    0.1  277.4 v cluster[3].u_cluster/query_data_q[40]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                                277.4   data arrival time
                          10.0  291.8   clock uncertainty
                         -29.5  262.2   clock reconvergence pessimism
                                262.2 ^ cluster[3].u_cluster/query_data_q[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                           6.9  269.1   library hold time
                                269.1   data required time
                                  8.3   slack (MET)

And of the narrow revision::

   Startpoint: cluster[1].u_cluster/u_johnson.select_b[2]$_SDFF_PP0_
   Endpoint: cluster[1].u_cluster/u_johnson.multiply_high[1][34]$_DFF_P_
                   36.8    0.0  478.6 ^ cluster[1].u_cluster/u_johnson.select_b[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.9   37.1   73.6  552.1 ^ cluster[1].u_cluster/u_johnson.select_b[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        1    2.6   20.1   15.9  568.1 v cluster[1].u_cluster/_37129_/Y (INVx2_ASAP7_75t_L)
      ... 28 more stages ...
        1    0.7   40.7   56.5 1586.8 v cluster[1].u_cluster/_40849_/SN (FAx1_ASAP7_75t_L)
        1    0.6   19.1   15.0 1601.9 ^ cluster[1].u_cluster/_40850_/Y (INVx1_ASAP7_75t_L)
                   19.1    0.0 1601.9 ^ cluster[1].u_cluster/u_johnson.multiply_high[1][34]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                               1601.9   data arrival time
                         -40.0 1626.4   clock uncertainty
                          36.5 1662.9   clock reconvergence pessimism
                               1662.9 ^ cluster[1].u_cluster/u_johnson.multiply_high[1][34]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                         -23.4 1639.4   library setup time
                               1639.4   data required time
                                 37.5   slack (MET)

   Startpoint: cluster[0].u_cluster/result_data_q[14]$_DFFE_PP_
   Endpoint: cluster[0].u_cluster/result_data_q[13]$_DFFE_PP_
                   17.5    0.0  298.6 ^ cluster[0].u_cluster/result_data_q[14]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.4   14.6   30.2  328.8 v cluster[0].u_cluster/result_data_q[14]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                   14.6    0.1  328.9 v cluster[0].u_cluster/result_data_q[13]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                                328.9   data arrival time
                          10.0  350.1   clock uncertainty
                         -36.3  313.8   clock reconvergence pessimism
                                313.8 ^ cluster[0].u_cluster/result_data_q[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                           6.8  320.6   library hold time
                                320.6   data required time
                                  8.3   slack (MET)

Flat setup is limited inside the clusters by the same multiplier path as the
cluster alone, 8 to 10 ps worse than there because the top's trunk adds
skew between launch and capture. Flat hold is limited by scan shift paths
inside the clusters, padded to the flow's margin.

Clock tree
----------

Insertion and skew over every flop of both levels, flat at SS from the
``clk`` pin (``make check-own``, ``clock_insertion``):

::

   base:
   clock_insertion: SS func, 303835 instances, clock tree propagated
   clock_insertion: 58627 flops, insertion 490.1 ps at cluster[4].u_cluster/u_sched.lane_job_tag[2]$_DFFE_PP_/CLK, earliest 424.3 ps at cluster[2].u_cluster/u_johnson.step_dy[9]$_DFFE_PP_/CLK
   clock_insertion: insertion 490.1 ps (limit 595), skew 65.8 ps (limit 100)
   clock_insertion: cluster[0].u_cluster: clock pin 282.3 ps, own insertion 207.8 ps (target 230), own skew 27.2 ps (target 40)
   clock_insertion: cluster[1].u_cluster: clock pin 262.9 ps, own insertion 209.1 ps (target 230), own skew 27.2 ps (target 40)
   clock_insertion: cluster[2].u_cluster: clock pin 243.0 ps, own insertion 208.4 ps (target 230), own skew 27.2 ps (target 40)
   clock_insertion: cluster[3].u_cluster: clock pin 246.2 ps, own insertion 206.7 ps (target 230), own skew 27.2 ps (target 40)
   clock_insertion: cluster[4].u_cluster: clock pin 282.3 ps, own insertion 207.8 ps (target 230), own skew 27.2 ps (target 40)
   clock_insertion: cluster[5].u_cluster: clock pin 262.9 ps, own insertion 209.1 ps (target 230), own skew 27.2 ps (target 40)
   clock_insertion: cluster[6].u_cluster: clock pin 243.0 ps, own insertion 208.4 ps (target 230), own skew 27.2 ps (target 40)
   clock_insertion: cluster[7].u_cluster: clock pin 246.2 ps, own insertion 206.7 ps (target 230), own skew 27.2 ps (target 40)
   clock_insertion: top trunk 282.3 ps to the cluster clock pins (target 300), spread 39.3 ps (target 25)
   clock_insertion: top flops from 437.7 to 458.8 ps
   clock_insertion: cluster flops from 424.3 to 490.1 ps
   clock_insertion: design target missed: top trunk 282.3 ps to the cluster clock pins (target 300), spread 39.3 ps (target 25)
   clock_insertion: PASS
   narrow:
   clock_insertion: SS func, 305416 instances, clock tree propagated
   clock_insertion: 58627 flops, insertion 507.7 ps at cluster[4].u_cluster/u_sched.lane_job_dy[9]$_DFFE_PP_/CLK, earliest 453.6 ps at cluster[3].u_cluster/u_johnson.u_divider.current_iter[0]$_DFFE_PP_/CLK
   clock_insertion: insertion 507.7 ps (limit 595), skew 54.1 ps (limit 100)
   clock_insertion: cluster[0].u_cluster: clock pin 312.8 ps, own insertion 194.9 ps (target 230), own skew 23.1 ps (target 40)
   clock_insertion: cluster[1].u_cluster: clock pin 298.8 ps, own insertion 196.4 ps (target 230), own skew 23.2 ps (target 40)
   clock_insertion: cluster[2].u_cluster: clock pin 281.3 ps, own insertion 195.8 ps (target 230), own skew 23.2 ps (target 40)
   clock_insertion: cluster[3].u_cluster: clock pin 282.8 ps, own insertion 194.0 ps (target 230), own skew 23.1 ps (target 40)
   clock_insertion: cluster[4].u_cluster: clock pin 312.8 ps, own insertion 194.9 ps (target 230), own skew 23.1 ps (target 40)
   clock_insertion: cluster[5].u_cluster: clock pin 298.8 ps, own insertion 196.4 ps (target 230), own skew 23.2 ps (target 40)
   clock_insertion: cluster[6].u_cluster: clock pin 281.3 ps, own insertion 195.8 ps (target 230), own skew 23.2 ps (target 40)
   clock_insertion: cluster[7].u_cluster: clock pin 282.8 ps, own insertion 194.0 ps (target 230), own skew 23.1 ps (target 40)
   clock_insertion: top trunk 312.8 ps to the cluster clock pins (target 300), spread 31.5 ps (target 25)
   clock_insertion: top flops from 455.1 to 473.8 ps
   clock_insertion: cluster flops from 453.6 to 507.7 ps
   clock_insertion: design target missed: top trunk 312.8 ps to the cluster clock pins (target 300), spread 31.5 ps (target 25)
   clock_insertion: PASS

Own checks and pin comparison
-----------------------------

::

   base:
   check_channels: channel 1 south: 11.664 um wide, 0 rows, 0 cells
   check_channels: channel 1 north: 11.664 um wide, 0 rows, 0 cells
   check_channels: channel 2 south: 11.664 um wide, 0 rows, 0 cells
   check_channels: channel 2 north: 11.664 um wide, 0 rows, 0 cells
   check_channels: channel 3 south: 11.664 um wide, 0 rows, 0 cells
   check_channels: channel 3 north: 11.664 um wide, 0 rows, 0 cells
   check_channels: PASS
   check_floorplan: placed utilization 50.9 %
   check_floorplan: utilization before repair 49.8 % (build/gjk_cluster/1_floorplan.def)
   vt_share: gjk_cluster: 0.0 % SLVT (0 of 35669 cells; 35669 LVT, 0 RVT) in build/gjk_cluster/5_final.def
   vt_share: gjk_top: 0.0 % SLVT (0 of 18435 cells; 18435 LVT, 0 RVT) in build/gjk_top/5_final.def
   vt_share: PASS
   scan_shift: chain 0 passes, 3354 flops, not inverted
   scan_shift: chain 1 passes, 3355 flops, inverted
   scan_shift: PASS 2 chains
   scan_shift: chain 0 passes, 3354 flops, not inverted
   scan_shift: chain 1 passes, 3355 flops, inverted
   scan_shift: chain 2 passes, 3354 flops, not inverted
   scan_shift: chain 3 passes, 3355 flops, inverted
   scan_shift: chain 4 passes, 3354 flops, not inverted
   scan_shift: chain 5 passes, 3355 flops, inverted
   scan_shift: chain 6 passes, 3354 flops, not inverted
   scan_shift: chain 7 passes, 3355 flops, inverted
   scan_shift: chain 8 passes, 3354 flops, not inverted
   scan_shift: chain 9 passes, 3355 flops, inverted
   scan_shift: chain 10 passes, 3354 flops, not inverted
   scan_shift: chain 11 passes, 3355 flops, inverted
   scan_shift: chain 12 passes, 3354 flops, not inverted
   scan_shift: chain 13 passes, 3355 flops, inverted
   scan_shift: chain 14 passes, 3354 flops, not inverted
   scan_shift: chain 15 passes, 3355 flops, inverted
   scan_shift: chain 16 passes, 4953 flops, inverted
   scan_shift: chain 17 passes, 310 flops, not inverted
   scan_shift: PASS 18 chains
   reset_x: PASS, no unknown control output after reset (1 results, 7 ring bytes)
   narrow:
   check_channels: channel 1 south: 11.664 um wide, 0 rows, 0 cells
   check_channels: channel 1 north: 11.664 um wide, 0 rows, 0 cells
   check_channels: channel 2 south: 11.664 um wide, 0 rows, 0 cells
   check_channels: channel 2 north: 11.664 um wide, 0 rows, 0 cells
   check_channels: channel 3 south: 11.664 um wide, 0 rows, 0 cells
   check_channels: channel 3 north: 11.664 um wide, 0 rows, 0 cells
   check_channels: PASS
   check_floorplan: placed utilization 54.4 %
   check_floorplan: utilization before repair 53.1 % (build/narrow/gjk_cluster/1_floorplan.def)
   vt_share: gjk_cluster: 0.0 % SLVT (0 of 35928 cells; 35928 LVT, 0 RVT) in build/narrow/gjk_cluster/5_final.def
   vt_share: gjk_top: 0.0 % SLVT (0 of 17944 cells; 17944 LVT, 0 RVT) in build/narrow/gjk_top/5_final.def
   vt_share: PASS
   scan_shift: chain 0 passes, 3354 flops, not inverted
   scan_shift: chain 1 passes, 3355 flops, inverted
   scan_shift: PASS 2 chains
   scan_shift: chain 0 passes, 3354 flops, not inverted
   scan_shift: chain 1 passes, 3355 flops, inverted
   scan_shift: chain 2 passes, 3354 flops, not inverted
   scan_shift: chain 3 passes, 3355 flops, inverted
   scan_shift: chain 4 passes, 3354 flops, not inverted
   scan_shift: chain 5 passes, 3355 flops, inverted
   scan_shift: chain 6 passes, 3354 flops, not inverted
   scan_shift: chain 7 passes, 3355 flops, inverted
   scan_shift: chain 8 passes, 3354 flops, not inverted
   scan_shift: chain 9 passes, 3355 flops, inverted
   scan_shift: chain 10 passes, 3354 flops, not inverted
   scan_shift: chain 11 passes, 3355 flops, inverted
   scan_shift: chain 12 passes, 3354 flops, not inverted
   scan_shift: chain 13 passes, 3355 flops, inverted
   scan_shift: chain 14 passes, 3354 flops, not inverted
   scan_shift: chain 15 passes, 3355 flops, inverted
   scan_shift: chain 16 passes, 4953 flops, inverted
   scan_shift: chain 17 passes, 310 flops, not inverted
   scan_shift: PASS 18 chains
   reset_x: PASS, no unknown control output after reset (1 results, 7 ring bytes)
   pins:
   compare_pins: base build/gjk_top/5_final.def, 446.688 x 410.940 um
   compare_pins: narrow build/narrow/gjk_top/5_final.def, 424.224 x 410.940 um
   edge      pins  checked                                      result
   west       145  same layer, shape and placement              pass
   south      112  same layer, shape and placement              pass
   east         9  same shape on the edge, order and spacing    pass
   north        0  same names                                   pass
   clock        1  same layer, shape and placement              pass
   supply       2  same names and direction                     pass
   compare_pins: PASS

Pictures
--------

.. image:: images/gjk_cluster.png

The routed base cluster of run 13: four vertex banks at the south corners,
the simplex RAM above the west pair, the pins along the north edge, and the
M5 and M6 supply straps. The routed tops of both revisions are
``images/gjk_top.png`` and ``images/gjk_top-narrow.png``.
