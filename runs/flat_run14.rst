.. ===========================================================================
.. flat_run14.rst: flat timing of the run-14 assembly
.. ===========================================================================

==============================
Flat timing, run 14
==============================

``make flat-sta`` timed the assembly flat, from the 6_final netlists of the
top, the directory and the slice (four copies) with each level's extracted
SPEF, in one OpenSTA session for each mode and corner (scripts/flat_sta.tcl).
Every instance was annotated to 100%. The budgets refer to the register that
the top's own run refers them to (doc/spec.rst, section 7.2), and in every
session the flat arrival of that register equalled the top's to 0.00 ps.
Every mode and corner passed setup and hold.

The summaries are given below.

=========  =======  ===========  ===========  ===========
Mode       Corner   Setup WNS    Hold WNS     Setup TNS
=========  =======  ===========  ===========  ===========
func       SS       +1.0 ps      +25.7 ps     0.0 ps     
shift      SS       +5100.9 ps   +25.7 ps     0.0 ps     
capture    SS       +5100.9 ps   +25.7 ps     0.0 ps     
func       TT       +160.9 ps    +17.6 ps     0.0 ps     
shift      TT       +5366.4 ps   +17.6 ps     0.0 ps     
capture    TT       +5366.4 ps   +17.6 ps     0.0 ps     
func       FF       +241.6 ps    +4.5 ps      0.0 ps     
shift      FF       +5515.1 ps   +4.5 ps      0.0 ps     
capture    FF       +5515.1 ps   +4.5 ps      0.0 ps     
=========  =======  ===========  ===========  ===========

The lines below are the report lines of each session (reference, checks
and the ten worst setup endpoints), taken from build/reports/flat/ with::

    grep -E '^(REFERENCE|PASS|FAIL|PATH|flat_sta) ' build/reports/flat/flat_MODE_CORNER.log

func, SS
--------

::

    REFERENCE clock    run    register                                                         arrival_ps    mean_ps  mean_over
    REFERENCE reg_clk  top    u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              443.68     436.69  top's registers
    REFERENCE reg_clk  flat   u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              443.68     436.50  every register
    PASS reference_register_reg_clk_func_slow u_sensor_readout.code[6]$_SDFF_PP0_/CLK u_sensor_readout.code[6]$_SDFF_PP0_/CLK
    PASS reference_reg_clk_func_slow_ps 0.00 <=1.0
    REFERENCE clk      top    u_cmd_queue.head[25]$_DFF_P_/CLK                                     449.79     449.77  top's registers
    REFERENCE clk      flat   u_cmd_queue.head[25]$_DFF_P_/CLK                                     449.79     486.43  every register
    PASS reference_register_clk_func_slow u_cmd_queue.head[25]$_DFF_P_/CLK u_cmd_queue.head[25]$_DFF_P_/CLK
    PASS reference_clk_func_slow_ps 0.00 <=1.0
    PASS setup_wns_func_slow_ps 1.0 >=0
    PASS hold_wns_func_slow_ps 25.7 >=0
    PASS setup_tns_func_slow_ps 0.0 0
    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1           1.0  u_slice3/u_response.u_output_icg.u_icg/ENA                   l2_3_rsp_ready
    PATH 2           2.0  u_dir/u_decide.x[78]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN
    PATH 3           3.7  u_dir/u_decide.x[77]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN
    PATH 4           4.2  u_dir/u_decide.x[79]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN
    PATH 5           6.3  u_dir/u_decide.x[80]$_DFF_P_/D                               u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN
    PATH 6           6.3  u_slice0/u_response.u_output_icg.u_icg/ENA                   l2_0_rsp_ready
    PATH 7           8.2  u_slice3/u_response.g_skid[2].u_icg.u_icg/ENA                l2_3_rsp_ready
    PATH 8          10.3  u_slice3/u_response.g_skid[0].u_icg.u_icg/ENA                l2_3_rsp_ready
    PATH 9          11.4  u_dir/u_decide.x[16]$_SDFF_PN0_/D                            u_dir/u_issue.op_l[9]$_SDFF_PP0_/QN
    PATH 10         11.9  u_dir/g_link[2].u_tx.link_flit[47]$_DFFE_PP_/D               u_dir/u_txn_table.g_entry[21].requester_q[0]$_SDFF_PN0_/QN
    flat_sta func_slow (final views): 14 passed, 0 failed

shift, SS
---------

::

    REFERENCE clock    run    register                                                         arrival_ps    mean_ps  mean_over
    REFERENCE reg_clk  top    u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              443.68     436.69  top's registers
    REFERENCE reg_clk  flat   u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              443.68     436.50  every register
    PASS reference_register_reg_clk_shift_slow u_sensor_readout.code[6]$_SDFF_PP0_/CLK u_sensor_readout.code[6]$_SDFF_PP0_/CLK
    PASS reference_reg_clk_shift_slow_ps 0.00 <=1.0
    REFERENCE clk      top    u_cmd_queue.head[25]$_DFF_P_/CLK                                     449.79     449.77  top's registers
    REFERENCE clk      flat   u_cmd_queue.head[25]$_DFF_P_/CLK                                     449.79     486.43  every register
    PASS reference_register_clk_shift_slow u_cmd_queue.head[25]$_DFF_P_/CLK u_cmd_queue.head[25]$_DFF_P_/CLK
    PASS reference_clk_shift_slow_ps 0.00 <=1.0
    PASS setup_wns_shift_slow_ps 5100.9 >=0
    PASS hold_wns_shift_slow_ps 25.7 >=0
    PASS setup_tns_shift_slow_ps 0.0 0
    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1        5100.9  u_regs.axi_rdata[11]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 2        5101.7  u_regs.axi_rdata[29]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 3        5102.1  u_regs.axi_rdata[23]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 4        5104.0  u_regs.axi_rdata[31]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 5        5104.5  u_regs.axi_rdata[10]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 6        5109.5  u_regs.axi_rdata[14]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 7        5114.8  u_regs.axi_rdata[18]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 8        5116.1  u_regs.axi_rdata[22]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 9        5118.9  u_regs.axi_rdata[24]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 10       5120.7  u_regs.axi_rdata[9]$_SDFF_PP0_/D                             axi_araddr[7]
    flat_sta shift_slow (final views): 14 passed, 0 failed

capture, SS
-----------

::

    REFERENCE clock    run    register                                                         arrival_ps    mean_ps  mean_over
    REFERENCE reg_clk  top    u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              443.68     436.69  top's registers
    REFERENCE reg_clk  flat   u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              443.68     436.50  every register
    PASS reference_register_reg_clk_capture_slow u_sensor_readout.code[6]$_SDFF_PP0_/CLK u_sensor_readout.code[6]$_SDFF_PP0_/CLK
    PASS reference_reg_clk_capture_slow_ps 0.00 <=1.0
    REFERENCE clk      top    u_cmd_queue.head[25]$_DFF_P_/CLK                                     449.79     449.77  top's registers
    REFERENCE clk      flat   u_cmd_queue.head[25]$_DFF_P_/CLK                                     449.79     486.43  every register
    PASS reference_register_clk_capture_slow u_cmd_queue.head[25]$_DFF_P_/CLK u_cmd_queue.head[25]$_DFF_P_/CLK
    PASS reference_clk_capture_slow_ps 0.00 <=1.0
    PASS setup_wns_capture_slow_ps 5100.9 >=0
    PASS hold_wns_capture_slow_ps 25.7 >=0
    PASS setup_tns_capture_slow_ps 0.0 0
    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1        5100.9  u_regs.axi_rdata[11]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 2        5101.7  u_regs.axi_rdata[29]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 3        5102.1  u_regs.axi_rdata[23]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 4        5104.0  u_regs.axi_rdata[31]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 5        5104.5  u_regs.axi_rdata[10]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 6        5109.5  u_regs.axi_rdata[14]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 7        5114.8  u_regs.axi_rdata[18]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 8        5116.1  u_regs.axi_rdata[22]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 9        5118.9  u_regs.axi_rdata[24]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 10       5120.7  u_regs.axi_rdata[9]$_SDFF_PP0_/D                             axi_araddr[7]
    flat_sta capture_slow (final views): 14 passed, 0 failed

func, TT
--------

::

    REFERENCE clock    run    register                                                         arrival_ps    mean_ps  mean_over
    REFERENCE reg_clk  top    u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              322.43     319.34  top's registers
    REFERENCE reg_clk  flat   u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              322.43     319.21  every register
    PASS reference_register_reg_clk_func_typical u_sensor_readout.code[6]$_SDFF_PP0_/CLK u_sensor_readout.code[6]$_SDFF_PP0_/CLK
    PASS reference_reg_clk_func_typical_ps 0.00 <=1.0
    REFERENCE clk      top    u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK                        343.97     343.97  top's registers
    REFERENCE clk      flat   u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK                        343.97     379.83  every register
    PASS reference_register_clk_func_typical u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK
    PASS reference_clk_func_typical_ps 0.00 <=1.0
    PASS setup_wns_func_typical_ps 160.9 >=0
    PASS hold_wns_func_typical_ps 17.6 >=0
    PASS setup_tns_func_typical_ps 0.0 0
    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1         160.9  u_done_queue.u_done_counter.u_high_gate.u_icg/ENA            fe_done_ready
    PATH 2         178.0  u_cmd_queue.g_entry[1].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 3         181.6  u_cmd_queue.g_entry[5].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 4         182.1  u_cmd_queue.g_entry[3].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 5         192.4  u_cmd_queue.g_entry[7].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 6         195.9  u_done_queue.spare_tag_q[2]$_SDFFE_PP0P_/D                   fe_done_ready
    PATH 7         200.6  u_slice3/u_response.u_output_icg.u_icg/ENA                   l2_3_rsp_ready
    PATH 8         205.0  u_slice0/u_response.u_output_icg.u_icg/ENA                   l2_0_rsp_ready
    PATH 9         209.6  u_cmd_queue.g_entry[4].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 10        210.0  u_done_queue.spare_tag_q[1]$_SDFFE_PP0P_/D                   fe_done_ready
    flat_sta func_typical (final views): 14 passed, 0 failed

shift, TT
---------

::

    REFERENCE clock    run    register                                                         arrival_ps    mean_ps  mean_over
    REFERENCE reg_clk  top    u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              322.43     319.34  top's registers
    REFERENCE reg_clk  flat   u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              322.43     319.21  every register
    PASS reference_register_reg_clk_shift_typical u_sensor_readout.code[6]$_SDFF_PP0_/CLK u_sensor_readout.code[6]$_SDFF_PP0_/CLK
    PASS reference_reg_clk_shift_typical_ps 0.00 <=1.0
    REFERENCE clk      top    u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK                        343.97     343.97  top's registers
    REFERENCE clk      flat   u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK                        343.97     379.83  every register
    PASS reference_register_clk_shift_typical u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK
    PASS reference_clk_shift_typical_ps 0.00 <=1.0
    PASS setup_wns_shift_typical_ps 5366.4 >=0
    PASS hold_wns_shift_typical_ps 17.6 >=0
    PASS setup_tns_shift_typical_ps 0.0 0
    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1        5366.4  u_regs.axi_rdata[11]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 2        5366.5  u_regs.axi_rdata[29]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 3        5366.8  u_regs.axi_rdata[23]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 4        5368.1  u_regs.axi_rdata[31]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 5        5368.4  u_regs.axi_rdata[10]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 6        5377.5  u_regs.axi_rdata[9]$_SDFF_PP0_/D                             axi_araddr[7]
    PATH 7        5378.2  u_regs.axi_rdata[14]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 8        5379.3  u_regs.axi_rdata[27]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 9        5379.4  u_regs.axi_rdata[18]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 10       5379.7  u_regs.axi_rdata[24]$_SDFF_PP0_/D                            axi_araddr[7]
    flat_sta shift_typical (final views): 14 passed, 0 failed

capture, TT
-----------

::

    REFERENCE clock    run    register                                                         arrival_ps    mean_ps  mean_over
    REFERENCE reg_clk  top    u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              322.43     319.34  top's registers
    REFERENCE reg_clk  flat   u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              322.43     319.21  every register
    PASS reference_register_reg_clk_capture_typical u_sensor_readout.code[6]$_SDFF_PP0_/CLK u_sensor_readout.code[6]$_SDFF_PP0_/CLK
    PASS reference_reg_clk_capture_typical_ps 0.00 <=1.0
    REFERENCE clk      top    u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK                        343.97     343.97  top's registers
    REFERENCE clk      flat   u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK                        343.97     379.83  every register
    PASS reference_register_clk_capture_typical u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK u_cmd_queue.g_entry[6].stored[28]$_DFF_P_/CLK
    PASS reference_clk_capture_typical_ps 0.00 <=1.0
    PASS setup_wns_capture_typical_ps 5366.4 >=0
    PASS hold_wns_capture_typical_ps 17.6 >=0
    PASS setup_tns_capture_typical_ps 0.0 0
    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1        5366.4  u_regs.axi_rdata[11]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 2        5366.5  u_regs.axi_rdata[29]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 3        5366.8  u_regs.axi_rdata[23]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 4        5368.1  u_regs.axi_rdata[31]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 5        5368.4  u_regs.axi_rdata[10]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 6        5377.5  u_regs.axi_rdata[9]$_SDFF_PP0_/D                             axi_araddr[7]
    PATH 7        5378.2  u_regs.axi_rdata[14]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 8        5379.3  u_regs.axi_rdata[27]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 9        5379.4  u_regs.axi_rdata[18]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 10       5379.7  u_regs.axi_rdata[24]$_SDFF_PP0_/D                            axi_araddr[7]
    flat_sta capture_typical (final views): 14 passed, 0 failed

func, FF
--------

::

    REFERENCE clock    run    register                                                         arrival_ps    mean_ps  mean_over
    REFERENCE reg_clk  top    u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              255.13     254.42  top's registers
    REFERENCE reg_clk  flat   u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              255.13     254.32  every register
    PASS reference_register_reg_clk_func_fast u_sensor_readout.code[6]$_SDFF_PP0_/CLK u_sensor_readout.code[6]$_SDFF_PP0_/CLK
    PASS reference_reg_clk_func_fast_ps 0.00 <=1.0
    REFERENCE clk      top    u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK                        284.99     285.00  top's registers
    REFERENCE clk      flat   u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK                        284.99     319.98  every register
    PASS reference_register_clk_func_fast u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK
    PASS reference_clk_func_fast_ps 0.00 <=1.0
    PASS setup_wns_func_fast_ps 241.6 >=0
    PASS hold_wns_func_fast_ps 4.5 >=0
    PASS setup_tns_func_fast_ps 0.0 0
    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1         241.6  u_done_queue.u_done_counter.u_high_gate.u_icg/ENA            fe_done_ready
    PATH 2         259.3  u_cmd_queue.g_entry[1].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 3         260.9  u_cmd_queue.g_entry[3].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 4         263.9  u_cmd_queue.g_entry[5].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 5         269.1  u_cmd_queue.g_entry[7].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 6         281.3  u_cmd_queue.g_entry[4].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 7         283.1  u_done_queue.spare_tag_q[2]$_SDFFE_PP0P_/D                   fe_done_ready
    PATH 8         283.4  u_cmd_queue.g_entry[6].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 9         286.9  u_cmd_queue.g_entry[0].u_entry_gate.u_icg/ENA                fe_cmd_valid
    PATH 10        287.9  u_cmd_queue.u_issue_counter.u_high_gate.u_icg/ENA            fe_cmd_valid
    flat_sta func_fast (final views): 14 passed, 0 failed

shift, FF
---------

::

    REFERENCE clock    run    register                                                         arrival_ps    mean_ps  mean_over
    REFERENCE reg_clk  top    u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              255.13     254.42  top's registers
    REFERENCE reg_clk  flat   u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              255.13     254.32  every register
    PASS reference_register_reg_clk_shift_fast u_sensor_readout.code[6]$_SDFF_PP0_/CLK u_sensor_readout.code[6]$_SDFF_PP0_/CLK
    PASS reference_reg_clk_shift_fast_ps 0.00 <=1.0
    REFERENCE clk      top    u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK                        284.99     285.00  top's registers
    REFERENCE clk      flat   u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK                        284.99     319.98  every register
    PASS reference_register_clk_shift_fast u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK
    PASS reference_clk_shift_fast_ps 0.00 <=1.0
    PASS setup_wns_shift_fast_ps 5515.1 >=0
    PASS hold_wns_shift_fast_ps 4.5 >=0
    PASS setup_tns_shift_fast_ps 0.0 0
    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1        5515.1  u_regs.axi_rdata[23]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 2        5515.3  u_regs.axi_rdata[29]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 3        5516.2  u_regs.axi_rdata[11]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 4        5516.3  u_regs.axi_rdata[31]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 5        5516.6  u_regs.axi_rdata[9]$_SDFF_PP0_/D                             axi_araddr[2]
    PATH 6        5517.3  u_regs.axi_rdata[10]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 7        5518.9  u_regs.axi_rdata[8]$_SDFF_PP0_/D                             axi_araddr[2]
    PATH 8        5523.9  u_regs.axi_rdata[14]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 9        5524.7  u_regs.axi_rdata[24]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 10       5524.7  u_regs.axi_rdata[27]$_SDFF_PP0_/D                            axi_araddr[7]
    flat_sta shift_fast (final views): 14 passed, 0 failed

capture, FF
-----------

::

    REFERENCE clock    run    register                                                         arrival_ps    mean_ps  mean_over
    REFERENCE reg_clk  top    u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              255.13     254.42  top's registers
    REFERENCE reg_clk  flat   u_sensor_readout.code[6]$_SDFF_PP0_/CLK                              255.13     254.32  every register
    PASS reference_register_reg_clk_capture_fast u_sensor_readout.code[6]$_SDFF_PP0_/CLK u_sensor_readout.code[6]$_SDFF_PP0_/CLK
    PASS reference_reg_clk_capture_fast_ps 0.00 <=1.0
    REFERENCE clk      top    u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK                        284.99     285.00  top's registers
    REFERENCE clk      flat   u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK                        284.99     319.98  every register
    PASS reference_register_clk_capture_fast u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK u_cmd_queue.g_entry[6].stored[13]$_DFF_P_/CLK
    PASS reference_clk_capture_fast_ps 0.00 <=1.0
    PASS setup_wns_capture_fast_ps 5515.1 >=0
    PASS hold_wns_capture_fast_ps 4.5 >=0
    PASS setup_tns_capture_fast_ps 0.0 0
    PATH rank   slack_ps  endpoint                                                     startpoint
    PATH 1        5515.1  u_regs.axi_rdata[23]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 2        5515.3  u_regs.axi_rdata[29]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 3        5516.2  u_regs.axi_rdata[11]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 4        5516.3  u_regs.axi_rdata[31]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 5        5516.6  u_regs.axi_rdata[9]$_SDFF_PP0_/D                             axi_araddr[2]
    PATH 6        5517.3  u_regs.axi_rdata[10]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 7        5518.9  u_regs.axi_rdata[8]$_SDFF_PP0_/D                             axi_araddr[2]
    PATH 8        5523.9  u_regs.axi_rdata[14]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 9        5524.7  u_regs.axi_rdata[24]$_SDFF_PP0_/D                            axi_araddr[7]
    PATH 10       5524.7  u_regs.axi_rdata[27]$_SDFF_PP0_/D                            axi_araddr[7]
    flat_sta capture_fast (final views): 14 passed, 0 failed

