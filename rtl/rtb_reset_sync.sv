// Two-stage reset synchronizer, bypassed in test mode. With SYNC_ASSERT only
// the first stage takes the reset, so the output asserts at the first clock
// edge after the input falls as well as releasing at the second.
module rtb_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage[0] <= 1'b0;
    end else begin
      stage[0] <= 1'b1;
    end
  end

  if (SYNC_ASSERT) begin : g_sync_assert
    always_ff @(posedge clk) begin
      stage[1] <= stage[0];
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage[1] <= 1'b0;
      end else begin
        stage[1] <= stage[0];
      end
    end
  end

  assign rst_n_out = test_mode ? rst_n_in : stage[1];

endmodule
