module bpa_revision (
    output logic [7:0] revision
);

    localparam logic [7:0] VALUE = `BPA_REVISION;

    // each bit takes one output of its own tie cell, so that a change of metal alone can set it; keep
    // stops synthesis from taking the outputs as constants and dropping the cells
    (* keep *) logic [7:0] high;
    (* keep *) logic [7:0] low;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
        sky130_fd_sc_hd__conb_1 u_tie (
            .HI (high[bit_index]),
            .LO (low[bit_index])
        );

        assign revision[bit_index] = VALUE[bit_index] ? high[bit_index] : low[bit_index];
    end

endmodule
