// Child address
module pce_engine_child_address #(
  parameter int WIDTH = 8
) (
  input  logic [14:0]      thermometer,
  input  logic [WIDTH-1:0] base,
  input  logic             row_select,
  input  logic [WIDTH-1:0] row_address,
  output logic [WIDTH-1:0] address
);

  logic [3:0] index;
  logic [WIDTH-1:0] child;

  // count the boundaries passed
  always_comb begin
    index = 4'd0;
    for (int i = 0; i < 15; i++)
      index = index + 4'(thermometer[i]);
  end

  // add the base, modulo the table depth
  assign child = base + WIDTH'(index);

  // let a row command or the clear take the address
  assign address = row_select ? row_address : child;

endmodule
