SRAM clock pins on the workload
===============================

Each macro clock pin's rising edges on the workload run are set against its port's accesses, the line
banks' extra edges that fall outside an access, and the edges in reset. The saving takes 2.21 mW for a
pin that never toggles, from the macro's typical Liberty, so it is an estimate. The table is written by
``make sram-toggle-rates`` (tests/sram_gates/toggle_table.py) and is not edited by hand.

=====================  ======  =====  ========  =====  =====  ===========  ===========  ===========
Pin                    Cycles  Edges  Accesses  Extra  Reset  Toggle rate  Access rate  Saving (mW)
=====================  ======  =====  ========  =====  =====  ===========  ===========  ===========
``u_line_bank0`` clk0  11191   3100   3072      12     16     0.277        0.275        1.60
``u_line_bank0`` clk1  11191   2785   2769      0      16     0.249        0.247        1.66
``u_line_bank1`` clk0  11191   3100   3072      12     16     0.277        0.275        1.60
``u_line_bank1`` clk1  11191   2787   2771      0      16     0.249        0.248        1.66
``u_line_bank2`` clk0  11191   3101   3072      13     16     0.277        0.275        1.60
``u_line_bank2`` clk1  11191   2777   2761      0      16     0.248        0.247        1.66
``u_line_bank3`` clk0  11191   3101   3072      13     16     0.277        0.275        1.60
``u_line_bank3`` clk1  11191   2779   2763      0      16     0.248        0.247        1.66
``u_acc_bank0`` clk0   11191   7696   7680      0      16     0.688        0.686        0.69
``u_acc_bank0`` clk1   11191   4624   4608      0      16     0.413        0.412        1.30
``u_acc_bank1`` clk0   11191   7696   7680      0      16     0.688        0.686        0.69
``u_acc_bank1`` clk1   11191   4624   4608      0      16     0.413        0.412        1.30
``u_acc_bank2`` clk0   11191   7696   7680      0      16     0.688        0.686        0.69
``u_acc_bank2`` clk1   11191   4624   4608      0      16     0.413        0.412        1.30
``u_acc_bank3`` clk0   11191   7696   7680      0      16     0.688        0.686        0.69
``u_acc_bank3`` clk1   11191   4624   4608      0      16     0.413        0.412        1.30
Total                                                                                   20.98
=====================  ======  =====  ========  =====  =====  ===========  ===========  ===========
