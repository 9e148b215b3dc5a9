// Reset synchronizer of the laser profile engine.
module lpe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_in_n)
    if (!rst_in_n)
      stages <= 2'b00;
    else
      stages <= {stages[0], 1'b1};

  // Scan tests drive every reset straight from the pin.
  assign rst_out_n = test_mode ? rst_in_n : stages[1];

endmodule
