`timescale 1ns/1ps
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];

  // The read gives the old word, and an idle cycle leaves the output
  // unknown, as in the kit's own model. An unknown write enable or address
  // with the macro enabled spoils the whole array.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
        rd_out <= 'x;
      end else begin
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
