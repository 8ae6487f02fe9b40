// Clock edges as enables of the proof step

// A proof step is an instant with a rising edge of core_clk, link_clk or
// both, and a clock input is high in the steps with its edge. A flop loads
// only in those steps, and an asynchronous reset acts in the step in which
// it is asserted.

`ifdef EVERY_STEP

(* techmap_celltype = "$dff" *)
module dff_every_step (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(D), .Q(Q));
endmodule

`else

(* techmap_celltype = "$dff" *)
module dff_edge (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire edge = CLK_POLARITY ? CLK : !CLK;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(edge ? D : Q), .Q(Q));
endmodule

(* techmap_celltype = "$adff" *)
module adff_edge (CLK, ARST, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;
  parameter [WIDTH-1:0] _TECHMAP_WIREINIT_Q_ = {WIDTH{1'bx}};
  input CLK;
  input ARST;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  // Leave a flop with an initial value unmapped, which the script rejects
  wire _TECHMAP_FAIL_ = _TECHMAP_WIREINIT_Q_ !== {WIDTH{1'bx}};
  wire edge = CLK_POLARITY ? CLK : !CLK;
  wire reset = ARST_POLARITY ? ARST : !ARST;
  wire [WIDTH-1:0] held;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(reset ? ARST_VALUE : edge ? D : held), .Q(held));
  assign Q = reset ? ARST_VALUE : held;
endmodule

(* techmap_celltype = "$aldff" *)
module aldff_edge (CLK, ALOAD, AD, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;
  parameter [WIDTH-1:0] _TECHMAP_WIREINIT_Q_ = {WIDTH{1'bx}};
  input CLK;
  input ALOAD;
  input [WIDTH-1:0] AD;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  // Leave a flop with an initial value unmapped, which the script rejects
  wire _TECHMAP_FAIL_ = _TECHMAP_WIREINIT_Q_ !== {WIDTH{1'bx}};
  wire edge = CLK_POLARITY ? CLK : !CLK;
  wire load = ALOAD_POLARITY ? ALOAD : !ALOAD;
  wire [WIDTH-1:0] held;

  \$ff #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.D(load ? AD : edge ? D : held), .Q(held));
  assign Q = load ? AD : held;
endmodule

`endif
