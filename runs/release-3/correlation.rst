Flow timing against sign-off
============================

Each table lists the flow's 10 worst endpoints of a check in the functional mode, then any of
sign-off's 10 worst that the flow ranks lower. The difference is the flow's slack less sign-off's. A
listed endpoint fails when the two differ by more than 30 ps or when one side does not time it. The
last summary column covers every endpoint that both sides time and is not held to the limit.

========  ==========================  ======================  ===============
level     database                    sign-off run            sign-off judged
========  ==========================  ======================  ===============
olc_chan  build/olc_chan/9_final.odb  build/signoff/olc_chan  this database
olc_top   build/olc_top/9_final.odb   build/signoff/olc_top   not recorded
========  ==========================  ======================  ===============

Summary
-------

========  ======  =====  ===========================  ===========  ===========
level     corner  check  endpoints (flow / sign-off)  listed (ps)  shared (ps)
========  ======  =====  ===========================  ===========  ===========
olc_chan  slow    setup                  9580 / 9580         +0.0         +0.0
olc_chan  slow    hold                   9425 / 9425         +0.0         +0.0
olc_chan  fast    setup                  9580 / 9580         +0.0         +0.0
olc_chan  fast    hold                   9425 / 9425         +0.0         +0.0
olc_top   slow    setup                16922 / 16922         +0.0         +0.0
olc_top   slow    hold                 15940 / 15940         +0.0         +0.0
olc_top   fast    setup                16922 / 16922         +0.0         +0.0
olc_top   fast    hold                 15940 / 15940         +0.0         +0.0
========  ======  =====  ===========================  ===========  ===========

olc_chan, slow, setup
---------------------

=======================================  =========  =============  ===============
endpoint                                 flow (ns)  sign-off (ns)  difference (ps)
=======================================  =========  =============  ===============
``u_node.out_data[2]_reg/D``                 0.397          0.397             +0.0
``u_cfg_xfer.hold_reg/D``                    0.757          0.757             +0.0
``u_cfg_xfer.request_reg/D``                 0.862          0.862             +0.0
``u_node.frame_write_hit_reg/D``             0.910          0.910             +0.0
``u_node.frame_read_hit_reg/D``              0.968          0.968             +0.0
``u_node.data_shift[17]_reg/D``              1.046          1.046             +0.0
``u_node.data_shift[16]_reg/D``              1.134          1.134             +0.0
``u_regs.u_hold_gate.u_gate/GATE``           1.245          1.245             +0.0
``u_backend.u_slots.overruns[8]_reg/D``      1.397          1.397             +0.0
``u_backend.u_slots.overruns[9]_reg/D``      1.423          1.423             +0.0
=======================================  =========  =============  ===============

Largest difference +0.0 ps, at ``u_node.out_data[2]_reg/D``.

olc_chan, slow, hold
--------------------

=========================================  =========  =============  ===============
endpoint                                   flow (ns)  sign-off (ns)  difference (ps)
=========================================  =========  =============  ===============
``u_backend.u_mem_even.u_sram/A_DIN[23]``      0.090          0.090             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[20]``      0.105          0.105             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[16]``      0.116          0.116             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[40]``      0.125          0.125             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[19]``      0.145          0.145             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[36]``      0.155          0.155             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[22]``      0.156          0.156             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[31]``      0.157          0.157             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[43]``      0.157          0.157             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[42]``      0.158          0.158             +0.0
=========================================  =========  =============  ===============

Largest difference +0.0 ps, at ``u_backend.u_mem_even.u_sram/A_DIN[23]``.

olc_chan, fast, setup
---------------------

============================  =========  =============  ===============
endpoint                      flow (ns)  sign-off (ns)  difference (ps)
============================  =========  =============  ===============
``u_node.out_data[2]_reg/D``      2.694          2.694             +0.0
``rd_data[61]``                   2.799          2.799             +0.0
``rd_data[60]``                   2.804          2.804             +0.0
``scan_out[2]``                   2.807          2.807             +0.0
``u_cfg_xfer.hold_reg/D``         2.813          2.813             +0.0
``rd_data[52]``                   2.813          2.813             +0.0
``rd_data[59]``                   2.820          2.820             +0.0
``scan_out[0]``                   2.834          2.834             +0.0
``rd_data[43]``                   2.843          2.843             +0.0
``rd_data[45]``                   2.847          2.847             +0.0
============================  =========  =============  ===============

Largest difference +0.0 ps, at ``u_node.out_data[2]_reg/D``.

olc_chan, fast, hold
--------------------

=========================================  =========  =============  ===============
endpoint                                   flow (ns)  sign-off (ns)  difference (ps)
=========================================  =========  =============  ===============
``u_backend.u_mem_even.u_sram/A_ADDR[1]``      0.039          0.039             +0.0
``u_backend.u_mem_even.u_sram/A_ADDR[2]``      0.040          0.040             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[23]``      0.041          0.041             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[20]``      0.044          0.044             +0.0
``ring_in_data_q[7]_reg/D``                    0.047          0.047             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[16]``      0.049          0.049             +0.0
``u_backend.u_mem_even.u_sram/A_DIN[5]``       0.049          0.049             +0.0
``u_backend.u_mem_even.u_sram/A_ADDR[4]``      0.050          0.050             +0.0
``ring_in_frame_q_reg/D``                      0.050          0.050             +0.0
``u_cfg.working_g1_init[0]_reg/SCD``           0.051          0.051             +0.0
=========================================  =========  =============  ===============

Largest difference +0.0 ps, at ``u_backend.u_mem_even.u_sram/A_ADDR[1]``.

olc_top, slow, setup
--------------------

===================================  =========  =============  ===============
endpoint                             flow (ns)  sign-off (ns)  difference (ps)
===================================  =========  =============  ===============
``u_out_buffer.rdo_data[19]_reg/D``      0.070          0.070             +0.0
``u_out_buffer.rdo_data[54]_reg/D``      0.153          0.153             +0.0
``u_out_buffer.rdo_data[5]_reg/D``       0.228          0.228             +0.0
``u_out_buffer.rdo_data[12]_reg/D``      0.233          0.233             +0.0
``u_out_buffer.rdo_data[22]_reg/D``      0.238          0.238             +0.0
``u_out_buffer.rdo_data[49]_reg/D``      0.241          0.241             +0.0
``u_out_buffer.rdo_data[18]_reg/D``      0.271          0.271             +0.0
``u_out_buffer.rdo_data[14]_reg/D``      0.310          0.310             +0.0
``u_out_buffer.rdo_data[38]_reg/D``      0.335          0.335             +0.0
``u_out_buffer.rdo_data[53]_reg/D``      0.338          0.338             +0.0
===================================  =========  =============  ===============

Largest difference +0.0 ps, at ``u_out_buffer.rdo_data[19]_reg/D``.

olc_top, slow, hold
-------------------

=====================================  =========  =============  ===============
endpoint                               flow (ns)  sign-off (ns)  difference (ps)
=====================================  =========  =============  ===============
``u_regs.hold_code_r[5]_reg/D``            0.213          0.213             +0.0
``u_capture.cap_res_data[25]_reg/D``       0.224          0.224             +0.0
``u_capture.cap_smp_data[3]_reg/D``        0.230          0.230             +0.0
``u_regs.hold_car_d[45]_reg/D``            0.231          0.231             +0.0
``u_regs.hold_code_r[7]_reg/D``            0.234          0.234             +0.0
``u_regs.hold_code_a[35]_reg/D``           0.234          0.234             +0.0
``u_regs.hold_car_r[93]_reg/D``            0.235          0.235             +0.0
``u_history2.u_mem.u_sram/A_DIN[19]``      0.236          0.236             +0.0
``u_capture.cap_smp_valid_reg/D``          0.237          0.237             +0.0
``u_regs.hold_code_d[46]_reg/D``           0.237          0.237             +0.0
=====================================  =========  =============  ===============

Largest difference +0.0 ps, at ``u_regs.hold_code_r[5]_reg/D``.

olc_top, fast, setup
--------------------

====================================  =========  =============  ===============
endpoint                              flow (ns)  sign-off (ns)  difference (ps)
====================================  =========  =============  ===============
``u_capture.cap_res_valid[2]_reg/D``      2.099          2.099             +0.0
``u_capture.cap_res_data[62]_reg/D``      2.132          2.132             +0.0
``u_capture.cap_res_data[51]_reg/D``      2.134          2.134             +0.0
``u_capture.cap_res_data[50]_reg/D``      2.154          2.154             +0.0
``u_capture.cap_res_data[61]_reg/D``      2.165          2.165             +0.0
``u_capture.cap_res_data[53]_reg/D``      2.202          2.202             +0.0
``u_capture.cap_res_data[71]_reg/D``      2.204          2.204             +0.0
``u_capture.cap_res_data[63]_reg/D``      2.204          2.204             +0.0
``u_capture.cap_res_data[52]_reg/D``      2.209          2.209             +0.0
``u_capture.cap_res_data[48]_reg/D``      2.219          2.219             +0.0
====================================  =========  =============  ===============

Largest difference +0.0 ps, at ``u_capture.cap_res_valid[2]_reg/D``.

olc_top, fast, hold
-------------------

========================================  =========  =============  ===============
endpoint                                  flow (ns)  sign-off (ns)  difference (ps)
========================================  =========  =============  ===============
``u_capture.cap_res_data[25]_reg/D``          0.070          0.070             +0.0
``u_rx_fifo0.g_entry[5].word[50]_reg/D``      0.072          0.072             +0.0
``u_capture.cap_smp_valid_reg/D``             0.072          0.072             +0.0
``u_history0.u_mem.u_sram/B_ADDR[4]``         0.072          0.072             +0.0
``u_history0.u_mem.u_sram/B_ADDR[0]``         0.073          0.073             +0.0
``u_capture.cap_res_data[9]_reg/D``           0.073          0.073             +0.0
``u_capture.cap_res_data[12]_reg/D``          0.073          0.073             +0.0
``u_capture.cap_res_data[29]_reg/D``          0.073          0.073             +0.0
``u_capture.cap_res_data[18]_reg/D``          0.074          0.074             +0.0
``u_capture.cap_res_data[14]_reg/D``          0.076          0.076             +0.0
========================================  =========  =============  ===============

Largest difference +0.0 ps, at ``u_capture.cap_res_data[25]_reg/D``.

Result
------

The largest difference among the listed paths is +0.0 ps (olc_chan slow setup,
u_node.out_data[2]_reg/D).

The comparison passes.
