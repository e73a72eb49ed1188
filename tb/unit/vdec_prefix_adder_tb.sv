// Random and corner vectors for the prefix adder at several widths.

module vdec_prefix_adder_tb;

  logic [31:0] a32, b32, sum32;
  logic [12:0] a13, b13, sum13;
  logic [4:0]  a5, b5, sum5;
  logic        carry_in, carry32, carry13, carry5;
  logic [32:0] expect32;
  logic [13:0] expect13;
  logic [5:0]  expect5;
  int          errors;

  vdec_prefix_adder #(.WIDTH(32)) u_adder_32 (.a(a32), .b(b32), .carry_in(carry_in), .sum(sum32), .carry_out(carry32));
  vdec_prefix_adder #(.WIDTH(13)) u_adder_13 (.a(a13), .b(b13), .carry_in(carry_in), .sum(sum13), .carry_out(carry13));
  vdec_prefix_adder #(.WIDTH(5))  u_adder_5  (.a(a5),  .b(b5),  .carry_in(carry_in), .sum(sum5),  .carry_out(carry5));

  initial begin
    errors = 0;
    for (int trial = 0; trial < 20000; trial++) begin
      a32 = $urandom();
      b32 = $urandom();
      if (trial < 4) begin
        a32 = (trial[0]) ? 32'hFFFF_FFFF : 32'h0;
        b32 = (trial[1]) ? 32'hFFFF_FFFF : 32'h0;
      end else if (trial < 8) begin
        a32 = 32'hFFFF_FFFF;
        b32 = 32'h0;
      end
      carry_in = $urandom() & 1;
      a13 = a32[12:0];
      b13 = b32[20:8];
      a5 = a32[31:27];
      b5 = b32[4:0];
      #1;
      expect32 = {1'b0, a32} + {1'b0, b32} + carry_in;
      expect13 = {1'b0, a13} + {1'b0, b13} + carry_in;
      expect5 = {1'b0, a5} + {1'b0, b5} + carry_in;
      if ({carry32, sum32} !== expect32 || {carry13, sum13} !== expect13 || {carry5, sum5} !== expect5) begin
        errors++;
        if (errors < 10) $display("MISMATCH %h + %h + %0d", a32, b32, carry_in);
      end
    end
    if (errors == 0) $display("PASS vdec_prefix_adder");
    else $display("FAIL vdec_prefix_adder errors=%0d", errors);
    $finish;
  end

endmodule
