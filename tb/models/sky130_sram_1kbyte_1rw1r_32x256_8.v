// SRAM 256 x 32 bench model

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [7:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [7:0]  addr1,
  output reg [31:0] dout1
);

  reg [31:0] mem [0:255];
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [7:0]  addr0_reg;
  reg [31:0] din0_reg;
  reg        csb1_reg;
  reg [7:0]  addr1_reg;
  reg [1:0]  rising_edges;

  initial rising_edges = 2'd0;

  // Latch inputs on the rising edge, as the macro does
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
    if (rising_edges != 2'd2) begin
      rising_edges <= rising_edges + 2'd1;
    end
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
  end

  // Read and write after the falling edge
  // The first rising edge latches the power-up state of the wrapper's request registers, which have no
  // reset, so a collision counts only from the second edge on.
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (rising_edges == 2'd2 && !csb1_reg && addr1_reg == addr0_reg) begin
        $error("%m: port 1 reads address %0d while port 0 writes it", addr0_reg);
      end
      if (wmask0_reg[0]) mem[addr0_reg][7:0]   <= din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8]  <= din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= mem[addr1_reg];
    end
  end

endmodule
