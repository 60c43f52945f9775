Core reset report
=================

Run ``release-1.4``. The released core reset leaves the synchronizer's test multiplexer through
the top's reset tree. Its arrival at each lane's ``core_rst_n`` is counted from that lane's mean clock
arrival at its flops, as the lane's budget is, and the latest at the slow corner may be at most
6.50 ns.

.. list-table:: Arrival at the lane pins (ns)
   :header-rows: 1

   * - Lane
     - Slow, late
     - Slow, early
     - Fast, late
     - Fast, early
   * - ``u_lane0``
     - 4.494
     - 3.400
     - 1.615
     - 1.240
   * - ``u_lane1``
     - 3.161
     - 2.278
     - 1.080
     - 0.786
   * - ``u_lane2``
     - 4.250
     - 3.255
     - 1.517
     - 1.170
   * - ``u_lane3``
     - 5.108
     - 3.968
     - 1.853
     - 1.455

.. list-table:: Worst recovery and removal slack (ns)
   :header-rows: 1

   * - Endpoints
     - Check
     - Corner
     - Checks
     - Slack
     - Worst endpoint
   * - top flops on the reset tree
     - recovery
     - slow
     - 1792
     - 7.093
     - ``u_line_loader.bank_csb_q[3]$_DFF_PN1_/SET_B``
   * - top flops on the reset tree
     - recovery
     - fast
     - 1792
     - 10.271
     - ``u_line_loader.bank_csb_q[3]$_DFF_PN1_/SET_B``
   * - top flops on the reset tree
     - removal
     - slow
     - 1792
     - 1.876
     - ``u_geometry.g_staging[0].word_q[6]$_DFF_PN0_/RESET_B``
   * - top flops on the reset tree
     - removal
     - fast
     - 1792
     - 0.651
     - ``u_geometry.g_entry[1].record_q[86]$_DFF_PN0_/RESET_B``
   * - lane flops
     - recovery
     - slow
     - 5460
     - 4.150
     - ``u_lane3/u_rotator.sum_step$_DFF_PN0_/RESET_B``
   * - lane flops
     - recovery
     - fast
     - 5460
     - 9.159
     - ``u_lane3/u_rotator.sum_step$_DFF_PN0_/RESET_B``
   * - lane flops
     - removal
     - slow
     - 5460
     - 2.625
     - ``u_lane1/u_rotator.rotated_i[3]$_DFFE_PN0P_/RESET_B``
   * - lane flops
     - removal
     - fast
     - 5460
     - 0.938
     - ``u_lane1/u_rotator.rotated_q[9]$_DFFE_PN0P_/RESET_B``
   * - other top flops
     - recovery
     - slow
     - 46
     - 7.129
     - ``u_core_reset_sync.stage2$_DFF_PN0_/RESET_B``
   * - other top flops
     - recovery
     - fast
     - 46
     - 10.499
     - ``u_core_reset_sync.stage2$_DFF_PN0_/RESET_B``
   * - other top flops
     - removal
     - slow
     - 40
     - 0.486
     - ``u_apb.prdata_q[2]$_DFF_PN0_/RESET_B``
   * - other top flops
     - removal
     - fast
     - 40
     - 0.147
     - ``u_apb.prdata_q[2]$_DFF_PN0_/RESET_B``
