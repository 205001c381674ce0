// counts the cycles in which each clock gate is open, bound to every ppu_clock_gate
module gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned cycles = 0;
  longint unsigned open = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1 || test_enable === 1'b1) begin
      open <= open + 1;
    end
  end

  final begin
    $display("gate %m open %0d of %0d cycles", open, cycles);
  end

endmodule

bind ppu_clock_gate gate_activity u_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
