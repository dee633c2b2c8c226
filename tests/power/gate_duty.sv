// Enable duty of every clock gate, bound into pimd_clock_gate
`timescale 1ns/1ps

// The enable is sampled on the rising clock edge, which is the value the gate's latch holds
// through the high phase that follows, so a counted cycle is exactly a cycle the bank is clocked.
module pimd_gate_duty (
  input logic clk,
  input logic enable
);

  longint cycles = 0;
  longint enable_cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (enable === 1'b1)
      enable_cycles++;
  end

  // The gate's own path, without this instance's name
  final begin
    string path;
    path = $sformatf("%m");
    for (int index = path.len() - 1; index > 0; index--)
      if (path[index] == ".") begin
        path = path.substr(0, index - 1);
        break;
      end
    $display("GATE DUTY %s enable_cycles=%0d cycles=%0d", path, enable_cycles, cycles);
  end

endmodule

bind pimd_clock_gate pimd_gate_duty gate_duty (.clk(clk), .enable(enable));
