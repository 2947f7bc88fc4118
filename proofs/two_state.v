// Two-state case equality

(* techmap_celltype = "$eqx $nex" *)
module two_state_compare (A, B, Y);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  parameter _TECHMAP_CELLTYPE_ = "";
  parameter _TECHMAP_CONSTMSK_A_ = 0;
  parameter _TECHMAP_CONSTVAL_A_ = 0;
  parameter _TECHMAP_CONSTMSK_B_ = 0;
  parameter _TECHMAP_CONSTVAL_B_ = 0;

  input  [A_WIDTH-1:0] A;
  input  [B_WIDTH-1:0] B;
  output [Y_WIDTH-1:0] Y;

  // Decide a compare with an X constant bit, because no signal is X in the proof
  localparam X_OPERAND = ((^(_TECHMAP_CONSTMSK_A_ & _TECHMAP_CONSTVAL_A_)) === 1'bx)
                         || ((^(_TECHMAP_CONSTMSK_B_ & _TECHMAP_CONSTVAL_B_)) === 1'bx);
  localparam CASE_EQUAL = _TECHMAP_CELLTYPE_ == "$eqx";

  generate
    if (X_OPERAND) begin
      assign Y = CASE_EQUAL ? 1'b0 : 1'b1;
    end else if (CASE_EQUAL) begin
      \$eq #(.A_SIGNED(A_SIGNED), .B_SIGNED(B_SIGNED), .A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH))
        _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
    end else begin
      \$ne #(.A_SIGNED(A_SIGNED), .B_SIGNED(B_SIGNED), .A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH))
        _TECHMAP_REPLACE_ (.A(A), .B(B), .Y(Y));
    end
  endgenerate

endmodule
