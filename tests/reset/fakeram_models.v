// SRAM macro models for gate-level simulation

module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [127:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [127:0] wd_in;
  input              clk;
  input              ce_in;

  reg [127:0] mem [0:255];
  integer word;

  // An unknown enable, write or address gives unknown read data, and a write that may
  // happen at an unknown address spoils the whole array, so that X is never hidden.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (we_in === 1'bx || ^addr_in === 1'bx))) begin
      rd_out <= 128'bx;
      if (we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 128'bx;
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule

module fakeram7_256x32 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [31:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [31:0] wd_in;
  input             clk;
  input             ce_in;

  reg [31:0] mem [0:255];
  integer word;

  // Same X handling as the 256x128 model
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in && (we_in === 1'bx || ^addr_in === 1'bx))) begin
      rd_out <= 32'bx;
      if (we_in !== 1'b0)
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= 32'bx;
    end else if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end
endmodule
