module sky130_sram_2kbyte_1rw1r_32x512_8 (
`ifdef USE_POWER_PINS
  inout vccd1,
  inout vssd1,
`endif
  input clk0,
  input csb0,
  input web0,
  input [3:0] wmask0,
  input [8:0] addr0,
  input [31:0] din0,
  output logic [31:0] dout0,
  input clk1,
  input csb1,
  input [8:0] addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [512];

  logic csb0_reg;
  logic web0_reg;
  logic [3:0] wmask0_reg;
  logic [8:0] addr0_reg;
  logic [31:0] din0_reg;
  logic csb1_reg;
  logic [8:0] addr1_reg;

  // inputs registered at the rising edge, outputs unknown until the next read
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= 'x;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    dout1 <= 'x;
  end

  // a read of the word being written in the same cycle returns unknown data
  always @(negedge clk0) begin
    if (!csb0_reg && web0_reg)
      dout0 <= mem[addr0_reg];
    if (!csb0_reg && !web0_reg) begin
      for (int b = 0; b < 4; b++)
        if (wmask0_reg[b])
          mem[addr0_reg][8*b +: 8] <= din0_reg[8*b +: 8];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      if (!csb0_reg && !web0_reg && addr0_reg == addr1_reg)
        dout1 <= 'x;
      else
        dout1 <= mem[addr1_reg];
    end
  end

endmodule
