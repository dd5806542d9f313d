.. Written by scripts/handoff_pin_table.py from views/crozon_fep.pins

=====================  =====  ==========  ======  ==========================
Pin                    Edge   Order       Layer   Centre along the edge (um)
=====================  =====  ==========  ======  ==========================
``ahb_readyout``       west   1           Metal3  684.60
``ahb_resp``           west   2           Metal3  689.64
``ahb_rdata[31:0]``    west   3 to 34     Metal3  695.10 to 858.48
``ahb_sel``            west   35          Metal3  863.52
``ahb_trans[1:0]``     west   36 to 37    Metal3  868.98 to 874.02
``ahb_write``          west   38          Metal3  879.48
``ahb_size[2:0]``      west   39 to 41    Metal3  884.52 to 895.02
``ahb_burst[2:0]``     west   42 to 44    Metal3  900.48 to 910.98
``ahb_prot[3:0]``      west   45 to 48    Metal3  916.44 to 931.98
``ahb_addr[13:0]``     west   49 to 62    Metal3  937.44 to 1005.90
``ahb_wdata[31:0]``    west   63 to 94    Metal3  1010.94 to 1174.32
``ahb_ready``          west   95          Metal3  1179.78
``hclk``               west   96          Metal3  1185.24
``hresetn``            west   97          Metal3  1190.28
``clk``                west   98          Metal3  1195.74
``rst_n``              west   99          Metal3  1200.78
``smp_valid``          west   100         Metal3  1206.24
``smp_sym_start``      west   101         Metal3  1211.28
``smp_i[11:0]``        west   102 to 113  Metal3  1216.74 to 1274.70
``smp_q[11:0]``        west   114 to 125  Metal3  1279.74 to 1337.70
``pilot_valid``        east   1           Metal3  685.02
``pilot_index[12:0]``  east   2 to 14     Metal3  691.32 to 767.34
``pilot_i[15:0]``      east   15 to 30    Metal3  773.64 to 868.56
``pilot_q[15:0]``      east   31 to 46    Metal3  874.86 to 969.78
``cell_ready``         east   47          Metal3  976.50
``cell_valid``         east   48          Metal3  982.80
``cell_symbol[10:0]``  east   49 to 59    Metal3  989.10 to 1052.52
``cell_index[12:0]``   east   60 to 72    Metal3  1058.82 to 1134.84
``cell_i[15:0]``       east   73 to 88    Metal3  1141.14 to 1236.06
``cell_q[15:0]``       east   89 to 104   Metal3  1242.36 to 1337.28
``scan_en``            south  1           Metal2  20.64
``scan_mode``          south  2           Metal2  37.92
``scan_in[7:0]``       south  3 to 10     Metal2  54.72 to 174.72
``scan_out[7:0]``      south  11 to 18    Metal2  192.00 to 312.00
``bist_start``         south  19          Metal2  329.28
``bist_done``          south  20          Metal2  346.08
``bist_fail``          south  21          Metal2  363.36
=====================  =====  ==========  ======  ==========================
