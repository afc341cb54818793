// Arms the RTL checks once a reset has been held for eight cycles
module mlse_check_armed (
  input  logic clk,
  input  logic rst,
  output logic armed
);

  logic [3:0] reset_cycles;

  initial begin
    reset_cycles = '0;
  end

  // Until a reset has been held, the pipelines hold whatever state the
  // power-up left, and the checks would judge that state.
  always @(posedge clk) begin
    if (reset_cycles != 4'd8) begin
      reset_cycles <= rst === 1'b1 ? reset_cycles + 1'b1 : 4'd0;
    end
  end

  assign armed = reset_cycles == 4'd8 && rst === 1'b0;

endmodule
