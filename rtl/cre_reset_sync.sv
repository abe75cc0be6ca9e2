// Reset synchronizer, asynchronous assertion and release after two edges
module cre_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage;
  logic released;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage    <= 1'b0;
      released <= 1'b0;
    end else begin
      stage    <= 1'b1;
      released <= stage;
    end
  end

  // tester drives the reset directly in scan
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
