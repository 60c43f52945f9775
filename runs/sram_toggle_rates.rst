SRAM clock pins on the workload
===============================

Each macro clock pin's rising edges on the workload run are set against its port's accesses, the line
banks' extra edges that fall outside an access, and the edges in reset, with the core clock at 10 ns. The
saving takes 2.76 mW for a pin that never toggles, from the macro's typical Liberty, so it is an estimate. The table
is written by ``make sram-toggle-rates`` (tests/sram_gates/toggle_table.py) and is not edited by hand.

=====================  ======  =====  ========  =====  =====  ===========  ===========  ===========
Pin                    Cycles  Edges  Accesses  Extra  Reset  Toggle rate  Access rate  Saving (mW)
=====================  ======  =====  ========  =====  =====  ===========  ===========  ===========
``u_line_bank0`` clk0  11240   3103   3072      12     19     0.276        0.273        2.00
``u_line_bank0`` clk1  11240   2788   2769      0      19     0.248        0.246        2.08
``u_line_bank1`` clk0  11240   3103   3072      12     19     0.276        0.273        2.00
``u_line_bank1`` clk1  11240   2790   2771      0      19     0.248        0.247        2.07
``u_line_bank2`` clk0  11240   3104   3072      13     19     0.276        0.273        2.00
``u_line_bank2`` clk1  11240   2780   2761      0      19     0.247        0.246        2.08
``u_line_bank3`` clk0  11240   3104   3072      13     19     0.276        0.273        2.00
``u_line_bank3`` clk1  11240   2782   2763      0      19     0.248        0.246        2.08
``u_acc_bank0`` clk0   11240   7699   7680      0      19     0.685        0.683        0.87
``u_acc_bank0`` clk1   11240   4627   4608      0      19     0.412        0.410        1.62
``u_acc_bank1`` clk0   11240   7699   7680      0      19     0.685        0.683        0.87
``u_acc_bank1`` clk1   11240   4627   4608      0      19     0.412        0.410        1.62
``u_acc_bank2`` clk0   11240   7699   7680      0      19     0.685        0.683        0.87
``u_acc_bank2`` clk1   11240   4627   4608      0      19     0.412        0.410        1.62
``u_acc_bank3`` clk0   11240   7699   7680      0      19     0.685        0.683        0.87
``u_acc_bank3`` clk1   11240   4627   4608      0      19     0.412        0.410        1.62
Total                                                                                   26.27
=====================  ======  =====  ========  =====  =====  ===========  ===========  ===========
