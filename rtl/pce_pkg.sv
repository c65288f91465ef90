// Hackmanite-PCE build constants
package pce_pkg;

  // rule banks per engine, 3 to 6; 6 brings the placed total nearest 94,000 cells
  localparam int NUM_RULE_BANKS = 6;

  // table codes of row commands
  localparam logic [3:0] TABLE_ROOT = 4'd0;
  localparam logic [3:0] TABLE_LEVEL1 = 4'd1;
  localparam logic [3:0] TABLE_LEVEL2 = 4'd2;
  localparam logic [3:0] TABLE_RULE0 = 4'd8;

  localparam int KEY_WIDTH = 104;
  localparam int ROW_WIDTH = 256;

endpackage
