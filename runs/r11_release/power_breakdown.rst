.. list-table:: Power of run r11 by group (mW)
   :header-rows: 1

   * - Group
     - Subgroup
     - Instances
     - Internal
     - Switching
     - Leakage
     - Total
   * - macros
     - fakeram7_256x32 (descriptor), core_clk
     - 8
     - 24.146
     - 0.491
     - 1.031
     - 25.668
   * - macros
     - fakeram_256x64 (payload), core_clk
     - 32
     - 96.756
     - 1.874
     - 4.125
     - 102.754
   * - macros
     - fakeregfile_32x46 (lane FIFO), write core_clk, read lnk_clk
     - 8
     - 45.654
     - 0.198
     - 1.031
     - 46.883
   * - **macros**
     - **total**
     - **48**
     - **166.556**
     - **2.562**
     - **6.187**
     - **175.305**
   * - macro estimates
     - fakeram7_256x32, 0.6 mW each
     - 8
     - -
     - -
     - -
     - 4.800
   * - macro estimates
     - fakeram_256x64, 1 mW each
     - 32
     - -
     - -
     - -
     - 32.000
   * - macro estimates
     - fakeregfile_32x46, 0.3 mW each
     - 8
     - -
     - -
     - -
     - 2.400
   * - **macro estimates**
     - **total**
     - **48**
     - -
     - -
     - -
     - **39.200**
   * - registers
     - u_ingress, gated
     - 344
     - 0.586
     - 0.169
     - 0.001
     - 0.756
   * - registers
     - u_ingress, not gated
     - 875
     - 1.450
     - 0.134
     - 0.000
     - 1.584
   * - registers
     - u_config, gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_config, not gated
     - 355
     - 0.481
     - 0.001
     - 0.000
     - 0.481
   * - registers
     - u_assembler, gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_assembler, not gated
     - 3937
     - 5.469
     - 0.171
     - 0.001
     - 5.641
   * - registers
     - u_arbiter, gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_arbiter, not gated
     - 2212
     - 2.953
     - 0.004
     - 0.001
     - 2.958
   * - registers
     - u_mirror, gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_mirror, not gated
     - 306
     - 0.429
     - 0.008
     - 0.000
     - 0.436
   * - registers
     - u_drain, gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_drain, not gated
     - 74
     - 0.107
     - 0.007
     - 0.000
     - 0.114
   * - registers
     - u_west, gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_west, not gated
     - 1970
     - 2.652
     - 0.124
     - 0.001
     - 2.777
   * - registers
     - u_east, gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_east, not gated
     - 1969
     - 2.652
     - 0.145
     - 0.001
     - 2.798
   * - registers
     - u_core_reset, gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_core_reset, not gated
     - 2
     - 0.003
     - 0.000
     - 0.000
     - 0.003
   * - registers
     - u_link control, gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_link control, not gated
     - 222
     - 0.250
     - 0.012
     - 0.000
     - 0.262
   * - registers
     - u_link.g_lane[0], gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_link.g_lane[0], not gated
     - 69
     - 0.263
     - 0.022
     - 0.004
     - 0.288
   * - registers
     - u_link.g_lane[1], gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_link.g_lane[1], not gated
     - 69
     - 0.264
     - 0.022
     - 0.004
     - 0.290
   * - registers
     - u_link.g_lane[2], gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_link.g_lane[2], not gated
     - 69
     - 0.263
     - 0.022
     - 0.004
     - 0.289
   * - registers
     - u_link.g_lane[3], gated
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - registers
     - u_link.g_lane[3], not gated
     - 69
     - 0.263
     - 0.022
     - 0.004
     - 0.289
   * - **registers**
     - **total**
     - **12542**
     - **18.083**
     - **0.863**
     - **0.022**
     - **18.969**
   * - clock gates
     - core_clk
     - 1
     - 0.001
     - 0.001
     - 0.000
     - 0.002
   * - clock gates
     - lnk_clk
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - clock gates
     - crx_clk
     - 0
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - **clock gates**
     - **total**
     - **1**
     - **0.001**
     - **0.001**
     - **0.000**
     - **0.002**
   * - clock tree
     - core_clk
     - 385
     - 3.152
     - 5.614
     - 0.015
     - 8.781
   * - clock tree
     - lnk_clk
     - 43
     - 0.233
     - 0.337
     - 0.001
     - 0.571
   * - clock tree
     - crx_clk
     - 17
     - 0.048
     - 0.030
     - 0.001
     - 0.078
   * - clock tree
     - ftx_clk0
     - 4
     - 0.004
     - 0.006
     - 0.000
     - 0.010
   * - clock tree
     - ftx_clk1
     - 4
     - 0.004
     - 0.006
     - 0.000
     - 0.010
   * - clock tree
     - ftx_clk2
     - 4
     - 0.004
     - 0.006
     - 0.000
     - 0.010
   * - clock tree
     - ftx_clk3
     - 4
     - 0.004
     - 0.006
     - 0.000
     - 0.010
   * - **clock tree**
     - **total**
     - **461**
     - **3.451**
     - **6.004**
     - **0.017**
     - **9.472**
   * - logic
     - gates
     - 37315
     - 1.289
     - 3.582
     - 0.024
     - 4.895
   * - logic
     - tie cells
     - 481
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - **logic**
     - **total**
     - **37796**
     - **1.289**
     - **3.582**
     - **0.024**
     - **4.895**
   * - repair and port buffers
     - port, input
     - 326
     - 0.086
     - 0.182
     - 0.000
     - 0.268
   * - repair and port buffers
     - port, output
     - 354
     - 0.211
     - 0.322
     - 0.006
     - 0.539
   * - repair and port buffers
     - repair, load_slew
     - 62
     - 0.006
     - 0.028
     - 0.000
     - 0.034
   * - repair and port buffers
     - repair, rebuffer
     - 4039
     - 0.206
     - 1.555
     - 0.010
     - 1.771
   * - repair and port buffers
     - repair, remap
     - 1655
     - 0.052
     - 0.085
     - 0.005
     - 0.142
   * - repair and port buffers
     - repair, wire
     - 1
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - **repair and port buffers**
     - **total**
     - **6437**
     - **0.560**
     - **2.173**
     - **0.021**
     - **2.754**
   * - hold buffers
     - hold
     - 7262
     - 0.657
     - 0.268
     - 0.001
     - 0.926
   * - **hold buffers**
     - **total**
     - **7262**
     - **0.657**
     - **0.268**
     - **0.001**
     - **0.926**
   * - **total**
     -
     - **64547**
     - **190.597**
     - **15.454**
     - **6.272**
     - **251.523**
