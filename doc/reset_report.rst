Core reset report
=================

Run ``release-1.5``. The released core reset leaves the synchronizer's test multiplexer through
the top's reset tree. Its arrival at each lane's ``core_rst_n`` is counted from that lane's mean clock
arrival at its flops, as the lane's budget is, and the latest at the slow corner may be at most
5.50 ns.

.. list-table:: Arrival at the lane pins (ns)
   :header-rows: 1

   * - Lane
     - Slow, late
     - Slow, early
     - Fast, late
     - Fast, early
   * - ``u_lane0``
     - 4.279
     - 3.119
     - 1.520
     - 1.127
   * - ``u_lane1``
     - 2.968
     - 2.027
     - 1.002
     - 0.693
   * - ``u_lane2``
     - 4.305
     - 3.263
     - 1.535
     - 1.174
   * - ``u_lane3``
     - 4.736
     - 3.600
     - 1.706
     - 1.310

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
     - 1793
     - 4.822
     - ``u_line_loader.bank_addr_q[30]$_DFF_PN0_/RESET_B``
   * - top flops on the reset tree
     - recovery
     - fast
     - 1793
     - 7.826
     - ``u_line_loader.bank_addr_q[30]$_DFF_PN0_/RESET_B``
   * - top flops on the reset tree
     - removal
     - slow
     - 1793
     - 1.818
     - ``u_geometry.range_step_q[18]$_DFF_PN0_/RESET_B``
   * - top flops on the reset tree
     - removal
     - fast
     - 1793
     - 0.652
     - ``u_geometry.range_step_q[18]$_DFF_PN0_/RESET_B``
   * - lane flops
     - recovery
     - slow
     - 5460
     - 2.904
     - ``u_lane3/u_interp.sample_q[13]$_DFF_PN0_/RESET_B``
   * - lane flops
     - recovery
     - fast
     - 5460
     - 7.098
     - ``u_lane3/u_interp.sample_q[13]$_DFF_PN0_/RESET_B``
   * - lane flops
     - removal
     - slow
     - 5460
     - 2.453
     - ``u_lane1/u_stepper.g_shadow[3].value[31]$_DFF_PN0_/RESET_B``
   * - lane flops
     - removal
     - fast
     - 5460
     - 0.888
     - ``u_lane1/u_stepper.phase[31]$_DFFE_PN0P_/RESET_B``
   * - other top flops
     - recovery
     - slow
     - 46
     - 3.911
     - ``u_core_reset_sync.stage1$_DFF_PN0_/RESET_B``
   * - other top flops
     - recovery
     - fast
     - 46
     - 7.737
     - ``u_core_reset_sync.stage1$_DFF_PN0_/RESET_B``
   * - other top flops
     - removal
     - slow
     - 40
     - 0.536
     - ``u_apb.prdata_q[4]$_DFF_PN0_/RESET_B``
   * - other top flops
     - removal
     - fast
     - 40
     - 0.163
     - ``u_apb.prdata_q[4]$_DFF_PN0_/RESET_B``
