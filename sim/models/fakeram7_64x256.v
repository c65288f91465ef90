// SRAM macro fakeram7_64x256, simulation model
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:63];
  integer row;

  // read the old row, then write it
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end
    else if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end
    else begin
      // An unknown enable, write or address may have written any row, so
      // every row is made unknown to let four-state simulation show it.
      rd_out <= {256{1'bx}};
      if (we_in !== 1'b0)
        for (row = 0; row < 64; row = row + 1)
          memory[row] <= {256{1'bx}};
    end
  end

endmodule
